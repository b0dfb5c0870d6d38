# Touch-up of emip_top after the ECO: clock-pin, electrical, setup and hold repair on the
# extraction of the ECO's own reroute
# The ECO (eco.tcl) repairs on the extraction of the routed database and estimates the
# nets that it changes. Its reroute of them then moves the timing: in run r22 it routed
# 5,673 nets again, and setup went from +0.001 ns before the reroute to -0.297 ns at
# sign-off, hold from +0.003 ns to -0.027 ns, with five slew pins over their limits. The
# worst path ran through an xnor2_1, which has no stronger drive, on a net that the
# reroute had lengthened to 186 fF. This stage repairs once more with the ECO's local
# means (eco_local.tcl) on the extraction of the ECO's database, which matched sign-off's
# worst slacks to the ps in r22, so that only a few nets change and are routed again.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set eco_stage 5_4_touchup
set eco_database $build_dir/5_3_eco.odb
source $flow_dir/eco_common.tcl
source $flow_dir/eco_local.tcl
source $flow_dir/clock_sinks.tcl
extract before $eco_database
report_summary "after the ECO, extracted"

set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 0}]
if {$eco_repair != 2} {
    puts "ECO: touch-up left out (ECO_REPAIR=$eco_repair)"
    write_db $build_dir/$eco_stage.odb
    exit
}
# The touch-up's own reroute moves slack too, though over far fewer nets: setup is
# repaired to touchup_setup_margin, and hold to the flow's hold margin.
set touchup_setup_margin 0.05
set before [snapshot]
remove_fillers
global_route -start_incremental -allow_congestion

# Clock pins: the ECO's clock delays come after its repair of slow clock pins (run r22:
# 171.7 ps at typical against 150 ps at two pins of u_engine.u_error.xi_result_q[40]).
repair_clock_fanout 8
repair_clock_sinks 0.16 40.0
sta::arrivals_invalid
report_summary "after the clock pins"
# Electrical limits, once with the scan-enable and test-mode trees' case analysis lifted
# (eco.tcl)
unset_case_analysis [get_ports {test_mode scan_en}]
repair_electrical_locally
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_electrical_locally
report_summary "after the electrical repair"
# Sizing only, without pin swaps (eco.tcl)
if {[sta::worst_slack -max] < $touchup_setup_margin} {
    repair_timing -setup -setup_margin $touchup_setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
}
report_summary "after sizing for setup"
repair_hold_at_loads $hold_margin [shift_hold_ends $eco_database $build_dir/$eco_stage.before.spef $hold_margin]
buffer_slow_stages 0.6
repair_electrical_locally
report_summary "after repair, functional mode"

if {![reroute_changes $before]} exit

extract after $build_dir/$eco_stage.odb
report_summary "after the touch-up, extracted"
