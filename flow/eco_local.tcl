# Local repair on the routed database, sourced by the ECO (ECO_REPAIR=2)
# Every change here keeps the old nets on their course: cells are sized in place, and
# hold delay goes in beside the capturing pin, so that each new net is a few microns
# long. The ECO then routes again only the nets whose pins changed or moved.

# Pins named in a check report's violator lines ("pin limit value slack (VIOLATED)")
# The report is written to a file, since report commands print and return nothing.
proc violating_pins {check} {
    set file $::build_dir/$::eco_stage.violators.rpt
    report_check_types $check -violators -format end -max_count 100000 -digits 4 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)" $line]} continue
        if {[llength $line] != 5} { error "eco_local: unparsed line in the $check report: $line" }
        lappend pins [lindex $line 0]
    }
    set count [expr {$check eq "-max_capacitance" ? [sta::max_capacitance_violation_count] : [sta::max_slew_violation_count]}]
    if {$count > 0 && ![llength $pins]} { error "eco_local: $count violations counted and none read from the $check report" }
    return [lsort -unique $pins]
}

# The cell of the next drive strength up: the kit names each drive of a function
# FUNCTION_DRIVE (sg13g2_nand2_1 and sg13g2_nand2_2), or "" at the top
proc next_drive {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> function drive]} { return "" }
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells -quiet */${function}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $function]_(\[0-9\]+)\$" $name -> other]} continue
        set barred 0
        foreach pattern $::dont_use { if {[string match $pattern $name]} { set barred 1 } }
        if {$barred} continue
        if {$other > $drive && $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# A point just outside a macro beside one of its pins, since the macro's own centre can
# lie hundreds of microns from the pin
proc beside_macro_pin {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set offset [expr {$y < ([$macro yMin] + [$macro yMax]) / 2.0 / $dbu ? -2.0 : 2.0}]
    return [list $x [expr {$y + $offset}]]
}

# Electrical limits
# Each driver of a net over its capacitance limit, or of a pin over its slew limit, takes
# the next drive strength of its function, for up to three rounds. A driver with no
# stronger equivalent, or a macro output, gets a buf_8 beside its pin that drives the
# whole net, so that the old net keeps its loads and its course and the new one is a few
# microns long.
set electrical_buffer sg13g2_buf_8
proc electrical_drivers {} {
    set drivers {}
    foreach name [concat [violating_pins -max_capacitance] [violating_pins -max_slew]] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts "ECO: electrical miss at $name, no such pin, left"
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver ""
            foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            puts "ECO: electrical miss at $name, driven by a port, left"
            continue
        }
        lappend drivers [get_full_name $driver]
    }
    return [lsort -unique $drivers]
}
proc repair_electrical_locally {} {
    global electrical_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sized 0
    set buffered {}
    for {set round 1} {$round <= 4} {incr round} {
        set changed 0
        set added 0
        foreach driver_name [electrical_drivers] {
            set driver [get_pins $driver_name]
            set sta_inst [get_cells -of_objects $driver]
            set inst [sta::sta_to_db_inst $sta_inst]
            set master [[$inst getMaster] getName]
            set bigger [expr {[[$inst getMaster] isBlock] ? "" : [next_drive $master]}]
            if {$bigger ne ""} {
                replace_cell $sta_inst $bigger
                incr changed
                continue
            }
            if {[lsearch -exact $buffered $driver_name] >= 0} {
                puts "ECO: electrical miss behind $driver_name ($master) left after its buffer"
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[[$inst getMaster] isBlock]} {
                lassign [beside_macro_pin [sta::sta_to_db_pin $driver]] x y
            }
            insert_buffer -buffer_cell $electrical_buffer -net [get_full_name [get_nets -of_objects $driver]] \
                -location [list $x $y] -buffer_name eco_elbuf -net_name eco_elnet
            lappend buffered $driver_name
            incr added
        }
        puts "ECO: electrical round $round, [sta::max_capacitance_violation_count] capacitance and [sta::max_slew_violation_count] slew violations before it, $changed sized up, $added buffered"
        incr sized $changed
        if {$changed == 0 && $added == 0} break
    }
    puts "ECO: $sized drivers sized up and [llength $buffered] buffered for the electrical limits, [sta::max_capacitance_violation_count] capacitance and [sta::max_slew_violation_count] slew violations left"
}

# Hold
# Each endpoint that misses hold gets delay cells in front of the capturing pin, on a net
# of its own: the largest of dlygate4sd3_1 (about 0.29 ns at fast and 0.66 ns at slow),
# dlygate4sd1_1 (0.12 and 0.28 ns) and buf_1 (0.08 and 0.18 ns) that the miss calls for
# and the pin's setup slack allows, at hold_setup_ratio times the fast-corner delay,
# since the cells are about 2.3 times slower at slow. Up to six rounds, each timed again
# with the new cells, whose nets of a few microns carry no wire parasitics.
set hold_delay_cells {sg13g2_dlygate4sd3_1 0.29 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_1 0.08}
set hold_setup_ratio 2.6
proc repair_hold_at_loads {margin {extra_ends {}}} {
    global hold_delay_cells hold_setup_ratio
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set skipped {}
    for {set round 1} {$round <= 6} {incr round} {
        # Endpoints and slacks are read out before any other query, since a property read
        # of a pin invalidates the path ends.
        set ends {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        # Shift-mode endpoints (shift_hold.tcl) join the first round.
        if {$round == 1} {
            foreach end $extra_ends {
                lassign $end name slack
                set index [lsearch -exact -index 0 $ends $name]
                if {$index < 0} {
                    lappend ends $end
                } elseif {$slack < [lindex $ends $index 1]} {
                    lset ends $index $end
                }
            }
        }
        set added 0
        foreach end $ends {
            lassign $end name slack
            if {[lsearch -exact $skipped $name] >= 0} continue
            # An output port takes its cells beside the port buffer that drives it.
            set pin [get_pins -quiet $name]
            set place_pin $pin
            if {[llength $pin] != 1} {
                set pin [get_ports -quiet $name]
                set place_pin ""
                foreach candidate [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
                    set place_pin $candidate
                }
                if {[llength $pin] != 1 || $place_pin eq ""} {
                    lappend skipped $name
                    puts "ECO: hold miss at $name ($slack ns) left, neither a pin nor a driven output port"
                    continue
                }
            }
            set need [expr {$margin - $slack}]
            set setup [get_property $pin slack_max]
            if {$setup eq "INF" || $setup eq ""} { set setup 1e30 }
            # The largest cell within one and a half times the need that the setup slack
            # allows, else the smallest that it allows (run r17's first try took the
            # largest within the need, and 1,660 cells in six rounds)
            # A macro pin takes buf_1 only: a delay cell's slow edge broke the banks'
            # input slew limit of 0.595 ns at slow (run r17: u_hist2 A_DIN[0] at 1.02 ns).
            set on_macro 0
            if {$place_pin eq $pin} {
                set on_macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
            }
            set cell ""
            foreach {candidate delay} $hold_delay_cells {
                if {$on_macro && $candidate ne "sg13g2_buf_1"} continue
                if {$setup < $hold_setup_ratio * $delay} continue
                set cell $candidate
                if {$delay <= 1.5 * $need} break
            }
            if {$cell eq ""} {
                lappend skipped $name
                puts "ECO: hold miss at $name ($slack ns) left, setup slack $setup ns"
                continue
            }
            # A bank pin's cell goes beside the pin (run r20: cells at the bank's centre,
            # legalized far from the pin, drove 23 A_DIN pins at up to 1.0 ns at slow).
            if {$on_macro} {
                lassign [beside_macro_pin [sta::sta_to_db_pin $pin]] x y
            } else {
                set box [[sta::sta_to_db_inst [get_cells -of_objects $place_pin]] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list $x $y] -buffer_name eco_hold -net_name eco_holdnet
            incr added
        }
        puts "ECO: hold round $round, [llength $ends] endpoints under the margin, $added delay cells"
        incr inserted $added
        if {$added == 0} break
    }
    puts "ECO: $inserted hold delay cells, [llength $skipped] endpoints left"
}

# Slow stages on setup paths
# Sizing cannot help a cell with no stronger drive of its function, such as an o21ai_1
# that drives 96 fF in 1.19 ns on r16c's worst path. Each output pin with negative setup
# slack whose edge at slow is slower than slew_limit, and whose cell has no stronger
# drive, gets a buf_8 beside it that drives its whole net, as the electrical repair does.
proc buffer_slow_stages {slew_limit} {
    global electrical_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] != 1} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack >= 0} continue
            if {[get_property $pin slew_max] <= $slew_limit} continue
            if {[next_drive [$master getName]] ne ""} continue
            lappend candidates [list $pin $inst $slack]
        }
    }
    foreach candidate $candidates {
        lassign $candidate pin inst slack
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $electrical_buffer -net [get_full_name [get_nets -of_objects $pin]] \
            -location [list $x $y] -buffer_name eco_stagebuf -net_name eco_stagenet
    }
    puts "ECO: [llength $candidates] slow stages on setup paths buffered beside their drivers"
}

# Shift-mode hold endpoints of a database with its extraction (SPEF.slow and SPEF.fast)
proc shift_hold_ends {database spef margin} {
    global flow_dir build_dir threads
    set ::env(SHIFT_DB) $database
    set ::env(SHIFT_SPEF) $spef
    set ::env(SHIFT_MARGIN) $margin
    set ::env(SHIFT_ENDS) $build_dir/$::eco_stage.shift_hold.txt
    exec openroad -no_init -exit -threads $threads $flow_dir/shift_hold.tcl >@ stdout 2>@ stderr
    set stream [open $::env(SHIFT_ENDS)]
    set ends {}
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { error "eco_local: unparsed line in the shift hold list: $line" }
        lappend ends $line
    }
    close $stream
    return $ends
}

# Late capture domains
# The error unit's result registers capture words that the finish strobe selects late in
# the cycle, while their own outputs have 4 to 6 ns to spare (run r19: 93 of 126 setup
# misses start at err_finish, and the result gates' branches arrive 0.3 ns before the
# mean). A clock gate whose branch misses setup only as a capture takes buffers in front
# of its clock pin, which delay the whole branch. Branches with a macro or a port
# register are left, since those have budgets of their own.
set domain_buffer sg13g2_buf_8
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc gate_of_register {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    set net [$clock getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} { return $cell }
        if {![string match sg13g2_buf_* $master]} { return "" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
proc branch_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set next [[$cell findITerm X] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            } else {
                lappend sinks $cell
            }
        }
    }
    return $sinks
}
proc port_register {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
            foreach far [$cell getITerms] {
                if {[$far getSigType] eq "SIGNAL" && [$far getNet] ne "NULL" && [llength [[$far getNet] getBTerms]]} { return 1 }
            }
        }
    }
    return 0
}
# The latest a register's clock may come, in slow-corner delay, before a hold miss at one
# of its inputs could no longer take a delay cell. A clock stage is about half as slow at
# fast as at slow, and a hold cell needs hold_setup_ratio times its fast delay of setup
# slack (run r20: u_regport.core_rdata_q[29] delayed for setup, then -0.12 ns of hold
# with 0.03 ns of setup slack left).
set clock_stage_speed 0.5
proc capture_delay_limit {inst margin} {
    global clock_stage_speed hold_setup_ratio
    set limit 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {[llength $pin] != 1} continue
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold eq ""} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup eq ""} { set setup 1e30 }
        set setup [expr {max($setup, $margin)}]
        set bound [expr {($hold - $margin) / $clock_stage_speed}]
        if {$setup - $margin >= $hold_setup_ratio * 0.08} {
            set bound [expr {max($bound, ($hold - $margin + ($setup - $margin) / $hold_setup_ratio) / $clock_stage_speed)}]
        }
        set limit [expr {min($limit, $bound)}]
    }
    return $limit
}

proc delay_gated_domains {margin max_stages} {
    global domain_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set worst {}
    foreach end $ends {
        lassign $end name slack
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set gate [gate_of_register [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
        if {$gate eq ""} continue
        if {![dict exists $worst $gate] || $slack < [dict get $worst $gate]} { dict set worst $gate $slack }
    }
    set delayed 0
    dict for {gate slack} $worst {
        set gate_name [$gate getName]
        set launch 1e30
        set hold_limit 1e30
        set skip ""
        foreach sink [branch_sinks $gate] {
            if {[[$sink getMaster] isBlock]} { set skip "a macro"; break }
            if {[port_register $sink]} { set skip "port register [$sink getName]"; break }
            set hold_limit [expr {min($hold_limit, [capture_delay_limit $sink $margin])}]
            foreach iterm [$sink getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin [get_pins -quiet [$iterm getName]]
                if {[llength $pin] != 1} continue
                set out [get_property $pin slack_max]
                if {$out ne "INF" && $out < $launch} { set launch $out }
            }
        }
        if {$skip ne ""} {
            puts "ECO: branch of $gate_name ($slack ns) left, it holds $skip"
            continue
        }
        set allowed [expr {min($launch - $margin, $hold_limit)}]
        set delay [expr {min($margin - $slack, $allowed)}]
        if {$delay < 0.05} {
            puts [format "ECO: branch of %s (%.3f ns) left, its registers launch at %.3f ns and allow %.3f ns for hold" \
                      $gate_name $slack $launch $hold_limit]
            continue
        }
        set clock_pin [get_pins [[$gate findITerm CLK] getName]]
        set start [get_property $clock_pin arrival_max_rise]
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set stages 0
        set added 0.0
        while {$stages < $max_stages} {
            set step [expr {$stages ? $added / $stages : 0.1}]
            if {$added + 0.5 * $step >= $delay || $added + $step > $allowed} break
            insert_buffer -buffer_cell $domain_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] \
                -load_pins [list $clock_pin] -location [list $x $y] \
                -buffer_name eco_gatedelay -net_name eco_gatedelaynet
            incr stages
            set added [expr {[get_property $clock_pin arrival_max_rise] - $start}]
        }
        puts [format "ECO: branch of %s (%.3f ns, launching at %.3f ns, hold allowing %.3f ns) delayed by %.3f ns in %d stages" \
                  $gate_name $slack $launch $hold_limit $added $stages]
        if {$stages} { incr delayed }
    }
    sta::arrivals_invalid
    puts "ECO: $delayed gated branches delayed"
}

# Late capture registers
# Where a branch cannot wait as a whole, the capturing registers that miss setup and
# whose own outputs have time to spare take buffers in front of their clock pins,
# shared by the pins of one clock net within radius.
proc delay_capture_registers {margin max_stages radius} {
    global domain_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set by_net {}
    foreach end $ends {
        lassign $end name slack
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [port_register $inst]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set launch 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set out [get_property [get_pins [$iterm getName]] slack_max]
            if {$out ne "INF" && $out < $launch} { set launch $out }
        }
        set limit [expr {min($launch - $margin, [capture_delay_limit $inst $margin])}]
        set delay [expr {min($margin - $slack, $limit)}]
        if {$delay < 0.05} continue
        set box [$inst getBBox]
        dict lappend by_net [[$clock getNet] getName] [list [get_pins [$clock getName]] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            $delay $limit]
    }
    set groups 0
    set moved 0
    dict for {net_name sinks} $by_net {
        set left [lsort -real -decreasing -index 3 $sinks]
        while {[llength $left]} {
            lassign [lindex $left 0] pin0 x0 y0
            set group {}
            set rest {}
            foreach sink $left {
                lassign $sink pin x y
                if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= $radius} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set left $rest
            set need 0.0
            set allowed 1e30
            set sx 0.0
            set sy 0.0
            set pins {}
            foreach sink $group {
                lassign $sink pin x y delay limit
                set need [expr {max($need, $delay)}]
                set allowed [expr {min($allowed, $limit)}]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins $pin
            }
            set need [expr {min($need, $allowed)}]
            set location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            set start [get_property $pin0 arrival_max_rise]
            set net $net_name
            set stages 0
            set added 0.0
            while {$stages < $max_stages} {
                set step [expr {$stages ? $added / $stages : 0.1}]
                if {$added + 0.5 * $step >= $need || $added + $step > $allowed} break
                insert_buffer -buffer_cell $domain_buffer -net $net -load_pins $pins -location $location \
                    -buffer_name eco_clkdelay -net_name eco_clkdelaynet
                set net [get_full_name [get_nets -of_objects $pin0]]
                incr stages
                set added [expr {[get_property $pin0 arrival_max_rise] - $start}]
            }
            if {$stages} {
                incr groups
                incr moved [llength $pins]
            }
        }
    }
    sta::arrivals_invalid
    puts "ECO: $moved capturing registers in $groups groups behind clock delay buffers"
}

# Clock nets over the kit's fanout limit
# The repair on global routing hung buffers beside slow clock pins on their level nets,
# and three of them then drove 9 to 11 tree buffers against the Liberty limit of 8 (run
# r17: clkbuf_1_0_0 of u_error.result[0]'s gate drives 11). Moving loads behind a new
# buffer would make them a stage later, so the driver is cloned instead: the copy stands
# beside it on the same input net and takes the half of the loads on the far side.
proc repair_clock_fanout {max_fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cloned 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] <= $max_fanout} continue
        set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            puts "ECO: clock net [$net getName] drives [llength $loads] loads and has no buffer to clone"
            continue
        }
        set input [[$inst findITerm A] getNet]
        set input_loads 0
        foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr input_loads } }
        if {$input_loads >= $max_fanout} {
            puts "ECO: clock net [$net getName] drives [llength $loads] loads, and its driver's input net has no room for a copy"
            continue
        }

        # Split along the wider spread of the loads
        set points {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 1}]]
        set ys [lsort -integer [lmap point $points {lindex $point 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        set box [$inst getBBox]
        set centre [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set half [expr {[llength $loads] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set moved [expr {abs([lindex $low 0 $axis] - $centre) > abs([lindex $high end $axis] - $centre) ? $low : $high}]

        incr cloned
        set copy [odb::dbInst_create $block [$inst getMaster] eco_clkclone_$cloned]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block eco_clkclonenet_$cloned]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        foreach point $moved {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts "ECO: clock net [$net getName] split, [llength $moved] of [llength $loads] loads to eco_clkclone_$cloned"
    }
    sta::arrivals_invalid
    puts "ECO: $cloned clock drivers cloned for nets over $max_fanout loads"
}
