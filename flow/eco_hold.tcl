# Last hold repair of emip_top on the extraction of the touch-up's reroute
# The touch-up repairs hold to the flow's margin, and its own reroute then moves a few
# endpoints by some ps (run r25: u_vectors.u_vec1.wdata_q[10]/D at -0.0006 ns at fast in
# both modes, +0.004 ns in the session before it). This stage puts delay cells in front
# of the endpoints under a small margin in either mode, beside their pins, and routes
# only those nets again.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set eco_stage 5_5_hold
set eco_database $build_dir/5_4_touchup.odb
source $flow_dir/eco_common.tcl
source $flow_dir/eco_local.tcl
extract before $eco_database
report_summary "after the touch-up, extracted"

set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 0}]
if {$eco_repair != 2} {
    puts "ECO: last hold repair left out (ECO_REPAIR=$eco_repair)"
    write_db $build_dir/$eco_stage.odb
    exit
}
set before [snapshot]
remove_fillers
global_route -start_incremental -allow_congestion

# Hold
# A margin of 0.02 ns takes the endpoints that the reroute can push under zero and few
# others, so that few nets are routed again.
set last_hold_margin 0.02
repair_hold_at_loads $last_hold_margin [shift_hold_ends $eco_database $build_dir/$eco_stage.before.spef $last_hold_margin]
report_summary "after the hold repair"

if {![reroute_changes $before]} exit

extract after $build_dir/$eco_stage.odb
report_summary "after the last hold repair, extracted"
