# ECO on the routed database of emip_top: setup, hold and electrical repair on extracted
# parasitics, then incremental global and detailed routing of the nets that changed
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set eco_stage 5_3_eco
set eco_database $build_dir/5_route.odb
source $flow_dir/eco_common.tcl
extract before $build_dir/5_route.odb
report_summary "routed, extracted"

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
    # No pin swaps: a swapped input is missing from its net's extracted parasitics, which
    # this session then reads without the wire to it (run r22: the ECO saw +0.001 ns on a
    # path of two swapped loads 390 um from their xnor2_1, and sign-off -0.297 ns).
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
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

if {![reroute_changes $before]} exit

# This session's netlist has no diodes of the antenna rounds, so the SPEF's diode pins
# are left out here; sign-off reads the final database.
extract after $build_dir/5_3_eco.odb
report_summary "after the ECO, extracted"
