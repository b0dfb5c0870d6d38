# Routing of emip_top
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Routing layers
# Signals and clocks stay on Metal2 to Metal5 in global routing. The detailed router
# may also use Metal1 for pin access, and TopMetal1 and TopMetal2 carry only the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# An overflow stops the stage with the congestion report and the database as it stands,
# since detailed routing on an overflowing guide runs for hours and never closes.
set congestion $build_dir/5_route.congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    write_db $build_dir/5_route.overflow.odb
    error "global routing overflows, see $congestion: $message"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10
check_antennas -report_file $build_dir/5_route.antenna_global.rpt

# Fill
# Plain fill only. The kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_route.antenna.rpt

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/5_route.odb
