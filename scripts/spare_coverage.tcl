# Spare-cell coverage of a final database of emip_top, and what an ECO has left of it

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

    # CHECK_DB names the database, and CHECK_CASE a script that spoils it first.
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

    set reach 80.0
    set share 2.0

    proc tied {net} {
        if {$net eq "NULL"} { return 0 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
        }
        return 0
    }

    # A spare gate is used once an input leaves its tie cell or its output drives a load,
    # and a spare flop once its D input leaves the tie cell.
    proc used {inst} {
        global scan_flop_masters
        set master [[$inst getMaster] getName]
        if {$master in $scan_flop_masters} { return [expr {![tied [[$inst findITerm D] getNet]]}] }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ![tied $net]} { return 1 }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { return 1 }
        }
        return 0
    }

    # Spares by cluster
    set cluster_cells {}
    set cell_area 0.0
    set spare_area 0.0
    set free_area 0.0
    set spare_count 0
    set used_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} continue
        dict lappend cluster_cells $cluster $inst
        set spare_area [expr {$spare_area + $area}]
        if {[string match sg13g2_tie* [$master getName]]} {
            set free_area [expr {$free_area + $area}]
            continue
        }
        incr spare_count
        if {[used $inst]} {
            lappend used_cells $inst
        } else {
            set free_area [expr {$free_area + $area}]
        }
    }
    if {![dict size $cluster_cells]} { error "no spare cells in $database" }

    proc centre {insts} {
        global dbu
        set sx 0.0
        set sy 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
    }

    # Full clusters, and those that no change has touched
    set full {}
    set untouched {}
    dict for {cluster insts} $cluster_cells {
        if {[string match hook* $cluster] || $cluster eq "status"} continue
        set point [centre $insts]
        lappend full $point
        set touched 0
        foreach inst $insts {
            if {$inst in $used_cells} { set touched 1 }
        }
        if {!$touched} { lappend untouched $point }
    }

    # Row points
    # Points 2 um apart along the middle of every row, more than 2 um clear of the hard
    # blockages and macros, as the spare stage samples them.
    set hard_boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clearance [expr {2 * $dbu}]
    set samples {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set steps [expr {int(ceil(($x1 - $x0) / 2.0))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {min($x0 + 2.0 * $step, $x1)}]
            set px [expr {$x * $dbu}]
            set py [expr {$y * $dbu}]
            set blocked 0
            foreach box $hard_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$px > $bx0 - $clearance && $px < $bx1 + $clearance && $py > $by0 - $clearance && $py < $by1 + $clearance} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} { lappend samples $x $y }
        }
    }

    # Farthest row point from a cluster centre, by a bucket grid that widens until it finds one
    proc coverage {points} {
        global samples
        set size 100.0
        set buckets {}
        foreach point $points {
            lassign $point x y
            dict lappend buckets "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]" $point
        }
        set worst 0.0
        set worst_point {}
        foreach {x y} $samples {
            set bx [expr {int(floor($x / $size))}]
            set by [expr {int(floor($y / $size))}]
            set best 1e30
            for {set ring 1} {$best > ($ring - 1) * $size && $ring < 40} {incr ring} {
                for {set dx -$ring} {$dx <= $ring} {incr dx} {
                    for {set dy -$ring} {$dy <= $ring} {incr dy} {
                        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                        if {![dict exists $buckets $key]} continue
                        foreach point [dict get $buckets $key] {
                            lassign $point cx cy
                            set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
                        }
                    }
                }
            }
            if {$best > $worst} {
                set worst $best
                set worst_point [format "%.0f,%.0f" $x $y]
            }
        }
        return [list $worst $worst_point]
    }

    lassign [coverage $full] worst worst_point
    set percent [expr {100 * $spare_area / $cell_area}]
    set free_percent [expr {100 * $free_area / $cell_area}]
    puts "Spare cells of $database"
    puts [format "%-44s %s" "spare cells, ties aside" $spare_count]
    puts [format "%-44s %d" "used" [llength $used_cells]]
    puts [format "%-44s %d of %d" "full clusters untouched" [llength $untouched] [llength $full]]
    puts [format "%-44s %.0f um2, %.2f%% of %.0f um2" "spare area" $spare_area $percent $cell_area]
    puts [format "%-44s %.0f um2, %.2f%%" "spare area unused" $free_area $free_percent]
    puts [format "%-44s %.1f um at %s" "coverage by full clusters" $worst $worst_point]
    if {[llength $untouched]} {
        lassign [coverage $untouched] left left_point
        puts [format "%-44s %.1f um at %s" "coverage by untouched full clusters" $left $left_point]
    }
    foreach inst $used_cells {
        puts "used [$inst getName] [[$inst getMaster] getName]"
    }

    set failed 0
    if {$worst > $reach} {
        puts [format "FAIL a row point %.1f um from the nearest full cluster, more than %.0f um" $worst $reach]
        set failed 1
    }
    if {$percent < $share} {
        puts [format "FAIL spare area %.2f%% of the cell area, less than %.0f%%" $percent $share]
        set failed 1
    }
    if {$failed} { exit 1 }
} message]} {
    puts "spare_coverage could not run: $message"
    exit 2
}
exit 0
