# ECO on the routed database of emip_top: setup, hold and electrical repair on extracted
# parasitics, then incremental global and detailed routing of the nets that changed
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set_thread_count $threads
read_views
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
# Nets that repair changes are estimated with the fitted wire RC of each corner.
source $flow_dir/parasitics.tcl
set_flow_rc {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc report_summary {title} {
    puts "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Parasitics
# Extraction runs in its own session (extract.tcl), since it drops the router's patches
# from the database it runs on. The platform's extraction rules have one corner. Each
# corner reads it with its capacitance scale (layer_rc.tcl: 1.12 at slow, 0.88 at fast,
# as the sign-off SPEF of each corner has it); run r14d's ECO read both corners at the
# nominal one and saw setup 1.1 ns better than sign-off.
source $flow_dir/layer_rc.tcl
proc extract {tag database} {
    global flow_dir build_dir threads layer_rc_corner_scale
    set spef $build_dir/5_3_eco.$tag.spef
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -exit -threads $threads $flow_dir/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        set scale [dict get $layer_rc_corner_scale $corner]
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $spef.$corner
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef.$corner}]} { error "no capacitance unit to scale in $spef" }
        read_spef -corner $corner $spef.$corner
    }
}
extract before $build_dir/5_route.odb
report_summary "routed, extracted"

# Snapshot of every instance's master, place and nets
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# Repair
# Slew, capacitance and fanout first, then setup and hold where they are still negative,
# with the same margins as before routing. The stage routes again only if repair changed
# the netlist or the placement.
set wns [sta::worst_slack -max]
set whs [sta::worst_slack -min]
puts "ECO: worst setup $wns ns, worst hold $whs ns"
# The ECO repairs what the repair on global routing left, on extracted parasitics. Only
# a block that misses setup by more than eco_limit needs another placement, and the
# stage then only reports.
set eco_limit -10.0
# ECO_REPAIR=0 keeps the routed database as it is, with its fill and connections only.
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 0}]
if {!$eco_repair} {
    puts "ECO: repair left out (ECO_REPAIR=0)"
    write_db $build_dir/5_3_eco.odb
    exit
}
if {$wns < $eco_limit} {
    puts "ECO: worst setup below $eco_limit ns, left for the next placement"
    write_db $build_dir/5_3_eco.odb
    exit
}
set before [snapshot]
remove_fillers
global_route -start_incremental -allow_congestion

if {$eco_repair == 1} {
    # Clock pins at the far end of long tree nets (clock_sinks.tcl)
    source $flow_dir/clock_sinks.tcl
    set clock_slew_limit 0.16
    set clock_cluster_radius 40.0
    repair_clock_sinks $clock_slew_limit $clock_cluster_radius

    # The test-mode and scan-enable trees sit under case analysis in func.sdc, which repair
    # skips, so they are repaired with it lifted (r15c left nine SCE pins at 2.89 ns).
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_design -slew_margin 10 -cap_margin 10
    # Setup is repaired at every missing endpoint. Run r15e missed at 474 endpoints, 386 of
    # them by less than 0.5 ns, and at all but 15 by less than 1 ns.
    if {$wns < 0} { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose }
    # Run r14d's ECO put in 5,374 hold buffers, whose reroute did not come clean, so the
    # hold buffers here are held to 2% of the cells.
    if {$whs < 0} { repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 2 }
} else {
    # Local repair (ECO_REPAIR=2)
    # Run r15g's repair drew its new nets round the bank pairs: hold buffers beside the
    # launching flops drove the crossings, and buffered nets were routed again from
    # placement estimates that know nothing of the banks. Here no existing net gains a
    # new route of its own: setup and the electrical limits are repaired by sizing the
    # cells in place, and hold by delay cells beside the capturing pin, so that every
    # new net is a few microns long and each old net keeps its course.
    source $flow_dir/eco_local.tcl
    # Clock nets: fanout over the kit's limit first, then register and macro clock pins
    # slower than clock_slew_limit at slow, as in ECO_REPAIR=1 (clock_sinks.tcl). Only
    # leaf nets change; run r17 had 6 clock pins at up to 264 ps at typical and three
    # tree buffers over the fanout limit.
    source $flow_dir/clock_sinks.tcl
    repair_clock_fanout 8
    repair_clock_sinks 0.16 40.0
    sta::arrivals_invalid
    # Useful skew for the captures that miss setup (eco_local.tcl), whole gated branches
    # first, then single registers. Run r19's partial sign-off had 93 of its 126 setup
    # misses on the error unit's result registers, captured 0.3 ns before the mean.
    delay_gated_domains 0.05 8
    delay_capture_registers 0.05 6 40.0
    report_summary "after the clock delays"
    # The test-mode and scan-enable trees sit under case analysis in func.sdc, which
    # hides their pins from the limit checks in this session but not in sign-off's (run
    # r16c: eleven scan-enable pins at 2.67 ns against 2.51 ns), so the electrical repair
    # runs once with the case analysis lifted.
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_electrical_locally
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_electrical_locally
    report_summary "after the electrical repair"
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    }
    report_summary "after sizing for setup"
    repair_hold_at_loads $hold_margin [shift_hold_ends $build_dir/5_route.odb $build_dir/5_3_eco.before.spef $hold_margin]
    # Last, so that sizing and the hold repair read the extracted parasitics of the
    # buffered nets' drivers (this session keeps each driver's reduced parasitics until
    # the nets are extracted again, and would read them at the buffer's input too)
    buffer_slow_stages 0.6
    # The hold cells change the loads of the nets they join (run r17: a bank's A_DOUT[56]
    # at 64.8 fF against 64 fF), so the electrical repair runs once more.
    repair_electrical_locally
}

report_summary "after repair, functional mode"

# Only new and resized cells move; every other cell keeps its place and its wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set after [snapshot]
if {$before eq $after} {
    puts "ECO: nothing changed"
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    write_db $build_dir/5_3_eco.odb
    exit
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    lappend touched {*}[lindex $entry 2]
    if {[dict exists $before $name]} { lappend touched {*}[lindex [dict get $before $name] 2] }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} { lappend touched {*}[lindex $entry 2] }
}
set rerouted 0
foreach name [lsort -unique $touched] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: [llength [lsort -unique $touched]] nets touched, $rerouted wires removed"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_eco.congestion.rpt
detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/5_3_eco.drc.rpt -drc_report_iter_step 1 -verbose 1

# Antennas on the rerouted nets, as after the first route
# The routed database is kept, and the antenna rounds run in a session of their own
# (eco_antenna.tcl), which writes 5_3_eco.odb. In this session the incremental global
# route keeps its congested guides, and detailed_route after repair_antennas stopped
# with DRT-0352 (run r15g); route.tcl's rounds, on a database read afresh, routed.
write_db $build_dir/5_3_eco.routed.odb
set ::env(ECO_ANTENNA_DB) $build_dir/5_3_eco.routed.odb
exec openroad -no_init -exit -threads $threads -log $build_dir/logs/5_3_eco_antenna.log \
    $flow_dir/eco_antenna.tcl >@ stdout 2>@ stderr

# This session's netlist has no diodes of the antenna rounds, so the SPEF's diode pins
# are left out here; sign-off reads the final database.
extract after $build_dir/5_3_eco.odb
report_summary "after the ECO, extracted"
