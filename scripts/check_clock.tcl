# Clock latency and skew of emip_top in one mode and corner, from the final database
# usage: CHECK_MODE=func|shift CHECK_CORNER=slow|typ|fast openroad -no_init -exit scripts/check_clock.tcl
# The clock-tree slew is judged only where the mode's SDC sets set_max_transition -clock_path.

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
    set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
    set sdc_files [list $flow_dir/constraints/$mode.sdc]
    if {[info exists ::env(CHECK_SDC)]} { lappend sdc_files $::env(CHECK_SDC) }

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
    foreach sdc $sdc_files { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    load_parasitics $corner
    set block [ord::get_db_block]

    # Latency and skew of each clock at its registers
    # The spread of the registers' clock arrivals is the skew judged here; report_clock_skew
    # reads much more on gated trees, since it adds the worst path pair's pessimism.
    set failed 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock $name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} {
            puts "$mode $corner $name: no register reached"
            continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%s %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $mode $corner $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
    report_clock_skew -digits 3

    # Clock-tree slew
    # Every pin from the clock ports through buffers, inverters, gates and the clock mux to
    # the register and macro clock pins, against the tightest clock-path limit in the SDC.
    set limit {}
    foreach sdc $sdc_files {
        set channel [open $sdc]
        foreach line [split [read $channel] "\n"] {
            if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
            foreach word [lrange $line 1 end] {
                if {[string is double -strict $word]} {
                    set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
                    break
                }
            }
        }
        close $channel
    }
    if {$limit ne ""} {
        set pins {}
        set nets {}
        foreach port {clk_core clk_reg} { lappend nets [[$block findBTerm $port] getNet] }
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
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        set over {}
        foreach pin [get_pins [lsort -unique $pins]] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $limit} { lappend over [format "%s %.3f ns" [get_full_name $pin] $slew] }
        }
        puts [format "%s %s: %d clock-tree pins, %d over the clock-path limit of %s ns" \
            $mode $corner [llength $pins] [llength $over] $limit]
        foreach line [lrange $over 0 9] { puts "  $line" }
        if {[llength $over]} { set failed 1 }
    } else {
        puts "$mode $corner: no set_max_transition -clock_path in the SDC, clock-tree slew not judged"
    }

    if {$failed} {
        puts "FAIL check_clock $mode $corner"
        exit 1
    }
    puts "PASS check_clock $mode $corner"
} message]} {
    puts "check_clock could not run: $message"
    exit 2
}
exit 0
