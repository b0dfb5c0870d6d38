# Parasitics for the own timing checks: sign-off's SPEF of the corner when a run left
# one, otherwise an OpenRCX extraction of the database with the platform's rules at the
# corner's capacitance scale (flow/layer_rc.tcl: 1.12 at slow and 0.88 at fast, as
# sign-off's SPEF of each corner has it), where the fallback had read every corner at
# the nominal one (review row DR-23)

proc load_parasitics {corner} {
    global root_dir platform_dir flow_dir
    if {[info exists ::env(CHECK_SPEF)]} {
        set spef $::env(CHECK_SPEF)
    } else {
        set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$root_dir/build/signoff/emip"}]
        set spef [lindex [lsort [glob -nocomplain $out/parasitics/${corner}_*.spef]] 0]
    }
    if {$spef ne ""} {
        if {![file exists $spef]} { error "no parasitics $spef" }
        puts "parasitics: $spef"
        read_spef $spef
        return $spef
    }
    source $flow_dir/layer_rc.tcl
    if {![dict exists $layer_rc_corner_scale $corner]} { error "no capacitance scale for corner $corner" }
    set scale [dict get $layer_rc_corner_scale $corner]
    set spef /tmp/check_[pid]_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {![file exists $spef] || ![file size $spef]} { error "extraction wrote no parasitics; is the database routed?" }
    exec sed -i -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} { error "no capacitance unit to scale in the extracted SPEF" }
    read_spef $spef
    file delete $spef
    puts "parasitics: extracted with $platform_dir/rcx_patterns.rules, capacitance scaled by $scale"
    return extracted
}
