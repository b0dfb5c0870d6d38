# Repair of emip_top on global-route parasitics
# The routed layout of run r14e missed setup by 6.47 ns on nets that detour round the
# banks: the sinks of one net stand on both sides of a bank pair, where only Metal5 runs
# over the macros and only east to west, so a net of 185 um half-perimeter was routed in
# 1,161 um. Placement parasitics see none of that, and the tree stage's repair met setup
# within 0.08 ns. The global route sees the detours, so repair runs here, on the fitted
# wire parasitics (parasitics.tcl), before any wire is drawn.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
source $flow_dir/parasitics.tcl
set_thread_count $threads
read_views
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_summary {title} {
    puts "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_design_area
}

# The global route keeps a few overflows at the bank ends (8 in run r14d), which the
# detailed router clears. The resizer reroutes the nets it changes incrementally, and
# that reroute stops with GRT-0232 unless congestion is allowed (run r14c, where the
# incremental route was started without it), so every reroute here allows it.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
report_summary "global route, fitted parasitics"

# Clock pins at the far end of long tree nets (clock_sinks.tcl)
# Run r15h's sign-off read clock-pin slew up to 569 ps at typical on 82 pins, and the
# ECO's buffers beside them (run r15g) took it to 5 pins, but only the ECO's reroute drew
# them, round the bank pairs. Here the buffers go in before any wire is drawn, and the
# repairs below see their delay. The limit at slow is 0.14 ns, under the ECO's 0.16,
# since the global route's clock nets read faster than the extracted ones.
# insert_buffer legalizes each buffer with the detailed placer, whose grid is only set up
# by a detailed_placement in this session; without it the first buffer stopped the stage
# with a floating point exception in dpl::Opendp::pointOffMacro. The placement is legal,
# so this detailed_placement moves nothing.
source $flow_dir/clock_sinks.tcl
detailed_placement
global_route -start_incremental -allow_congestion
repair_clock_sinks 0.14 40.0
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_summary "after clock pin buffers"

# Slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_repair.design.rpt
estimate_parasitics -global_routing
report_summary "after electrical repair"

# Setup, then hold with the margin that the tree stage uses, then setup again for what
# the hold buffers took.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
report_summary "after setup repair"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
report_summary "after hold repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_repair.timing.rpt
estimate_parasitics -global_routing
check_placement
report_summary "after repair on global routing"

# Guides for the detailed router
# The guides come from a fresh global route that takes the most critical tenth of the
# nets first, with the adjustments of routing.tcl. In run r15e a fresh route without that
# order detoured a nand2_1's net round a bank pair to 582 fF and took slack from -0.52 to
# -4.26 ns. Guides drawn with 0.3 on Metal3 and 0.1 on Metal5 instead had 515 overflows
# over the history bank pair in run r30, and its detailed route ended with 158 markers
# there, while the same database routed with these adjustments had 39 and none over the
# pair (probe r30-guides), and r32's detailed route on such guides ended clean after five
# iterations (r15c's on RTL 3c7a8d7 had stalled at 8,059 markers). The repair then runs
# once more on the guides.
global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -critical_nets_percentage 10 \
    -congestion_report_file $build_dir/5_1_repair.congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary "global route for the detailed router"

# Repair on the detailed router's guides
# Electrical repair and one setup pass over the worst tenth of the endpoints. In run
# r16b the electrical repair alone took this route from -2.69 to -1.05 ns, while a
# setup pass over every endpoint had not ended after 80 minutes.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_summary "guides: after electrical repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_repair.guides.rpt
estimate_parasitics -global_routing
check_placement
report_summary "guides: after repair"

# Reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/5_1_repair.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build_dir/5_1_repair.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $build_dir/5_1_repair.electrical.rpt

write_db $build_dir/5_1_repair.odb
