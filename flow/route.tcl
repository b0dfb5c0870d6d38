# Detailed routing of emip_top
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/5_2_antenna.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set antenna_route_rounds 3

# The database carries the global-route stage's guides, which the router follows.
# Wires run on Metal2 to Metal5, and the cells' Metal1 pins are reached from Metal2.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/5_route.drc.rpt -verbose 1

# Antennas on the drawn wires
# The diodes placed on the global route do not hold: the drawn wires differ from the
# guides, and 107 nets broke the rule again in run r14e (worst ratio 747 on Metal3).
# Each round takes out the fill, places diodes where the drawn wires break the rule,
# fills again and routes what changed.
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/5_route.antenna.$antenna_rounds.rpt] > 0 && $antenna_rounds < $antenna_route_rounds} {
    incr antenna_rounds
    remove_fillers
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/5_route.drc.rpt -verbose 1
}
puts "antenna rounds after detailed routing: $antenna_rounds"
check_antennas -report_file $build_dir/5_route.antenna.rpt

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/5_route.odb
