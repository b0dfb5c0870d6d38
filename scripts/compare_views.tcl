# Liberty model of emip_top against flat timing of its netlist at one corner
# usage: CHECK_CORNER=slow|typ|fast openroad -no_init -exit scripts/compare_views.tcl
# VIEWS_DIR names the views (build/views by default); CHECK_CASE is a sed script applied to a copy of the Liberty.

# Arcs of the model, by pin, clock, timing type and table
proc read_model {file} {
    set arcs [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set clock ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
            dict set arcs [list $pin "" capacitance ""] $capacitance
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clock ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(\w+_constraint|cell_rise|cell_fall|\w+_transition)\(} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
            dict set arcs [list $pin $clock $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
        }
    }
    close $channel
    return $arcs
}

# Table value at one load, linear between the index points
proc table_value {table load} {
    lassign $table index values
    if {[llength $index] < 2} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Worst path end among the ends launched and captured by one clock
proc worst_end {clock args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 20 -endpoint_path_count 1] {
        set capture [get_property $path_end endpoint_clock]
        set launch [get_property $path_end startpoint_clock]
        if {$capture eq "NULL" || $launch eq "NULL"} continue
        if {[get_name $capture] ne $clock || [get_name $launch] ne $clock} continue
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    return $worst
}

proc end_arrival {path_end} {
    return [get_property [lindex [get_property $path_end points] end] arrival]
}

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
    set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root_dir/build/views"}]
    set lib_file $views_dir/$design.$corner.lib
    set netlist $views_dir/$design.v
    set spef $views_dir/$design.$corner.spef
    set sdc $views_dir/work/func_no_drivers.sdc
    foreach file [list $lib_file $netlist $spef $sdc] {
        if {![file exists $file]} { error "no $file" }
    }
    if {[info exists ::env(CHECK_CASE)]} {
        set edited $views_dir/work/compare_case.$corner.lib
        exec sed -f $::env(CHECK_CASE) $lib_file > $edited
        set lib_file $edited
    }
    set arcs [read_model $lib_file]
    if {![dict size $arcs]} { error "no timing arcs in $lib_file" }

    # Flat netlist at the corner
    set suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
    set suffix(typ) {typ_1p20V_25C typ_1p20V_25C}
    set suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
    lassign $suffix($corner) cell_suffix sram_suffix
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $sram_masters { read_liberty $sram_dir/lib/${master}_$sram_suffix.lib }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_verilog $netlist
    link_design $design
    read_spef $spef

    # Constraints without the port delays
    # The model ignores the port budgets, and a delay with a reference pin can't be unset, so
    # the flat design is timed from the SDC less its port delays.
    set flat_sdc $views_dir/work/compare.$corner.sdc
    set channel [open $flat_sdc w]
    foreach line [split [exec cat $sdc] "\n"] {
        if {![regexp {^\s*set_(input|output)_delay\s} $line]} { puts $channel $line }
    }
    close $channel
    set ::clock_tree_built 1
    read_sdc $flat_sdc
    set_propagated_clock [all_clocks]
    if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} [exec cat $sdc] -> load]} { error "no output load in $sdc" }

    # Clock insertion at the registers
    # all_registers ignores case analysis, so a register counts for a clock only where that
    # clock arrives at its clock pin.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals(flops) {}
        set arrivals(macros) {}
        foreach pin [all_registers -clock $name -clock_pins] {
            if {$name ni [lmap arriving [get_property $pin clocks] { get_name $arriving }]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "flops"}]
            lappend arrivals($kind) $arrival
        }
        if {![llength $arrivals(flops)]} { error "no register reached by $name" }
        foreach kind {flops macros} {
            if {![llength $arrivals($kind)]} continue
            set mean [expr {[tcl::mathop::+ {*}$arrivals($kind)] / [llength $arrivals($kind)]}]
            puts [format "insertion %s %s %s: %d, min %.3f, mean %.3f, max %.3f ns" $corner $name $kind \
                [llength $arrivals($kind)] [tcl::mathfunc::min {*}$arrivals($kind)] $mean \
                [tcl::mathfunc::max {*}$arrivals($kind)]]
        }
        foreach type {min_clock_tree_path max_clock_tree_path} {
            foreach table {cell_rise cell_fall} {
                if {[dict exists $arcs [list $name "" $type $table]]} {
                    puts [format "  model %s %s %.3f ns" $type $table [table_value [dict get $arcs [list $name "" $type $table]] 0]]
                }
            }
        }
    }

    # Zero port delays on the model's clocks
    # The model's arcs count from its clock pins with the data at zero, and leave the clock
    # uncertainty to the parent. The flat design is timed the same way here: each port gets
    # a zero delay on every clock of its arcs, and the uncertainty is set to zero.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set port_clocks [dict create]
    dict for {key table} $arcs {
        lassign $key pin clock
        if {$clock ne ""} { dict lappend port_clocks $pin $clock }
    }
    dict for {pin clocks} $port_clocks {
        set port [get_ports $pin]
        foreach clock [lsort -unique $clocks] {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock -add_delay $port
            } else {
                set_output_delay 0 -clock $clock -add_delay $port
            }
        }
    }

    # Resets
    # Paths from the reset ports are bounded by set_max_delay, which no Liberty arc carries,
    # so their arcs are listed but not compared.
    set bounded {}
    foreach {-> names} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports \{([^\}]*)\}\]} [exec cat $sdc]] {
        lappend bounded {*}$names
    }

    # Each arc against the flat path, with the SDC's derates and without them
    # write_timing_model leaves the derates out of every arc, so the arcs are judged in the
    # second pass. The first gives what a parent that reads the model misses by that.
    set unmatched {}
    set report [open $views_dir/work/compare.$corner.rpt w]
    foreach pass {derated plain} {
        if {$pass eq "plain"} { unset_timing_derate }
        puts $report [expr {$pass eq "plain" ? "without derates" : "with the SDC's derates"}]
        puts $report [format "%-16s %-9s %-12s %-15s %9s %9s %8s" port clock type table model flat difference]
        foreach key [dict keys $arcs] {
            lassign $key pin clock type table_name
            if {$clock eq "" || $table_name ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
            set edge [expr {$table_name in {rise_constraint cell_rise} ? "rise" : "fall"}]
            set model [table_value [dict get $arcs $key] $load]
            if {$type eq "rising_edge"} {
                if {![dict exists $arcs [list $pin "" capacitance ""]]} { error "no capacitance for output $pin in the model" }
                set model [table_value [dict get $arcs $key] [expr {$load + [dict get $arcs [list $pin "" capacitance ""]]}]]
            }
            set period [get_property [get_clocks $clock] period]
            if {$pin in $bounded} {
                puts $report [format "%-16s %-9s %-12s %-15s %9.3f %9s" $pin $clock $type $table_name $model bounded]
                continue
            }
            switch -glob $type {
                setup_* {
                    set path_end [worst_end $clock -${edge}_from [get_ports $pin] -path_delay max]
                    set flat [expr {$path_end eq "" ? "" : $period - [get_property $path_end slack]}]
                    set group setup
                }
                hold_* {
                    set path_end [worst_end $clock -${edge}_from [get_ports $pin] -path_delay min]
                    set flat [expr {$path_end eq "" ? "" : -[get_property $path_end slack]}]
                    set group hold
                }
                rising_edge {
                    set path_end [worst_end $clock -${edge}_to [get_ports $pin] -path_delay max]
                    set flat [expr {$path_end eq "" ? "" : [end_arrival $path_end]}]
                    set group clock_to_output
                    set early [worst_end $clock -${edge}_to [get_ports $pin] -path_delay min]
                    if {$early ne ""} {
                        set spread [expr {$model - [end_arrival $early]}]
                        if {![info exists worst($pass,early)] || $spread > [lindex $worst($pass,early) 0]} {
                            set worst($pass,early) [list $spread $pin $clock $table_name]
                        }
                    }
                }
                default { continue }
            }
            if {$flat eq ""} {
                if {$pass eq "plain"} { lappend unmatched "$pin $clock $type $table_name" }
                puts $report [format "%-16s %-9s %-12s %-15s %9.3f %9s" $pin $clock $type $table_name $model none]
                continue
            }
            set difference [expr {$model - $flat}]
            puts $report [format "%-16s %-9s %-12s %-15s %9.3f %9.3f %8.3f" $pin $clock $type $table_name $model $flat $difference]
            if {![info exists worst($pass,$group)] || abs($difference) > abs([lindex $worst($pass,$group) 0])} {
                set worst($pass,$group) [list $difference $pin $clock $table_name]
            }
            incr count($pass,$group)
        }
    }
    close $report

    # Agreement
    # A parent reads an output table at its load plus the pin's own capacitance, which is the
    # block's wire to the pin, so the model is read the same way here.
    set tolerance(setup) 0.010
    set tolerance(hold) 0.010
    set tolerance(clock_to_output) 0.050
    array set label {derated "with derates" plain "without derates"}
    set failed 0
    foreach pass {derated plain} {
        foreach group {setup hold clock_to_output} {
            if {![info exists worst($pass,$group)]} {
                puts "$corner $pass $group: no arc compared"
                set failed 1
                continue
            }
            lassign $worst($pass,$group) difference pin clock table_name
            puts [format "%s %s %s: %d arcs, largest difference %.3f ns at %s (%s, %s)" \
                $corner $group $label($pass) $count($pass,$group) $difference $pin $clock $table_name]
            if {$pass eq "plain" && abs($difference) > $tolerance($group)} { set failed 1 }
        }
        if {[info exists worst($pass,early)]} {
            lassign $worst($pass,early) spread pin clock table_name
            puts [format "%s early clock-to-output %s: the model is up to %.3f ns later than the flat minimum, at %s (%s, %s)" \
                $corner $label($pass) $spread $pin $clock $table_name]
        }
    }
    puts "$corner: [llength $bounded] reset ports bounded by set_max_delay, not compared"
    foreach arc [lrange $unmatched 0 9] { puts "  no flat path for $arc" }
    if {[llength $unmatched]} { set failed 1 }

    if {$failed} {
        puts "FAIL compare_views $corner, beyond the tolerance or without a flat path"
        exit 1
    }
    puts "PASS compare_views $corner, within $tolerance(setup) ns on constraints and $tolerance(clock_to_output) ns on clock-to-output"
} message]} {
    puts "compare_views could not run: $message"
    exit 2
}
exit 0
