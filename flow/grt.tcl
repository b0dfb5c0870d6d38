# Global routing of emip_top
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set_thread_count $threads
read_views
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
set_flow_rc {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# Clock fanout
# The tree builder can leave a root buffer driving more than the kit's fanout limit of
# eight (a gated branch of 64 sinks got a root with 16 loads). Such a buffer keeps the
# loads nearest to it, and a copy of it, placed at the centre of the rest, takes those.
# A buffer that a clock gate drives keeps its copy beside it instead: the copy's input
# hangs on the gate's output, and a sg13g2_slgcp_1 cannot drive a route to the far
# loads. In run r34 the copy of the matrix gate's output buffer went 1.5 mm away, the
# gate drove 0.345 pF in 1.65 ns, the matrix read-bus registers were clocked at 5.09 ns
# against 2.53 ns at the lane, and the lane's t stage missed setup by 3.6 ns.
set db [ord::get_db]
set dbu [$block getDefUnits]
proc clock_gate_driven {inst} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return 0 }
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc split_clock_buffer {inst} {
    global block
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} { return 0 }
    lassign [$inst getLocation] bx by
    set ranked [lsort -real -index 0 [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list [expr {abs($x - $bx) + abs($y - $by)}] $iterm
    }]]
    set moved [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    set name [$inst getName]
    set suffix 0
    while {[$block findInst "${name}_split$suffix"] ne "NULL"} { incr suffix }
    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_split$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set sx 0
    set sy 0
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    if {[clock_gate_driven $inst]} {
        $copy setLocation $bx $by
        set where "beside it, driven by a clock gate"
    } else {
        $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
        set where "among them"
    }
    $copy setPlacementStatus PLACED
    puts "clock buffer $name: [llength $loads] loads, [llength $moved] moved to [$copy getName] $where"
    return 1
}
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $cts_cluster_size} { incr split [split_clock_buffer $inst] }
}
if {$split} {
    detailed_placement
    estimate_parasitics -placement
}

proc report_summary {title} {
    puts "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Routing layers
# Signals and clocks stay on Metal2 to Metal5 in global routing. The detailed router
# may also use Metal1 for pin access, and TopMetal1 and TopMetal2 carry only the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/bank_edges.tcl

# Global route
# An overflow stops the stage with the congestion report and the database as it stands,
# since detailed routing on an overflowing guide runs for hours and leaves shorts. A run
# that must reach a layout anyway, such as a first sign-off, sets ROUTE_ALLOW_OVERFLOW=1.
set congestion $build_dir/5_1_grt.congestion.rpt
set allow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
set options [list -congestion_iterations $global_route_iterations -congestion_report_file $congestion -verbose]
if {$allow} { lappend options -allow_congestion }
if {[catch {global_route {*}$options} message]} {
    write_db $build_dir/5_1_grt.overflow.odb
    error "global routing overflows, see $congestion: $message"
}
if {$allow && [file exists $congestion] && [file size $congestion] > 0} {
    puts "global routing overflows, continuing as ROUTE_ALLOW_OVERFLOW asks"
}
estimate_parasitics -global_routing
report_summary "after global routing"


# Repair on global-route parasitics runs in a stage of its own (grt_repair.tcl).

# Clock nets that detour round the banks
# Sign-off holds clock pins to 150 ps at the typical corner, and run r12 had 109 over, on
# tree nets of a few hundred um that the guides took round the macros. A buffer whose
# loads see more than clock_slew_slow at the slow corner hands its far half to a copy
# placed among them. This runs after the repair in an incremental route of its own,
# since a repair after these edits in the same incremental route stopped with EST-0104
# (run r14).
set clock_slew_slow 0.22
set slow_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $cts_cluster_size} {
        lappend slow_buffers $inst
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_slow} {
            lappend slow_buffers $inst
            break
        }
    }
}
puts "clock slew: [llength $slow_buffers] buffers with loads over $clock_slew_slow ns"
if {[llength $slow_buffers]} {
    global_route -start_incremental -allow_congestion
    foreach inst $slow_buffers { split_clock_buffer $inst }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_grt.clock.rpt
    estimate_parasitics -global_routing
    report_summary "after clock-net splits"
}

# Reports
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/5_1_grt.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build_dir/5_1_grt.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $build_dir/5_1_grt.electrical.rpt

write_db $build_dir/5_1_grt.odb
