# Parasitics of a routed database of emip_top, in a session of its own
# extract_parasitics drops the router's patches from the database it runs on, and a
# database written after it breaks the minimum-area rules. Stages that write a database
# call this script instead.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
