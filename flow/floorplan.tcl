# Floorplan of emip_top on an L-shaped outline
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $flow_dir/constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Kept nets
# Nets that the RTL keeps for the metal-only revision are protected from buffer removal
# and from every later repair.
set kept_nets {}
set kept_file [open $build_dir/1_synth.keep]
foreach name [split [string trim [read $kept_file]] "\n"] {
    if {$name eq ""} continue
    set nets [get_nets -quiet [list $name "$name\[*\]"]]
    if {![llength $nets]} { error "kept net $name is not in the netlist" }
    lappend kept_nets {*}$nets
}
close $kept_file
if {[llength $kept_nets]} { set_dont_touch $kept_nets }
puts "kept nets: [llength $kept_nets]"

# Synthesis buffers
# The ABC mapping leaves about one buffer for each gate. They are removed here and the
# resizer buffers again from the placement.
remove_buffers

# Outline
# The die is the bounding box less its southwest quarter. Its size follows from the
# netlist's area at the target utilization over the L-shaped core.
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The L core is (W - 2mx)(H - 2my) - WH/4 with W = aspect * H.
set a [expr {$aspect * 0.75}]
set b [expr {-(2 * $margin_x + 2 * $margin_y * $aspect)}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set die_height [snap $die_height [expr {2 * $row_height}]]
set die_width [snap [expr {$aspect * $die_height}] [expr {2 * $site_width}]]
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

set die_polygon [list 0 $half_height $half_width $half_height $half_width 0 \
    $die_width 0 $die_width $die_height 0 $die_height]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set notch_x [expr {$half_width + $margin_x}]
set notch_y [expr {$half_height + $margin_y}]
set core_polygon [list $core_x0 $notch_y $notch_x $notch_y $notch_x $core_y0 \
    $core_x1 $core_y0 $core_x1 $core_y1 $core_x0 $core_y1]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($notch_x - $core_x0) * ($notch_y - $core_y0)}]

# This OpenROAD takes a polygon for die and core and makes rows only inside the L, so
# the notch has no rows, and later stages keep cells, grid and wires out of it.
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# Tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
proc find_macro {key master} {
    global macro_pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $macro_pattern($key) [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $key: [llength $found] instances of $master match $macro_pattern($key)"
    }
    return [lindex $found 0]
}

foreach key {H0 H1 H2 H3} { set macro_master($key) $history_master }
foreach key {A0 A1 A2 A3 B0 B1 B2 B3} { set macro_master($key) $matrix_master }
foreach key {V0 V1 W0 W1} { set macro_master($key) $vector_master }

foreach key [array names macro_master] {
    set macro_inst($key) [find_macro $key $macro_master($key)]
    set master [$macro_inst($key) getMaster]
    set macro_width($key) [expr {[$master getWidth] / double($dbu)}]
    set macro_height($key) [expr {[$master getHeight] / double($dbu)}]
}

# Every signal pin is on the bottom edge, so an R0 bank faces down and an MX bank faces
# up. Metal2 and Metal4 are blocked over a bank and no vertical wire can cross one, which
# is why every row keeps a corridor at both ends and every pin channel opens at both ends.
set placed {}
proc put_macro {key x y orient} {
    global macro_inst macro_width macro_height macro_box macro_orient placed
    set x [snap_up $x $::site_width]
    set y [snap_up $y $::track_pitch_y]
    place_macro -macro_name [$macro_inst($key) getName] -location [list $x $y] -orientation $orient -exact
    set macro_box($key) [list $x $y [expr {$x + $macro_width($key)}] [expr {$y + $macro_height($key)}]]
    set macro_orient($key) $orient
    lappend placed $key
}

# Back-to-back pair, lower bank facing down and upper bank facing up
proc put_pair {lower upper x y} {
    global macro_box macro_halo
    put_macro $lower $x $y R0
    put_macro $upper $x [expr {[lindex $macro_box($lower) 3] + $macro_halo}] MX
}

set matrix_pair [expr {2 * $macro_height(A0) + $macro_channel(matrix)}]
set history_pair [expr {2 * $macro_height(H0) + $macro_halo}]
set vector_pair [expr {2 * $macro_height(V0) + $macro_halo}]
set west_corridor 100
set end_corridor 60

# Northwest arm: group W under the north edge, history H0 and H1 above the notch edge
# Group W's rows face each other over one channel, which opens west into a corridor along
# the west edge as well as east into the hub.
set x [expr {$core_x0 + $west_corridor}]
set y [expr {$core_y1 - $macro_halo - $matrix_pair}]
put_macro A0 $x [expr {$y + $macro_height(A0) + $macro_channel(matrix)}] R0
put_macro B0 $x $y MX
set x_next [expr {[lindex $macro_box(A0) 2] + $macro_halo}]
put_macro A1 $x_next [expr {$y + $macro_height(A0) + $macro_channel(matrix)}] R0
put_macro B1 $x_next $y MX

# H0 faces down to the band of the sample pins on the notch edge, where the write data
# arrives, and H1 faces up into the band under group W.
set history_band 120
put_pair H0 H1 $x [expr {$notch_y + $history_band}]

# Southeast arm: group S on the south edge, history H2 and H3 above it
# Both of group S's rows face up, so bank B's channel lies between the rows. It opens at
# the notch edge, at the east edge and into a corridor between the columns.
set y [expr {$core_y0 + $macro_halo}]
set x [expr {$notch_x + $end_corridor}]
set x_east [expr {$core_x1 - $end_corridor - $macro_width(B3)}]
put_macro B2 $x $y MX
put_macro B3 $x_east $y MX
put_macro A2 $x [expr {$y + $macro_height(B2) + $macro_channel(matrix)}] MX
put_macro A3 $x_east [expr {$y + $macro_height(B2) + $macro_channel(matrix)}] MX

# The history pair is centred across the arm, which leaves a corridor of about 300 um on
# either side. H2 faces down to the band above group S, H3 up to the hub.
set hub_clearance 100
set x [expr {($notch_x + $core_x1 - $macro_width(H2)) / 2}]
put_pair H2 H3 $x [expr {$notch_y - $hub_clearance - $history_pair}]

# Hub: vector and weight pairs above H2 and H3, centred on the hub's height
# The four pairs of the arm and the hub stand in one column, so both corridors run
# unbroken from group S to the north edge.
set vector_gap 200
set y [expr {($notch_y + $core_y1 - 2 * $vector_pair - $vector_gap) / 2}]
put_pair V1 V0 $x $y
put_pair W1 W0 $x [expr {[lindex $macro_box(V0) 3] + $vector_gap}]

# Fits
proc inside_core {box} {
    global core_x0 core_y0 core_x1 core_y1 notch_x notch_y
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { return 0 }
    return [expr {$x0 >= $notch_x || $y0 >= $notch_y}]
}
proc overlap {first second {gap 0}} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $gap - 1e-6 && $bx0 < $ax1 + $gap - 1e-6 && $ay0 < $by1 + $gap - 1e-6 && $by0 < $ay1 + $gap - 1e-6}
}
foreach key $placed {
    if {![inside_core $macro_box($key)]} { error "macro $key at $macro_box($key) is not inside the L core" }
}
foreach first $placed {
    foreach second $placed {
        if {$first >= $second} continue
        if {[overlap $macro_box($first) $macro_box($second) $macro_halo]} {
            error "macros $first and $second are closer than the halo"
        }
    }
}

# A row end is never closer than the end corridor to the core edge beside it, which is
# the notch edge for the southeast arm and the west edge above the notch.
foreach key $placed {
    lassign $macro_box($key) x0 y0 x1 y1
    set west_edge [expr {$y0 < $notch_y ? $notch_x : $core_x0}]
    if {$x0 - $west_edge < $end_corridor - 1 || $core_x1 - $x1 < $end_corridor - 1} {
        error "macro $key at $macro_box($key) closes the corridor to a core edge"
    }
}
if {[lindex $macro_box(A1) 2] + $macro_halo > $notch_x} {
    error "northwest arm: group W is wider than the arm"
}
if {[lindex $macro_box(H1) 3] + 2 * $macro_halo > [lindex $macro_box(B0) 1]} {
    error "northwest arm: history pair and group W leave no room between them"
}
if {[lindex $macro_box(A2) 3] + 2 * $macro_halo > [lindex $macro_box(H2) 1]} {
    error "southeast arm: group S and the history pair leave no room between them"
}
if {[lindex $macro_box(A3) 0] - [lindex $macro_box(A2) 2] < 4 * $macro_halo} {
    error "southeast arm: group S leaves no corridor between its columns"
}
if {[lindex $macro_box(V1) 1] < $notch_y + $macro_halo} {
    error "hub: vector banks reach below the hub"
}
if {[lindex $macro_box(V0) 0] - $notch_x < 4 * $macro_halo} {
    error "hub: vector banks leave no room for the lane"
}

# Halos and channel mouths
# Hard blockages keep cells off the macro edges, with a narrow margin on the pin side.
# Soft ones over both ends of each pin channel keep the mouths free for its wiring.
set pin_halo 4
foreach key $placed {
    lassign $macro_box($key) x0 y0 x1 y1
    set below [expr {$macro_orient($key) eq "R0" ? $pin_halo : $macro_halo}]
    set above [expr {$macro_orient($key) eq "MX" ? $pin_halo : $macro_halo}]
    create_blockage -region [list [expr {$x0 - $macro_halo}] [expr {$y0 - $below}] [expr {$x1 + $macro_halo}] [expr {$y1 + $above}]]
}
foreach channel {{A0 A1 B0} {A2 A3 B2}} {
    lassign $channel west east lower
    set x0 [lindex $macro_box($west) 0]
    set x1 [lindex $macro_box($east) 2]
    set y0 [expr {[lindex $macro_box($lower) 3] + $pin_halo}]
    set y1 [expr {[lindex $macro_box($west) 1] - $pin_halo}]
    create_blockage -soft -region [list [expr {$x0 - $macro_halo}] $y0 [expr {$x0 + $mouth_depth}] $y1]
    create_blockage -soft -region [list [expr {$x1 - $mouth_depth}] $y0 [expr {$x1 + $macro_halo}] $y1]
}

# Group S's corridor is kept free of cells from the channel floor to the top of bank A.
set x0 [expr {[lindex $macro_box(A2) 2] + $macro_halo}]
set x1 [expr {[lindex $macro_box(A3) 0] - $macro_halo}]
create_blockage -soft -region [list $x0 [lindex $macro_box(B2) 3] $x1 [lindex $macro_box(A2) 3]]

# Rows under the macros
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Pins
# Pins are placed by position, since place_pins can't restrict pins to the notch edges.
# Each row spreads its pins evenly over a span of an edge, on the layer's tracks.
proc pin_row {names layer edge from to} {
    global die_width die_height half_width half_height track_pitch_x track_pitch_y
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / double($count)}]
    set vertical [expr {$edge in {north notch_horizontal}}]
    set pitch [expr {$vertical ? $track_pitch_x : $track_pitch_y}]
    if {$step < 2 * $pitch} { error "$edge: $count pins don't fit between $from and $to" }
    set depth 0.72
    set index 0
    foreach name $names {
        set along [snap [expr {$from + ($index + 0.5) * $step}] $pitch]
        switch $edge {
            north { set location [list $along [expr {$die_height - $depth / 2}]] }
            notch_horizontal { set location [list $along [expr {$half_height + $depth / 2}]] }
            east { set location [list [expr {$die_width - $depth / 2}] $along] }
            notch_vertical { set location [list [expr {$half_width + $depth / 2}] $along] }
        }
        set size [expr {$vertical ? [list 0.2 $depth] : [list $depth 0.2]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}
proc bus {name from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
proc channel_pins {channels} {
    set names {}
    foreach channel $channels {
        lappend names {*}[bus smp_data [expr {32 * $channel}] [expr {32 * $channel + 31}]] "smp_clip\[$channel\]"
    }
    return $names
}

# Channels 0 to 3 enter on the horizontal notch edge from under the east end of H0 to the
# inner corner, channels 4 to 7 on the vertical edge beside H2 and H3, clear of group S.
# The clock, reset and gates are next to the inner corner.
set from [expr {[lindex $macro_box(H0) 2] - 300}]
pin_row [channel_pins {0 1 2 3}] $pin_layer_vertical notch_horizontal $from [expr {$half_width - 20}]
set from [expr {[lindex $macro_box(A2) 3] + $macro_halo}]
pin_row [channel_pins {4 5 6 7}] $pin_layer_horizontal notch_vertical $from [expr {$half_height - 70}]
pin_row {smp_valid seq_noise seq_echo rst_core_n clk_core} $pin_layer_horizontal notch_vertical \
    [expr {$half_height - 60}] [expr {$half_height - 5}]

set clean [concat [bus cln_data 0 127] cln_valid]
pin_row $clean $pin_layer_horizontal east [expr {$notch_y + 20}] [expr {$core_y1 - 20}]

set test [concat test_mode scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
set register [concat clk_reg rst_reg_n reg_req reg_we [bus reg_addr 0 11] [bus reg_wdata 0 31] reg_ack [bus reg_rdata 0 31]]
set x [expr {$half_width + 20}]
pin_row $test $pin_layer_vertical north $x [expr {$x + 180}]
pin_row $register $pin_layer_vertical north [expr {$x + 200}] [expr {$core_x1 - 200}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# Report
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, L core %.0f um2" $die_width $die_height $core_area]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach key [lsort $placed] {
    puts $report [format "%-3s %-40s %s %.2f %.2f %.2f %.2f" $key [$macro_inst($key) getName] $macro_orient($key) {*}$macro_box($key)]
}
close $report
puts [read [open $build_dir/2_floorplan.rpt]]

write_db $build_dir/2_floorplan.odb
