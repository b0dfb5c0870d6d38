# Clock tree of emip_top against its budgets in one mode and corner, on the final database
# usage: CHECK_MODE=func|shift CHECK_CORNER=slow|typ|fast openroad -no_init -exit scripts/check_clock.tcl

if {[catch {
    set script_dir [file dirname [file normalize [info script]]]
    source [file join $script_dir .. flow settings.tcl]
    source [file join $script_dir parasitics.tcl]
    source [file join $script_dir clock_budgets.tcl]
    if {[info exists ::env(CHECK_BUDGETS)]} { source $::env(CHECK_BUDGETS) }
    set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
    set sdc $flow_dir/constraints/$mode.sdc
    if {![dict exists $clock_insertion_budget $corner] || ![dict exists $clock_skew_budget $corner] || ![dict exists $clock_slew_budget $corner]} {
        error "no clock budgets for corner $corner"
    }
    set insertion_budget [dict get $clock_insertion_budget $corner]
    set skew_budget [dict get $clock_skew_budget $corner]

    # Views of the corner
    set suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
    set suffix(typ) {typ_1p20V_25C typ_1p20V_25C}
    set suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
    lassign $suffix($corner) cell_suffix sram_suffix
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $sram_masters { read_liberty $sram_dir/lib/${master}_$sram_suffix.lib }
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    load_parasitics $corner
    set block [ord::get_db_block]
    set missed {}

    # Insertion and skew
    # Late arrival at every register's clock pin, which in shift mode takes in the clk_reg
    # flops behind the clock mux. In functional mode all_registers -clock clk_core returns
    # those flops too, past the mux's case analysis, so a pin is kept only if the clock
    # reaches it. The SRAM clock pins are early on purpose and are only reported. Skew is
    # the spread of the arrivals, since report_clock_skew adds the worst path pair's
    # pessimism and reads much more on gated trees.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        set taps {}
        set unreached 0
        foreach pin [all_registers -clock $name -clock_pins] {
            if {$name ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || [string match *INF $arrival]} {
                incr unreached
                continue
            }
            if {[get_property [get_cells -of_objects $pin] is_memory]} {
                lappend taps $arrival
            } else {
                lappend arrivals [list $arrival [get_full_name $pin]]
            }
        }
        if {![llength $arrivals]} { error "no register of $name has a clock arrival" }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] low earliest
        lassign [lindex $arrivals end] high latest
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
        set skew [expr {$high - $low}]
        puts [format "%s %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns" \
            $mode $corner $name [llength $arrivals] $low $high $mean]
        puts [format "  insertion %.3f ns against %.3f ns, at %s" $high $insertion_budget $latest]
        puts [format "  skew %.3f ns against %.3f ns, from %s" $skew $skew_budget $earliest]
        if {[llength $taps]} {
            puts [format "  %d SRAM clock pins at %.3f to %.3f ns" [llength $taps] \
                [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps]]
        }
        if {$unreached} {
            puts "  $unreached register clock pins without an arrival"
            lappend missed "$name unreached"
        }
        if {$high > $insertion_budget} { lappend missed "$name insertion" }
        if {$skew > $skew_budget} { lappend missed "$name skew" }
    }

    # Clock-tree slew
    # Every pin from the mode's clock ports through buffers, inverters, gates and the clock
    # mux to the register and macro clock pins. A tighter clock-path limit in the SDC wins.
    set limit [dict get $clock_slew_budget $corner]
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
        foreach word [lrange $line 1 end] {
            if {[string is double -strict $word]} {
                set limit [expr {min($limit, $word)}]
                break
            }
        }
    }
    close $channel
    set nets {}
    set seen {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term eq "NULL"} { error "clock [get_name $clock] has no port [get_full_name $source]" }
            lappend nets [$term getNet]
            dict set seen [$term getNet] 1
        }
    }
    set pins {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            lappend pins "[$inst getName]/$pin"
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
                || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK") \
                || ([string match sg13g2_mux2_* $master] && $pin in {A0 A1})} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
                        dict set seen [$output getNet] 1
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    # get_pins takes a name as a pattern and misses the escaped bus bits, so each pin is
    # looked up by its exact name.
    set over {}
    set worst 0.0
    foreach name [lsort -unique $pins] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "clock-tree pin $name not in the timer" }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
    }
    puts [format "%s %s: %d clock-tree pins, slew up to %.3f ns, %d over %.3f ns" \
        $mode $corner [llength $pins] $worst [llength $over] $limit]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "  %.3f ns %s" {*}$entry]
    }
    if {[llength $over]} { lappend missed slew }

    if {[llength $missed]} {
        puts "FAIL check_clock $mode $corner: [join $missed {, }]"
        exit 1
    }
    puts "PASS check_clock $mode $corner"
} message]} {
    puts "check_clock could not run: $message"
    exit 2
}
exit 0
