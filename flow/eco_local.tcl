# Local repair on the routed database, sourced by the ECO (ECO_REPAIR=2)
# Every change here keeps the old nets on their course: cells are sized in place, and
# hold delay goes in beside the capturing pin, so that each new net is a few microns
# long. The ECO then routes again only the nets whose pins changed or moved.

# Pins named in a check report's violator lines ("pin limit value slack (VIOLATED)")
# The report is written to a file, since report commands print and return nothing.
proc violating_pins {check} {
    set file $::build_dir/5_3_eco.violators.rpt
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
                set box [[sta::sta_to_db_pin $driver] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.0}]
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
proc repair_hold_at_loads {margin} {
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
            set cell ""
            foreach {candidate delay} $hold_delay_cells {
                if {$setup < $hold_setup_ratio * $delay} continue
                set cell $candidate
                if {$delay <= 1.5 * $need} break
            }
            if {$cell eq ""} {
                lappend skipped $name
                puts "ECO: hold miss at $name ($slack ns) left, setup slack $setup ns"
                continue
            }
            set box [[sta::sta_to_db_inst [get_cells -of_objects $place_pin]] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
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
