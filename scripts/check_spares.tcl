# Spare cells of emip_top, held against the final database

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    set passed 0
    set failed 0

    proc verdict {name ok {detail ""}} {
        global passed failed
        if {$ok} {
            incr passed
            puts "PASS $name"
        } else {
            incr failed
            puts "FAIL $name: $detail"
        }
    }

    # CHECK_DB names another database, and CHECK_CASE a script that spoils it first.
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

    # Clusters by name: spare_CLUSTER_CELL_INDEX
    set cluster_cells {}
    set spare_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} continue
        set spare_area [expr {$spare_area + $area}]
        dict lappend cluster_cells $cluster $inst
    }
    verdict "spare cells present" [expr {[dict size $cluster_cells] > 0}] "none named spare_*"

    # Contents
    # A full cluster has an OR4, a NOR4, an AND-OR gate, an inverter and a scan flop.
    # Each hook cluster has three OR4 gates for its part.
    set faults {}
    set full {}
    set hooks {}
    dict for {cluster insts} $cluster_cells {
        set masters [lmap inst $insts {[$inst getMaster] getName}]
        set count(or4) [llength [lsearch -all $masters sg13g2_or4_*]]
        set count(nor4) [llength [lsearch -all $masters sg13g2_nor4_*]]
        set count(andor) [expr {[llength [lsearch -all $masters sg13g2_a22oi_*]] + [llength [lsearch -all $masters sg13g2_a21o_*]]}]
        set count(inv) [llength [lsearch -all $masters sg13g2_inv_*]]
        set count(flop) [llength [lsearch -all $masters sg13g2_sdf*]]
        if {[string match hook* $cluster]} {
            lappend hooks $cluster
            if {$count(or4) < 3} { lappend faults "$cluster has $count(or4) OR4" }
        } elseif {$cluster ne "status"} {
            lappend full $cluster
            foreach kind {or4 nor4 andor inv} {
                if {!$count($kind)} { lappend faults "$cluster has no $kind" }
            }
            if {$count(flop) != 1} { lappend faults "$cluster has $count(flop) flops" }
        }
    }
    verdict "cluster contents" [expr {![llength $faults]}] [lrange $faults 0 5]

    # Tied inputs
    # Every input of a spare gate is on a tie cell, and every tie cell drives at most eight.
    set faults {}
    foreach inst [concat {*}[dict values $cluster_cells]] {
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master_name]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                if {$loads > 8} { lappend faults "[$inst getName] drives $loads" }
            }
            continue
        }
        if {[string match sg13g2_sdf* $master_name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    verdict "spare inputs tied" [expr {![llength $faults]}] [lrange $faults 0 5]

    # Spare flops
    # Each is clocked from the clk_core tree and in a chain. The flop reserved for STATUS
    # bit 5 is reset like the status register, and every other has its reset tied high.
    proc source_net {net} {
        while {$net ne "NULL"} {
            if {[$net get1stBTerm] ne "NULL"} { return [$net getName] }
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$net getName] }
            set net [[$driver findITerm A] getNet]
        }
        return ""
    }
    set status {}
    foreach inst [$block getInsts] {
        if {[string match $status_register [$inst getName]]} { lappend status $inst }
    }
    if {[llength $status] != 1} { error "[llength $status] instances match the status register" }
    set status [lindex $status 0]
    set core_reset [source_net [[$status findITerm RESET_B] getNet]]
    set faults {}
    foreach inst [concat {*}[dict values $cluster_cells]] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set clock [source_net [[$inst findITerm CLK] getNet]]
        set reset [source_net [[$inst findITerm RESET_B] getNet]]
        set scan [[$inst findITerm $scan_data_pin] getNet]
        if {$clock ne "clk_core"} { lappend faults "[$inst getName] clock from $clock" }
        if {[string match spare_status_* [$inst getName]]} {
            if {$reset ne $core_reset} { lappend faults "[$inst getName] reset from $reset" }
        } else {
            set tied_high 0
            foreach iterm [[[$inst findITerm RESET_B] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} { set tied_high 1 }
            }
            if {!$tied_high} { lappend faults "[$inst getName] reset from $reset, not tied high" }
        }
        if {$scan eq "NULL" || $scan eq [[$inst findITerm Q] getNet]} { lappend faults "[$inst getName] not in a chain" }
    }
    verdict "spare flops on clk_core and a chain, resets tied high but the reserved one" [expr {![llength $faults]}] [lrange $faults 0 5]

    # Status leaf
    set ok 0
    set detail "no status cluster"
    if {[dict exists $cluster_cells status]} {
        set leaf [[$status findITerm CLK] getNet]
        set detail "status register on [$leaf getName]"
        foreach inst [dict get $cluster_cells status] {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $leaf} { set ok 1 }
        }
    }
    verdict "a spare flop on the status register's leaf" $ok $detail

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

    # Hook clusters
    # Bit 0 of each part of a lane's write-back register is every flop that both kept nets
    # v[0] and v[8] of that part reach. Each such flop has a cluster of three OR4 gates of
    # its part within 40 um.
    proc reached_flops {net} {
        set found {}
        set frontier [list $net]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set frontier $next
        }
        return [lsort -unique $found]
    }
    set jam_nets {}
    foreach net [$block getNets] {
        if {[regexp {^u_engine\.u_lane(\d+)\.rb_jam_(re|im)\\\[(0|8)\\\]$} [$net getName] -> lane part bit]} {
            dict set jam_nets "hook$lane$part" $bit $net
        }
    }
    set faults {}
    set copies 0
    dict for {part bits} $jam_nets {
        if {[dict size $bits] != 2} {
            lappend faults "$part lacks a kept net"
            continue
        }
        set low [reached_flops [dict get $bits 0]]
        set bit_zero {}
        foreach inst [reached_flops [dict get $bits 8]] {
            if {$inst in $low} { lappend bit_zero $inst }
        }
        if {![llength $bit_zero]} { lappend faults "$part has no write-back flop" }
        foreach inst $bit_zero {
            incr copies
            lassign [centre [list $inst]] rx ry
            set nearest 1e30
            dict for {cluster insts} $cluster_cells {
                if {![string match $part* $cluster]} continue
                set or4 [llength [lsearch -all [lmap cell $insts {[$cell getMaster] getName}] sg13g2_or4_*]]
                if {$or4 < 3} continue
                lassign [centre $insts] hx hy
                set nearest [expr {min($nearest, hypot($hx - $rx, $hy - $ry))}]
            }
            puts [format "%s: hook cluster %.0f um from %s" $part $nearest [$inst getName]]
            if {$nearest > 40} { lappend faults [format "%s %.0f um from %s" $part $nearest [$inst getName]] }
        }
    }
    verdict "hook clusters beside the write-back registers" [expr {[dict size $jam_nets] >= 2 && ![llength $faults]}] \
        "[dict size $jam_nets] parts, $copies register bits; [lrange $faults 0 3]"

    # Coverage
    # Points 2 um apart along the middle of every row, more than 2 um clear of the hard
    # blockages and macros where no cell can stand, against the centre of each full cluster.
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
    proc blocked {x y} {
        global hard_boxes dbu clearance
        set px [expr {$x * $dbu}]
        set py [expr {$y * $dbu}]
        foreach box $hard_boxes {
            lassign $box x0 y0 x1 y1
            if {$px > $x0 - $clearance && $px < $x1 + $clearance && $py > $y0 - $clearance && $py < $y1 + $clearance} { return 1 }
        }
        return 0
    }
    set centres [lmap cluster $full {centre [dict get $cluster_cells $cluster]}]
    set bucket_size 100.0
    set buckets {}
    foreach point $centres {
        lassign $point x y
        dict lappend buckets "[expr {int(floor($x / $bucket_size))}],[expr {int(floor($y / $bucket_size))}]" $point
    }
    set worst 0.0
    set worst_point {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set steps [expr {int(ceil(($x1 - $x0) / 2.0))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {min($x0 + 2.0 * $step, $x1)}]
            if {[blocked $x $y]} continue
            set bx [expr {int(floor($x / $bucket_size))}]
            set by [expr {int(floor($y / $bucket_size))}]
            set best 1e30
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                    if {![dict exists $buckets $key]} continue
                    foreach point [dict get $buckets $key] {
                        lassign $point cx cy
                        set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
                    }
                }
            }
            if {$best > $worst} {
                set worst $best
                set worst_point [format "%.1f %.1f" $x $y]
            }
        }
    }
    set shown [expr {$worst > 1e29 ? "over $bucket_size um" : [format "%.1f um" $worst]}]
    verdict "every row point within $reach um of a full cluster" [expr {$worst <= $reach}] "$shown at $worst_point"
    puts [format "coverage %s over %d full clusters" $shown [llength $full]]

    # Area
    set percent [expr {100 * $spare_area / $cell_area}]
    verdict "spare area at least $share% of the cell area" [expr {$percent >= $share}] [format "%.2f%%" $percent]
    puts [format "spare area %.0f um2 of %.0f um2, %.2f%%" $spare_area $cell_area $percent]

    puts "$passed passed, $failed failed"
    if {$failed} { exit 1 }
} message]} {
    puts "check_spares could not run: $message"
    exit 2
}
exit 0
