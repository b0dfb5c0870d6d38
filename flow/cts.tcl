# Clock tree and timing repair of emip_top at both corners
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/3_scan.odb
read_sdc $flow_dir/constraints/func.sdc
source $flow_dir/parasitics.tcl
set_flow_rc {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SRAM clock pins
# The macros are clocked ahead of their flops. A read takes 5.2 to 5.6 ns of the 7.3 ns
# period and the inputs' hold at the slow corner is up to 1.4 ns, while the address and
# write data have about 5 ns to spare. Each clock pin is therefore taken off before the
# tree, so that the builder neither balances a macro tree against the flops with delay
# buffers nor pushes the flops late, and is hung afterwards on a net of its own branch
# that arrives sram_clock_advance earlier than the branch's flops.
set sram_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    dict set sram_clock $inst [$iterm getNet]
    $iterm disconnect
}

# Test-mode branch of clk_reg
# In test mode the clock mux passes clk_core to the register port's flops. Left on the
# root, the builder balances the mux input as a sink of its own and the flops behind it
# end up a whole branch late (5.7 ns against a mean of 3.6 ns in run r13). The input is
# taken off before the tree and hung afterwards on the clk_core tree net that arrives
# early by the mux and its own branch.
set clock_mux {}
set core_root [[$block findBTerm clk_core] getNet]
foreach iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
        set clock_mux $inst
        $iterm disconnect
    }
}
if {$clock_mux eq ""} { error "no clock mux on clk_core" }

# Tree
# Run r15h's tree repeated buf_16 every 100 um on its trunks and level nets, so that a
# register sat behind about 20 buffers and 0.9 ns of delay buffers at the root, 5.0 ns
# at slow; each repeater drove a 20 to 60 fF segment at 0.10 to 0.13 ns. A buf_16 drives
# 200 um of the tree's wire within the slow slew budget, with half the repeaters.
set cts_buffer_distance 200
# No non-default rule on the tree's nets: under congestion the global router drops them
# one or two at a time, each time after a full round of its iterations.
clock_tree_synthesis -apply_ndr none -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate output buffers
# A branch whose macros hang on a clock gate's own output gets a root buffer there first,
# and the taps then hang on the buffer's net. The slgcp_1 cannot drive the route to the
# taps, which detours round the macros on global route to about 1.1 mm, and its slow edge
# would delay every flop of the branch.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set gate_buffers {}
dict for {macro root} $sram_clock {
    set output [net_driver $root]
    if {$output eq "NULL" || ![string match sg13g2_slgcp* [[[$output getInst] getMaster] getName]]} continue
    if {[dict exists $gate_buffers [$root getName]]} continue
    set gate_net [odb::dbNet_create $block "[$root getName]_gate"]
    $gate_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] "clkbuf_gate_[dict size $gate_buffers]"]
    $output disconnect
    $output connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $root
    $buffer setLocation {*}[[$output getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set gate_buffers [$root getName] $buffer
}
detailed_placement
estimate_parasitics -placement

# Early taps for the SRAMs
# A branch is the net that the macro had and every net that the tree's buffers drive
# below it. The target is sram_clock_advance plus one buffer ahead of the branch's mean
# flop latency. The tap is the branch net nearest the macro that arrives within
# sram_tap_window before the target, or else the latest one before it.
proc branch_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $nets
}
proc net_arrival {net} {
    set driver [$net get1stBTerm]
    if {$driver ne "NULL"} { return 0.0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [get_property $pin arrival_max_rise]
        }
    }
    return 0.0
}
set tap_report {}
dict for {macro root} $sram_clock {
    set nets [branch_nets $root]
    set latencies {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                && [[[$iterm getInst] getMaster] getName] in $scan_flop_masters} {
                lappend latencies [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
            }
        }
    }
    set mean [expr {[llength $latencies] ? [tcl::mathop::+ {*}$latencies] / [llength $latencies] : 0.0}]
    set target [expr {$mean - $sram_clock_advance - $sram_tap_buffer_delay}]
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance 1e30
    set latest $root
    set latest_arrival -1e30
    foreach net $nets {
        set arrival [net_arrival $net]
        if {$arrival > $target} continue
        if {$arrival > $latest_arrival} {
            set latest_arrival $arrival
            set latest $net
        }
        if {$arrival < $target - $sram_tap_window} continue
        set box [$net getTermBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} { set best $latest }
    set name [string map {.u_macro {}} [$macro getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_tap_buffer] "clkbuf_sram_$name"]
    set clock_net [odb::dbNet_create $block "clknet_sram_$name"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $clock_net
    [$macro findITerm A_CLK] connect $clock_net
    $buffer setLocation $px [expr {$py - 2 * round(3.78 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend tap_report [list $name [$root getName] [$best getName] $mean [net_arrival $best]]
}
detailed_placement
estimate_parasitics -placement

# Test-mode tap of the clock mux
# The branch delay is the mux's clk_reg arc plus the mean of its flops behind the mux
# output, as timed in functional mode. The tap is the ungated clk_core tree net nearest
# the mux that arrives within sram_tap_window before clk_core's mean less that delay.
proc tree_sinks {root} {
    global scan_flop_masters
    set arrivals {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {$master in $scan_flop_masters && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            }
        }
    }
    return [list $nets $arrivals]
}
lassign [tree_sinks $core_root] core_nets core_arrivals
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set mux_name [$clock_mux getName]
set mux_input [get_property [get_pins $mux_name/A0] arrival_max_rise]
set mux_output [get_property [get_pins $mux_name/X] arrival_max_rise]
lassign [tree_sinks [[$clock_mux findITerm X] getNet]] muxed_nets muxed_arrivals
set muxed_mean [expr {[tcl::mathop::+ {*}$muxed_arrivals] / [llength $muxed_arrivals]}]
set mux_target [expr {$core_mean - ($muxed_mean - $mux_input)}]
lassign [$clock_mux getLocation] mx my
set mux_tap {}
set mux_tap_distance 1e30
set mux_latest $core_root
set mux_latest_arrival -1e30
foreach net $core_nets {
    set arrival [net_arrival $net]
    if {$arrival > $mux_target} continue
    if {$arrival > $mux_latest_arrival} {
        set mux_latest_arrival $arrival
        set mux_latest $net
    }
    if {$arrival < $mux_target - $sram_tap_window} continue
    set box [$net getTermBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mx) + abs(([$box yMin] + [$box yMax]) / 2 - $my)}]
    if {$distance < $mux_tap_distance} {
        set mux_tap_distance $distance
        set mux_tap $net
    }
}
if {$mux_tap eq ""} { set mux_tap $mux_latest }
[$clock_mux findITerm A1] connect $mux_tap
puts [format "clock mux A1 on %s at %.3f ns, target %.3f ns (clk_core mean %.3f, muxed branch %.3f)" \
    [$mux_tap getName] [net_arrival $mux_tap] $mux_target $core_mean [expr {$muxed_mean - $mux_input}]]
lappend tap_report [list clock_mux clk_core [$mux_tap getName] $core_mean [net_arrival $mux_tap]]

# Status register leaf
# The flop reserved for STATUS bit 5 must share the status register's ungated leaf. If the
# builder put it elsewhere, it trades places with a flop of that leaf that is no status
# register, which keeps both leaves at their sink count.
set status {}
foreach inst [$block getInsts] {
    if {[string match $status_register [$inst getName]]} { lappend status $inst }
}
set reserved [$block findInst spare_status_[string map {sg13g2_ {}} $spare_flop_master]_0]
if {[llength $status] != 1 || $reserved eq "NULL"} { error "status register or its reserved spare flop not found" }
set status_leaf [[[lindex $status 0] findITerm CLK] getNet]
set spare_leaf [[$reserved findITerm CLK] getNet]
if {$status_leaf ne $spare_leaf} {
    set partner {}
    foreach iterm [$status_leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ni $status && [[$inst getMaster] getName] in $scan_flop_masters} {
            set partner $inst
            break
        }
    }
    if {$partner eq ""} { error "the status register's leaf has no flop to trade" }
    [$partner findITerm CLK] disconnect
    [$reserved findITerm CLK] disconnect
    [$partner findITerm CLK] connect $spare_leaf
    [$reserved findITerm CLK] connect $status_leaf
    puts "reserved spare flop moved to [$status_leaf getName], [$partner getName] to [$spare_leaf getName]"
}
estimate_parasitics -placement

proc report_summary {title} {
    puts "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_design_area
}
report_summary "after the tree"

# Timing repair
# Setup and hold at both corners, with the hold margin that left nothing at sign-off.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent

# Legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_summary "after repair"

# Reports
set report [open $build_dir/4_cts.rpt w]
puts $report [format "%-28s %-36s %-44s %8s %8s" sram branch tap flops_ns tap_ns]
foreach entry $tap_report {
    puts $report [format "%-28s %-36s %-44s %8.3f %8.3f" {*}$entry]
}
close $report
report_clock_latency -digits 3 >> $build_dir/4_cts.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/4_cts.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/4_cts.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build_dir/4_cts.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $build_dir/4_cts.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $build_dir/4_cts.electrical.rpt

write_db $build_dir/4_cts.odb
