# Revision B of emip_top on revision A's routed database, from spare cells and metal only
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set_thread_count $threads
read_views
set revision_a [expr {[info exists ::env(REVISION_A_DIR)] ? $::env(REVISION_A_DIR) : "$root_dir/build/emip"}]
read_db $revision_a/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build_dir

proc find_net {pattern} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp $pattern [$net getName]]} { lappend found $net }
    }
    if {[llength $found] != 1} { error "[llength $found] nets match $pattern" }
    return [lindex $found 0]
}

proc find_inst {pattern {masters *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [string match $masters [[$inst getMaster] getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver {net {must 1}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    if {$must} { error "[$net getName] has no driver" }
    return ""
}

proc mean {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Free spares
# A spare gate is free while every input is on a tie cell and its output drives nothing.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master] || $master in $scan_flop_masters} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} { set unused 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set unused 0 }
    }
    if {$unused} { dict lappend free $master $inst }
}
puts "free spares: [join [lmap {master insts} $free {string cat $master " " [llength $insts]}] {, }]"

# The nearest free spare of a master to a point
set used {}
proc take {master point function} {
    global free used
    if {![dict exists $free $master]} { error "no free $master" }
    lassign $point x y
    set best {}
    set best_distance 1e30
    foreach inst [dict get $free $master] {
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free $master" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend used [list $best $function]
    return $best
}

# Source of the sign
# The sign flop's output feeds the dot product's select logic through a tree of buffer
# copies, and its own net lies on the gain unit's worst path to alpha_q (run r26-revb:
# -0.033 ns at slow, with the spare's wire on the flop's output, 32.4 fF in all). The set
# gate therefore takes the copy whose driver has the most setup slack, on parasitics
# estimated from placement before any change, and of copies with equal slack the one
# nearest to the strobe's driver. A copy that already drives the kit's fanout limit of 8
# is passed over (net2466 in run r27a).
proc sta_driver {net} {
    set name [string map {\\ {} [ \\[ ] \\]} [$net getName]]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    if {[llength $pins] != 1} { error "no timing driver for [$net getName]" }
    return $pins
}
set sign [find_net {^u_engine\.u_gain\.rb_dot_sign$}]
set strobe [find_net {^u_engine\.u_gain\.rb_dot_strobe$}]
estimate_parasitics -placement
set copies [list $sign]
set frontier [list $sign]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    lappend copies {*}$next
    set frontier $next
}
lassign [centre [driver $strobe]] strobe_x strobe_y
set sign_source {}
set sign_lines {}
foreach net $copies {
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    if {$loads >= 8} {
        lappend sign_lines "sign copy [$net getName] passed over, $loads loads"
        continue
    }
    set slack [get_property [sta_driver $net] slack_max]
    lassign [centre [driver $net]] x y
    set distance [expr {hypot($x - $strobe_x, $y - $strobe_y)}]
    lappend sign_lines [format "sign copy %-32s driver %-28s %d loads, setup slack %7.3f ns, %6.1f um from the strobe's driver" \
        [$net getName] [[driver $net] getName] $loads $slack $distance]
    if {$sign_source eq "" || $slack > $best_slack + 1e-6 || (abs($slack - $best_slack) <= 1e-6 && $distance < $best_distance)} {
        set sign_source $net
        set best_slack $slack
        set best_distance $distance
    }
}
if {$sign_source eq ""} { error "no copy of the sign below the fanout limit" }
lappend sign_lines "status bit 5 set takes the sign from [$sign_source getName]"

# Connections
# The global router follows every change from here on. Spares, kept nets and tie nets are dont_touch, which odb honours, so the flag is lifted
# for the edit and set again after it.
global_route -start_incremental -allow_congestion
set touched {}
proc reconnect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend flags [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        lappend touched $old
        $old setDoNotTouch [lindex $flags 2]
    }
    $iterm connect $net
    lappend touched $net
    $inst setDoNotTouch [lindex $flags 0]
    $net setDoNotTouch [lindex $flags 1]
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# Write-back bits
# Synthesis merged each part's write-back register with multiplier B's operand copies,
# so bit 0 of a part is every flop that both v[0] and v[8] of that part reach.
proc reached_flops {nets} {
    global scan_flop_masters
    set found {}
    set frontier $nets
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
proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

set parts {}
foreach net [$block getNets] {
    if {[regexp {^u_engine\.u_lane(\d+)\.rb_jam_(re|im)\\\[(\d)\\\]$} [$net getName] -> lane part bit]} {
        dict set parts "lane${lane}_$part" $bit $net
    }
}
if {![dict size $parts]} { error "no kept nets rb_jam_re or rb_jam_im" }

# Jammed LSB
# v[8] reaches bit 0 only through the matrix write-back select, so the gate inputs of
# v[8] that lead to bit 0 and to no other flop take the jam instead: the OR of v[8:0],
# from two first-level OR4 gates of four bits each and a second-level OR4.
set report_lines {}
dict for {part bits} $parts {
    for {set bit 0} {$bit <= 8} {incr bit} {
        if {![dict exists $bits $bit]} { error "$part: kept net v\[$bit\] not found" }
    }
    set low [reached_flops [list [dict get $bits 0]]]
    set bit_zero {}
    foreach inst [reached_flops [list [dict get $bits 8]]] {
        if {$inst in $low} { lappend bit_zero $inst }
    }
    if {![llength $bit_zero]} { error "$part: no write-back flop" }

    set select_pins {}
    set covered {}
    foreach iterm [[dict get $bits 8] getITerms] {
        if {![$iterm isInputSignal]} continue
        set reached [reached_flops [outputs [$iterm getInst]]]
        set inside [llength [lmap inst $reached {if {$inst in $bit_zero} {set inst} else continue}]]
        if {!$inside} continue
        if {$inside != [llength $reached]} {
            error "$part: [[$iterm getInst] getName] feeds bit 0 and other flops"
        }
        lappend select_pins $iterm
        lappend covered {*}$reached
    }
    if {[llength [lsort -unique $covered]] != [llength $bit_zero]} {
        error "$part: the select inputs of v\[8\] reach [llength [lsort -unique $covered]] of [llength $bit_zero] bit-0 flops"
    }

    # Bits 0 to 7 in two groups of four, split by the drivers' x
    set order [lsort -real -index 1 [lmap bit {0 1 2 3 4 5 6 7} {list $bit [lindex [centre [driver [dict get $bits $bit]]] 0]}]]
    set groups [list [lmap entry [lrange $order 0 3] {lindex $entry 0}] [lmap entry [lrange $order 4 7] {lindex $entry 0}]]
    set first {}
    set index 0
    foreach group $groups {
        set sources [lmap bit $group {driver [dict get $bits $bit]}]
        set gate [take sg13g2_or4_1 [mean $sources] "$part jam, OR of v\[[join [lsort -integer $group] ,]\]"]
        set net [new_net "revb_${part}_jam_$index"]
        foreach pin {A B C D} bit $group { reconnect $gate $pin [dict get $bits $bit] }
        reconnect $gate X $net
        lappend first $gate $net
        incr index
    }
    set sinks [lmap iterm $select_pins {$iterm getInst}]
    set gate [take sg13g2_or4_1 [mean [concat [dict keys $first] [list [driver [dict get $bits 8]]] $sinks]] \
        "$part jam, OR of the first level and v\[8\]"]
    set jam [new_net "revb_${part}_jam"]
    reconnect $gate A [lindex $first 1]
    reconnect $gate B [lindex $first 3]
    reconnect $gate C [dict get $bits 8]
    reconnect $gate X $jam
    foreach iterm $select_pins {
        reconnect [$iterm getInst] [[$iterm getMTerm] getName] $jam
        lappend report_lines "$part: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the jam in place of v\[8\]"
    }
    lappend report_lines "$part: bit-0 flops [join [lmap inst $bit_zero {$inst getName}] {, }]"
}

# Sticky status bit
# STATUS bit 5 is set when the sign of the final dot product is one at its load strobe
# and cleared by a write of one to it. A set in the same cycle as the clear wins, as
# for the overrun bit. The reserved flop already has the core reset and the ungated leaf.
set select [find_net {^u_regmap\.rb_status_select$}]
set clear [find_net {^u_regmap\.rb_status_clear$}]
set sticky [find_inst {^spare_status_} $spare_flop_master]
set sticky_q [[$sticky findITerm Q] getNet]

set gate [take sg13g2_a21o_1 [mean [list [driver $sign_source] [driver $strobe]]] "status bit 5 set, strobe and sign"]
set negative [new_net revb_dot_negative]
reconnect $gate A1 $strobe
reconnect $gate A2 $sign_source
reconnect $gate X $negative

# The clear comes from the register write data, whose flops the shift mode clocks through
# the register clock's mux, earlier than the reserved flop's leaf. Run r26-revb missed
# hold at its D by 0.023 ns at fast in shift, through the clear. The clear passes an OR4
# of the same cluster, with its other inputs tied low, as a delay.
set gate [take sg13g2_or4_1 [centre $sticky] "status bit 5 clear, delay"]
set clear_late [new_net revb_status_clear_late]
reconnect $gate A $clear
reconnect $gate X $clear_late

set gate [take sg13g2_inv_1 [centre $sticky] "status bit 5 clear, inverted"]
set clear_n [new_net revb_status_clear_n]
reconnect $gate A $clear_late
reconnect $gate Y $clear_n

set gate [take sg13g2_a21o_1 [centre $sticky] "status bit 5 next state"]
set next [new_net revb_status_next]
reconnect $gate A1 $sticky_q
reconnect $gate A2 $clear_n
reconnect $gate B1 $negative
reconnect $gate X $next
reconnect $sticky D $next
lappend used [list $sticky "status bit 5 register"]

# Status read
# Bit 5 of a register read is an OR of select-and-data terms, one of which is the weight
# window's held Q word, a NAND2 of its select and weight_q_hold_q[5] into an AND-OR-invert
# gate. That term takes (sticky and rb_status_select) as well.
set read_flop [find_inst {^u_regport\.core_rdata_q\\\[5\\\]} sg13g2_sdf*]
set hold_net [find_net {^u_regmap\.weight_q_hold_q\\\[5\\\]$}]
set frontier [list [[$read_flop findITerm D] getNet]]
set term {}
for {set depth 0} {$depth < 8 && $term eq ""} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
        set inst [driver $net 0]
        if {$inst eq "" || [[$inst getMaster] getName] in $scan_flop_masters} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getNet] eq $hold_net} { set term $net }
            lappend next_frontier [$iterm getNet]
        }
    }
    set frontier $next_frontier
}
if {$term eq ""} { error "no read term of weight_q_hold_q\[5\] before [$read_flop getName]" }
set term_driver [[driver $term] getMaster]
set term_loads [lmap iterm [$term getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
if {![string match sg13g2_nand2_* [$term_driver getName]] || [llength $term_loads] != 1 || \
        ![string match sg13g2_a21oi_* [[[[lindex $term_loads 0] getInst] getMaster] getName]] || \
        [[[lindex $term_loads 0] getMTerm] getName] ni {A1 A2}} {
    error "read term [$term getName] is not a NAND2 into an AND input of an AND-OR-invert gate"
}
set term_load [lindex $term_loads 0]
set load_inst [$term_load getInst]
set load_pin [[$term_load getMTerm] getName]

set gate [take sg13g2_inv_1 [centre $load_inst] "status bit 5 read, inverted term"]
set term_n [new_net revb_status_term_n]
reconnect $gate A $term
reconnect $gate Y $term_n

set gate [take sg13g2_a22oi_1 [centre $load_inst] "status bit 5 read, term with sticky and select"]
set read_term [new_net revb_status_term]
reconnect $gate A1 $term_n
reconnect $gate A2 $term_n
reconnect $gate B1 $sticky_q
reconnect $gate B2 $select
reconnect $gate Y $read_term
reconnect $load_inst $load_pin $read_term
lappend report_lines "status read: [$load_inst getName]/$load_pin takes [$read_term getName] in place of [$term getName]"

# Report
set count [llength $used]
set report [open $build_dir/eco_revb.rpt w]
puts $report "Revision B on [file normalize $revision_a/6_final.odb]"
puts $report ""
puts $report [format "%-34s %-18s %-12s %s" instance master "place (um)" function]
foreach entry $used {
    lassign $entry inst function
    lassign [centre $inst] x y
    puts $report [format "%-34s %-18s %-12s %s" [$inst getName] [[$inst getMaster] getName] [format "%.0f,%.0f" $x $y] $function]
}
puts $report ""
foreach entry $used {
    set inst [lindex $entry 0]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
    puts $report "[$inst getName]: [join $pins]"
}
puts $report ""
foreach line [concat $sign_lines $report_lines] { puts $report $line }
puts $report ""
puts $report "spare instances used $count of at most 30"
close $report
puts [read [open $build_dir/eco_revb.rpt]]
if {$count > 30} { error "$count spare instances used, more than 30" }

# Routing
# The touched nets and those whose lower-layer wires cover the changed cells lose their
# wires and are routed again over the rest, as in the routed ECO of revision A. Fill
# stays in place, since no cell may move or go, and the router reaches the spares' pins
# through the fill's free Metal1. On a database whose stored wires the router misreads
# (r12's, written after an extraction in the same session: DRT-1010 on wires that end on
# an extended point), REVB_ROUTE=held detaches every other net's wire and holds its
# shapes as special wiring while the changed nets are routed.
set route_mode [expr {[info exists ::env(REVB_ROUTE)] ? $::env(REVB_ROUTE) : "plain"}]
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted [$net getName]
}
puts "revision B: [llength $rerouted] nets routed again"

# Wires of other nets often run over a spare cell's pins, which they would then block, so
# every net with a wire on Metal1 to Metal3 over a changed net's cells is routed again.
set pin_cells {}
foreach net [lsort -unique $touched] {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        dict set pin_cells [$iterm getInst] [list [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] \
            [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]]
    }
}
set bucket [expr {50 * $dbu}]
set pin_buckets {}
foreach box [dict values $pin_cells] {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend pin_buckets $bx,$by $box
        }
    }
}
proc near_pins {x0 y0 x1 y1} {
    global bucket pin_buckets
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $pin_buckets $bx,$by]} continue
            foreach box [dict get $pin_buckets $bx,$by] {
                lassign $box px0 py0 px1 py1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} { return 1 }
            }
        }
    }
    return 0
}
set lower_layers {Metal1 Via1 Metal2 Via2 Metal3}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
set released 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set blocking 0
    $path_iterator begin $wire
    while {!$blocking && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $lower_layers} continue
            if {[near_pins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set blocking 1
                break
            }
        }
    }
    if {$blocking} {
        odb::dbWire_destroy $wire
        incr released
    }
}
puts "revision B: $released nets near the changed cells routed again"

# Held nets
# A held net's old guides go, since the router takes a guide of a special net for a fault
# (DRT-0218). A tie net whose last load moved has no route, and the router stops on its
# lone pin (DRT-0222), so it is held as well.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_eco.congestion.rpt
set held {}
if {$route_mode eq "held"} {
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            $net clearGuides
            $net setSpecial
            lappend held $net NULL
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
}
puts "revision B: [expr {[llength $held] / 2}] nets held"

# The router stops with a crash when it writes its access points over those of the
# first route (signal 11 in setAccessPoint), so the old ones go first.
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
}

detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1

foreach {net wire} $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
}
global_connect
check_placement

write_db $build_dir/5_3_eco.odb

# Timing on extracted parasitics
# Extraction runs in its own session on the written database.
set spef $build_dir/5_3_eco.spef
set ::env(EXTRACT_DB) $build_dir/5_3_eco.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -exit -threads $threads $flow_dir/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} { read_spef -corner $corner $spef }
set timing [open $build_dir/eco_revb.timing.rpt w]
foreach entry $used {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach {kind corner} {max slow min fast} {
            set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $timing [format "%-34s %-4s %-5s slack %s" $pin $kind $corner $slack]
        }
    }
}
close $timing
puts [read [open $build_dir/eco_revb.timing.rpt]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
