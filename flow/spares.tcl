# Spare cell clusters of emip_top, after placement
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/3_repair.odb
read_sdc $flow_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Free sites
# Cells stand only outside the hard blockages and the macros, so coverage is judged on
# row points more than 2 um clear of them, and a cluster keeps spare_footprint um clear.
set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free_site {x y {reach 0}} {
    global hard_boxes dbu
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set reach [expr {round($reach * $dbu)}]
    foreach box $hard_boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 - $reach && $px < $x1 + $reach && $py > $y0 - $reach && $py < $y1 + $reach} { return 0 }
    }
    return 1
}

# Row samples
# Points along the middle of every row, spare_sample um apart
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set steps [expr {int(ceil(($x1 - $x0) / $spare_sample))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {min($x0 + $spare_sample * $step, $x1)}]
        if {[free_site $x $y 2]} { lappend samples $x $y }
    }
}

# Nearest cluster, by a bucket grid of the cluster centres
proc bucket {x y} {
    global spare_pitch
    return "[expr {int(floor($x / $spare_pitch))}],[expr {int(floor($y / $spare_pitch))}]"
}
proc add_cluster {name x y} {
    global clusters buckets
    dict set clusters $name [list $x $y]
    dict lappend buckets [bucket $x $y] [list $x $y]
}
proc nearest {x y} {
    global buckets spare_pitch
    set best 1e30
    lassign [split [bucket $x $y] ,] bx by
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach point [dict get $buckets $key] {
                lassign $point cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best} { set best $distance }
            }
        }
    }
    return $best
}

# Cluster grid
# Each grid point moves to the nearest free row point within half a pitch. Row points
# still beyond the target afterwards get a cluster of their own, worst first.
set clusters {}
set buckets {}
set free {}
foreach {x y} $samples {
    if {[free_site $x $y $spare_footprint]} { dict lappend free [bucket $x $y] [list $x $y] }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set column 0
for {set gx [expr {$core_x0 + $spare_pitch / 2}]} {$gx < $core_x1} {set gx [expr {$gx + $spare_pitch}]} {
    set row 0
    for {set gy [expr {$core_y0 + $spare_pitch / 2}]} {$gy < $core_y1} {set gy [expr {$gy + $spare_pitch}]} {
        set best {}
        set best_distance [expr {$spare_pitch / 2}]
        lassign [split [bucket $gx $gy] ,] bx by
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $free $key]} continue
                foreach point [dict get $free $key] {
                    lassign $point px py
                    set distance [expr {hypot($gx - $px, $gy - $py)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $point
                    }
                }
            }
        }
        if {[llength $best]} { add_cluster [format "g%02dx%02d" $column $row] {*}$best }
        incr row
    }
    incr column
}
set grid_clusters [dict size $clusters]

set uncovered {}
foreach {x y} $samples {
    if {[nearest $x $y] > $spare_reach} { lappend uncovered $x $y }
}
proc nearest_free_site {x y} {
    global samples spare_reach spare_footprint
    set site {}
    set site_distance 1e30
    foreach {sx sy} $samples {
        if {abs($sx - $x) > $spare_reach || abs($sy - $y) > $spare_reach} continue
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $site_distance && [free_site $sx $sy $spare_footprint]} {
            set site_distance $distance
            set site [list $sx $sy]
        }
    }
    if {![llength $site]} { error "no free site within $spare_reach um of row point $x $y" }
    return $site
}
proc cover {uncovered} {
    global added
    set sites {}
    while {[llength $uncovered]} {
        lassign $uncovered x y
        set site [nearest_free_site $x $y]
        set name [format "f%02d" $added]
        add_cluster $name {*}$site
        lappend sites $name $site
        incr added
        set left {}
        foreach {ux uy} $uncovered {
            if {[nearest $ux $uy] > $::spare_reach} { lappend left $ux $uy }
        }
        set uncovered $left
    }
    return $sites
}
set added 0
cover $uncovered
puts "spare clusters: $grid_clusters on the grid, $added more for coverage"

# Hook clusters
# Synthesis merged the write-back register with multiplier B's operand copies, so its
# bits are found from the kept nets: bit 0 of a part is every flop that both v[0] and
# v[8] of that part reach. The copies of a bit can lie far apart, so each copy gets its
# own three OR4 gates beside it.
proc reached_flops {net} {
    global scan_flop_masters
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] in $scan_flop_masters} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}
set jam_nets {}
foreach net [$block getNets] {
    if {[regexp {^u_engine\.u_lane(\d+)\.rb_jam_(re|im)\\\[(0|8)\\\]$} [$net getName] -> lane part bit]} {
        dict set jam_nets "hook$lane$part" $bit $net
    }
}
set hook_sites {}
dict for {name bits} $jam_nets {
    if {[dict size $bits] != 2} { error "$name: kept nets v\[0\] and v\[8\] not both found" }
    set low [reached_flops [dict get $bits 0]]
    set bit_zero {}
    foreach inst [reached_flops [dict get $bits 8]] {
        if {$inst in $low} { lappend bit_zero $inst }
    }
    if {![llength $bit_zero]} { error "$name: no write-back flop found" }
    set copy 0
    foreach inst $bit_zero {
        lassign [$inst getLocation] x y
        dict set hook_sites $name$copy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts "$name$copy beside [$inst getName]"
        incr copy
    }
}
if {![dict size $hook_sites]} { error "no kept nets rb_jam_re or rb_jam_im" }

# Leaf nets
# Spare flops take the ungated clk_core net, and the reset and scan enable nets of the
# nearest ungated flop on the core reset, so each lands on a leaf of the tree and on the
# reset's buffer tree. The core reset is the status register's, traced back to its gate.
set status {}
foreach inst [$block getInsts] {
    if {[string match $status_register [$inst getName]]} { lappend status $inst }
}
if {[llength $status] != 1} { error "[llength $status] instances match the status register $status_register" }
set core_reset [[$status findITerm RESET_B] getNet]
while 1 {
    set driver {}
    foreach iterm [$core_reset getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set core_reset [[$driver findITerm A] getNet]
}
set clock_root [[$block findBTerm clk_core] getNet]
set reset_tree [list $core_reset]
for {set index 0} {$index < [llength $reset_tree]} {incr index} {
    foreach iterm [[lindex $reset_tree $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $reset_tree} { lappend reset_tree $output }
    }
}
set ungated {}
foreach iterm [$clock_root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $scan_flop_masters} continue
    set reset [[$inst findITerm RESET_B] getNet]
    set scan_enable [[$inst findITerm $scan_enable_pin] getNet]
    if {$reset ni $reset_tree || $scan_enable eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend ungated [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reset $scan_enable]
}
proc nearest_ungated {x y} {
    global ungated
    set best {}
    set best_distance 1e30
    foreach entry $ungated {
        lassign $entry fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $entry
        }
    }
    return $best
}

# Cells
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set tie_high_master [$db findMaster [lindex $tie_high 0]]
set tie_high_pin [lindex $tie_high 1]
set spare_cells 0
set spare_area 0.0
proc spare_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    return $net
}
proc place_cluster {name x y cells} {
    global block db dbu tie_master tie_pin tie_high_master tie_high_pin clock_root spare_cells spare_area scan_flop_masters
    global scan_enable_pin scan_data_pin spare_row_width
    set cursor_x $x
    set cursor_y $y
    set tied {}
    set created {}
    foreach {master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${name}_[string map {sg13g2_ {}} $master_name]_$index"]
            lappend created $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                if {$master_name in $scan_flop_masters && [$mterm getName] ne "D"} continue
                lappend tied [$inst findITerm [$mterm getName]]
            }
        }
    }

    # One tie cell for each eight inputs, to keep the fanout limit
    set tie_index 0
    for {set first 0} {$first < [llength $tied]} {incr first 8} {
        set tie [odb::dbInst_create $block $tie_master "spare_${name}_tielo_$tie_index"]
        lappend created $tie
        set net [spare_net "spare_${name}_low_$tie_index"]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $tied $first [expr {$first + 7}]] { $iterm connect $net }
        $net setDoNotTouch 1
        incr tie_index
    }

    # Cells side by side in two rows, for the legalizer to settle
    set row_x $x
    set row_y $y
    foreach inst $created {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$row_x + $width > $x + $spare_row_width} {
            set row_x $x
            set row_y [expr {$row_y + [$master getHeight] / double($dbu)}]
        }
        $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set row_x [expr {$row_x + $width}]
        incr spare_cells
        set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]
    }

    # Spare flops on the leaf and the scan enable of the nearest ungated flop
    # Only the flop reserved for the status register stays on the core reset. Across the
    # die the others stretched the reset's buffer tree and missed recovery by 3.7 ns
    # (run r12), so their resets are tied off, and an ECO that takes one reconnects it.
    foreach inst $created {
        if {[[$inst getMaster] getName] ni $scan_flop_masters} continue
        lassign [nearest_ungated $x $y] fx fy reset scan_enable
        [$inst findITerm CLK] connect $clock_root
        if {$name eq "status"} {
            [$inst findITerm RESET_B] connect $reset
        } else {
            set tie [odb::dbInst_create $block $tie_high_master "spare_${name}_tiehi"]
            set net [spare_net "spare_${name}_high"]
            [$tie findITerm $tie_high_pin] connect $net
            [$inst findITerm RESET_B] connect $net
            $net setDoNotTouch 1
            lassign [$inst getLocation] tx ty
            $tie setLocation [expr {$tx + [[$inst getMaster] getWidth]}] $ty
            $tie setPlacementStatus PLACED
            incr spare_cells
            set spare_area [expr {$spare_area + [[$tie getMaster] getWidth] * [[$tie getMaster] getHeight] / double($dbu * $dbu)}]
        }
        [$inst findITerm $scan_enable_pin] connect $scan_enable
        set output [spare_net "[$inst getName]_q"]
        [$inst findITerm Q] connect $output
        [$inst findITerm $scan_data_pin] connect $output
    }
}

dict for {name point} $clusters {
    place_cluster $name {*}$point $spare_cluster_cells
}
dict for {name point} $hook_sites {
    place_cluster $name {*}$point $spare_hook_cells
}

# Status register leaf
# The flop reserved for STATUS bit 5 stands beside the status register, so that the tree
# puts it on the same ungated leaf. The clock tree stage checks that it did.
lassign [$status getLocation] x y
place_cluster status [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [list $spare_flop_master 1]

# Legal placement and coverage
# Legalization moves a cluster by a few um, so row points that end up beyond spare_reach
# of every cluster centre get one more cluster each, for up to three rounds. The stage
# stops if a point is still beyond the 80 um that an ECO may need to reach.
set coverage_limit 80.0
for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    set centres {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([gf][0-9x]+)_} [$inst getName] -> name]} continue
        set box [$inst getBBox]
        dict lappend centres $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set buckets {}
    dict for {name points} $centres {
        set sx 0.0
        set sy 0.0
        foreach {x y} $points {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [expr {[llength $points] / 2}]
        dict lappend buckets [bucket [expr {$sx / $count}] [expr {$sy / $count}]] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    set coverage 0
    set uncovered {}
    foreach {x y} $samples {
        set distance [nearest $x $y]
        set coverage [expr {max($coverage, $distance)}]
        if {$distance > $spare_reach} { lappend uncovered $x $y }
    }
    puts [format "coverage %.1f um after legalization round %d" $coverage $round]
    if {![llength $uncovered]} break
    foreach {name site} [cover $uncovered] {
        place_cluster $name {*}$site $spare_cluster_cells
    }
}
if {$coverage > $coverage_limit} { error [format "spare coverage %.1f um" $coverage] }

# Spare gates and ties become dont_touch only after their supplies are connected, since
# global_connect skips dont_touch cells. Spare flops stay free for the tree builder.
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ni $scan_flop_masters} {
        $inst setDoNotTouch 1
    }
}

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $build_dir/3_spares.rpt w]
puts $report [format "clusters %d (%d on a %.0f um grid, %d for coverage, %d hook, 1 status)" \
    [expr {[dict size $clusters] + [dict size $hook_sites] + 1}] $grid_clusters $spare_pitch $added [dict size $hook_sites]]
puts $report [format "coverage %.1f um, the largest distance from a row point to a cluster" $coverage]
puts $report [format "spare cells %d, %.0f um2, %.2f%% of %.0f um2 of cells" $spare_cells $spare_area \
    [expr {100 * $spare_area / $cell_area}] $cell_area]
close $report
puts [read [open $build_dir/3_spares.rpt]]

write_db $build_dir/3_spares.odb
