# Shared flow settings, sourced by every stage in Yosys and OpenROAD

set design emip_top
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
if {![info exists build_dir]} {
    set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/emip"}]
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views
# Standard cells come from the ORFS platform, because sign-off reads the same LEF and Liberty.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
set matrix_master RM_IHPSG13_1P_256x48_c2_bm_bist
set vector_master RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_masters [list $history_master $matrix_master $vector_master]
set sram_lefs {}
set sram_libs(slow) {}
set sram_libs(fast) {}
foreach master $sram_masters {
    lappend sram_lefs $sram_dir/lef/$master.lef
    lappend sram_libs(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend sram_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Synthesis
set clock_period_ps 7300
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# Scan flops, latches and the platform's excluded cells stay out of mapping, so that
# every flop is a plain sg13g2_dfrbp with a scan twin.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Floorplan
set utilization 0.53
set aspect 1.5
set site CoreSite
set macro_halo 20
set macro_channel(history) 100
set macro_channel(matrix) 80
set macro_channel(vector) 100
set mouth_depth 30
set output_strip 100

# Macro instances, found by master and name pattern
set macro_pattern(H0) {*hist*0*}
set macro_pattern(H1) {*hist*1*}
set macro_pattern(H2) {*hist*2*}
set macro_pattern(H3) {*hist*3*}
foreach bank {0 1 2 3} {
    set macro_pattern(A$bank) "*mat_a*$bank*"
    set macro_pattern(B$bank) "*mat_b*$bank*"
}
set macro_pattern(V0) {*vec*0*}
set macro_pattern(V1) {*vec*1*}
set macro_pattern(W0) {*wgt*0*}
set macro_pattern(W1) {*wgt*1*}

# Tracks and routing layers
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Global routing
# Over the SRAMs only Metal5 is free, and only across them, so every vertical wire must
# find a way round. With 0.65 and 0.5 on Metal2 and Metal3 the router found none and put
# 35,000 overflows over the macros; 0.4 and 0.3 left a third of that.
set global_route_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Power grid
set supply_pin_layer TopMetal2

# Placement and repair
set place_density 0.60
set setup_margin 0.0
set repair_tns_percent 10

# Views for OpenROAD, at both corners
proc read_views {} {
    global tech_lef cell_lef sram_lefs cell_lib sram_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib $sram_libs($corner) { read_liberty -corner $corner $lib }
    }
}

# Scan
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_enable_pin SCE
set scan_data_pin SCD
set scan_chains 8
set scan_balance 10
set scan_flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}

# Spare cells
# Clusters stand on a 100 um grid and reach 75 um, which keeps every row point within
# 80 um of one after legalization.
set spare_pitch 100
set spare_reach 75
set spare_sample 4
set spare_footprint 10
set spare_row_width 20
set spare_flop_master sg13g2_sdfrbpq_1
set spare_cluster_cells {sg13g2_or4_1 1 sg13g2_nor4_1 1 sg13g2_a22oi_1 1 sg13g2_a21o_1 1 sg13g2_inv_1 2 sg13g2_sdfrbpq_1 1}
set spare_hook_cells {sg13g2_or4_1 3}
set status_register {u_regmap.overrun_q*}

# Clock tree
# The kit's fanout limit of 8 binds the tree, so leaves take at most eight sinks.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05
set sram_clock_advance 1.0
set sram_tap_buffer sg13g2_buf_8
set sram_tap_buffer_delay 0.15
set sram_tap_window 0.4

# Routing
set global_route_iterations 30
set detail_route_iterations 30
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds [lmap master $sram_masters {file join $sram_dir gds $master.gds}]
set klayout_tech $platform_dir/sg13g2.lyt
set klayout_map $platform_dir/sg13g2.map
set sram_empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
