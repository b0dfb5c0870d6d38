# Global and detailed placement of emip_top
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/2_pdn.odb

# Constraints
# A constraint that matches nothing, an unclocked register or an unconstrained endpoint
# stops the flow here.
utl::teeStringBegin
read_sdc $flow_dir/constraints/func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {not found} $sdc_messages]} { error "func.sdc names objects that are not in the design" }
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "check_setup found untimed logic"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Routing layers
# The global-route layer adjustments stay out of placement, where the routability mode
# would read them as congestion and inflate the cells.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Global placement
global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Tie cells
# Each constant load gets its own tie cell beside it, which keeps the fanout limit.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}
estimate_parasitics -placement

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/3_place.odb
