# Setup repair of the placed emip_top at the slow corner
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/3_place.odb
read_sdc $flow_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc report_summary {title} {
    puts "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_design_area
}
report_summary "before repair"

# Setup repair
# Hold waits for the clock tree, so only setup is repaired here. Only the worst tenth of
# the failing endpoints is worked on, because a repair over all of them stalls for half an
# hour on paths that only the RTL can shorten.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_summary "after repair"

# Reports
set paths $build_dir/3_repair.paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $build_dir/3_repair.electrical.rpt

write_db $build_dir/3_repair.odb
