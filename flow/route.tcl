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

# Wires run on Metal2 to Metal5, and the cells' Metal1 pins are reached from Metal2.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides
# The database carries the guides that the repair stage drew with 0.3 on Metal3 and 0.1
# on Metal5. On the mended RTL (run r30) those guides had 515 overflows, vertical over the
# history bank pair, and the detailed router's 30 iterations ended with 158 markers, every
# one of them at the pin edge of u_history.u_hist0 (Metal4 over the bank's supply pins).
# The same database routed afresh with the global route stage's adjustments (routing.tcl)
# had 39 overflows and none over the pair (probe r30-guides), and the detailed router's
# first three iterations on such guides left 42,211, 13,434 and 12,480 markers against
# r30's 49,209, 17,637 and 15,819 (probe r30-drt3). The guides are drawn here again with
# those adjustments, critical nets first as in the repair stage. Run r15c's detailed route
# on guides of the same adjustments, on RTL 3c7a8d7, still had 8,059 markers after five
# iterations, so this choice stands on this RTL's runs alone.
source $flow_dir/routing.tcl
source $flow_dir/parasitics.tcl
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -critical_nets_percentage 10 \
    -congestion_report_file $build_dir/5_route.guides.rpt -verbose
set_flow_rc {slow fast}
estimate_parasitics -global_routing
puts "guides for the detailed router, fitted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/5_route.guides.paths.rpt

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

# Reports (placement estimates with the fitted wire parasitics)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/5_route.odb
