# Antennas and fill of emip_top after global routing
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set_thread_count $threads
read_views
read_db $build_dir/5_1_repair.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Antennas
# Diodes and jumpers on the global route. On an overflowing route the incremental
# reroute after the first round did not end (run r10).
check_antennas -report_file $build_dir/5_2_antenna.before.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10
check_antennas -report_file $build_dir/5_2_antenna.rpt

# Fill
# Plain fill only. The kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_2_antenna.odb
