# Antennas and fill of emip_top after global routing
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Antennas
# Diode repair is held back while the global route overflows: after the first round
# (348 jumpers, 413 diodes) the incremental reroute of 1,486 nets ran for over 20
# minutes on one thread without ending. The violations are reported for sign-off.
set antenna_repair 0
if {$antenna_repair} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10
}
check_antennas -report_file $build_dir/5_2_antenna.rpt

# Fill
# Plain fill only. The kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_2_antenna.odb
