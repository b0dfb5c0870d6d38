# Setup slack of the revision B hook paths of emip_top at the slow corner

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
    set required 1.3

    # One corner, as at sign-off
    # CHECK_DB names another database, CHECK_SPEF the parasitics, and CHECK_CASE a script
    # that spoils the timing first.
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
    read_liberty $cell_lib(slow)
    foreach lib $sram_libs(slow) { read_liberty $lib }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $flow_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
    load_parasitics slow
    if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

    # Kept nets of every lane, through to the write-back register
    set nets [get_nets -quiet {u_engine.u_lane*.rb_jam_re* u_engine.u_lane*.rb_jam_im*}]
    if {[llength $nets] < 18} { error "only [llength $nets] kept rb_jam nets found" }
    set paths [find_timing_paths -through $nets -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path through the kept nets" }

    set worst [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    report_checks -through $nets -path_delay max -digits 3
    puts [format "hook paths %d, worst setup slack %.3f ns at %s" [llength $paths] $worst $endpoint]
    if {$worst < $required} {
        puts [format "FAIL hook slack %.3f ns, below %.1f ns" $worst $required]
        exit 1
    }
    puts [format "PASS hook slack %.3f ns, at least %.1f ns" $worst $required]
} message]} {
    puts "check_hook_slack could not run: $message"
    exit 2
}
exit 0
