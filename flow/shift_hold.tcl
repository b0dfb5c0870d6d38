# Hold endpoints of scan shift on a routed database of emip_top, in a session of its own
# The ECO's session reads func.sdc, and shift.sdc cannot be read over it (run r14d). In
# shift, test_mode gives the register port's flops clk_core through the clock mux, so
# paths between them meet hold against clk_core's tree, which the functional mode never
# times (run r17: acc_wdata[3] to cfg_forget[3]/D at -0.23 ns at fast). This session
# writes each shift endpoint under the hold margin, with its slack, for the ECO's hold
# repair.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $::env(SHIFT_DB)
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(SHIFT_SPEF).$corner }
set margin $::env(SHIFT_MARGIN)
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set stream [open $::env(SHIFT_ENDS) w]
foreach end $ends { puts $stream $end }
close $stream
puts "shift hold: [llength $ends] endpoints under $margin ns"
