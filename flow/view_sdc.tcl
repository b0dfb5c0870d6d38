# SDC view of emip_top in one mode, at the slow corner
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set mode $::env(VIEW_MODE)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root_dir/build/views"}]

read_liberty $cell_lib(slow)
foreach lib $sram_libs(slow) { read_liberty $lib }
read_db $build_dir/6_final.odb
read_spef $views_dir/$design.slow.spef

# Constraints as signed off
# write_sdc resolves the mean clock arrivals into reference pins of the slow corner, so the
# view reads without the sign-off's own Tcl.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/$design.$mode.sdc
