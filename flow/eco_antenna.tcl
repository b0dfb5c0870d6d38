# Antenna rounds of the ECO on emip_top, in a session of their own
# An ECO stage (eco_common.tcl) writes its routed database without fill and calls this
# script with the stage's name in ECO_STAGE. Each round places diodes where the drawn
# wires break the rule and routes what changed, as route.tcl does after the first route;
# then fill and supply connections follow.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $::env(ECO_ANTENNA_DB)
set stage $::env(ECO_STAGE)
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set antenna_rounds 0
while {[check_antennas -report_file $build_dir/$stage.antenna.$antenna_rounds.rpt] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10
    check_placement
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/$stage.drc.rpt -verbose 1
}
puts "ECO: antenna rounds $antenna_rounds"
filler_placement $fill_cells
global_connect
check_placement
write_db $build_dir/$stage.odb
