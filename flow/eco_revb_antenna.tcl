# Antennas of revision B, in a session of its own on the ECO's routed database
# eco_revb.tcl routes the changed nets and those near the changed cells again, and its
# router moves neighbours as well. Nets without a logical change can then break the rule:
# in run r22, net22692 and _075910_ left their drivers over short Metal5 hops, so that
# their Metal4 wires reached the drivers' diffusion only on Metal5 (ratios 517 and 248
# against 200). Revision A's wiring of such a net met the rule, so it is put back, and the
# nets that clash with it are put back as well or routed again around it.
#
# Each round runs in a session of its own and starts the next: a second global_route in
# one session left guides that miss the pins (DRT-0215, then DRT-0218).
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set_thread_count $threads
set round [expr {[info exists ::env(ANTENNA_ROUND)] ? $::env(ANTENNA_ROUND) : 1}]
set last_round 4
read_db [expr {$round == 1 ? "$build_dir/5_3_eco.odb" : "$build_dir/5_4_antenna.[expr {$round - 1}].odb"}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set revision_a [expr {[info exists ::env(REVISION_A_DIR)] ? $::env(REVISION_A_DIR) : "$root_dir/build/emip"}]
set database_a [odb::dbDatabase_create]
odb::read_db $database_a $revision_a/6_final.odb
set block_a [[$database_a getChip] getBlock]

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]

# Unchanged nets
# A net is unchanged when revision A has it with the same pins. Its wiring is unchanged
# as well when the encoded wire is the same word for word: both databases share their
# technology, instance and pin numbering, since the ECO only reconnects pins.
proc pins_of {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
proc unchanged {net} {
    global block_a
    set net_a [$block_a findNet [$net getName]]
    if {$net_a eq "NULL" || [pins_of $net] ne [pins_of $net_a]} { return "" }
    return $net_a
}
proc same_wiring {wire wire_a} {
    if {$wire eq "NULL" || $wire_a eq "NULL"} { return [expr {$wire eq $wire_a}] }
    if {[$wire length] != [$wire_a length]} { return 0 }
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {[$wire getOpcode $index] != [$wire_a getOpcode $index] || [$wire getData $index] != [$wire_a getData $index]} { return 0 }
    }
    return 1
}

set moved {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_a [$block_a findNet [$net getName]]
    if {$net_a eq "NULL" || ![same_wiring [$net getWire] [$net_a getWire]]} { lappend moved $net }
}
puts "revision B: [llength $moved] nets wired otherwise than in revision A"

# Revision A's wiring
# The decoder repeats a branch's junction point after the branch opcode, and the encoder
# writes that point itself, so it is skipped. A patch's offsets are read from the wire's
# words, since the decoder's getRect has no binding in Tcl.
proc restore_wiring {net net_a} {
    global block tech
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin [$net_a getWire]
    $encoder begin [odb::dbWire_create $net]
    set junctions {}
    set branch 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } $odb::dbWireDecoder_JUNCTION {
                $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
                set branch 1
                continue
            } $odb::dbWireDecoder_SHORT {
                $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
                set branch 1
                continue
            } $odb::dbWireDecoder_VWIRE {
                $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
                set branch 1
                continue
            } $odb::dbWireDecoder_POINT {
                set id [$decoder getJunctionId]
                dict set junctions $id [expr {$branch ? $id : [$encoder addPoint {*}[$decoder getPoint]]}]
            } $odb::dbWireDecoder_POINT_EXT {
                set id [$decoder getJunctionId]
                dict set junctions $id [expr {$branch ? $id : [$encoder addPoint {*}[$decoder getPoint_ext]]}]
            } $odb::dbWireDecoder_TECH_VIA {
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            } $odb::dbWireDecoder_VIA {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} { error "[$net getName]: via [[$decoder getVia] getName] is not in revision B" }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            } $odb::dbWireDecoder_RECT {
                set id [$decoder getJunctionId]
                $encoder addRect {*}[lmap offset {0 1 2 3} {[$net_a getWire] getData [expr {$id + $offset}]}]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            } default {
                error "[$net getName]: wire opcode $opcode is not copied"
            }
        set branch 0
    }
    $encoder end
    if {![same_wiring [$net getWire] [$net_a getWire]]} { error "[$net getName]: revision A's wiring did not copy word for word" }
}

# Patches
# The path iterator leaves out the router's patches (RECT opcodes), so a wire held by its
# shapes alone let the router draw next to them: sign-off found 15 Metal2 spacing markers
# and a Metal3 short against held nets' patches after run r22's rounds. The decoder gives
# each patch's layer, and its offsets count from the last point.
proc wire_patches {wire} {
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set id [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx0 dy0 dx1 dy1
            lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    return $patches
}

# Shapes by layer, vias as their metal and cut boxes
proc wire_shapes {wire} {
    global path path_shape path_iterator
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach patch [wire_patches $wire] {
        lappend shapes [list [[lindex $patch 0] getName] {*}[lrange $patch 1 end]]
    }
    return $shapes
}

# Nets within a micron of a restored wire on the same layer clash with it
set halo 1000
set bucket 20000
proc keep_out {shapes} {
    global keep_out halo bucket
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set box [list $layer [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        for {set bx [expr {($x0 - $halo) / $bucket}]} {$bx <= ($x1 + $halo) / $bucket} {incr bx} {
            for {set by [expr {($y0 - $halo) / $bucket}]} {$by <= ($y1 + $halo) / $bucket} {incr by} {
                dict lappend keep_out $layer,$bx,$by $box
            }
        }
    }
}
proc clashes {shapes} {
    global keep_out bucket
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $keep_out $layer,$bx,$by]} continue
                foreach box [dict get $keep_out $layer,$bx,$by] {
                    lassign $box - kx0 ky0 kx1 ky1
                    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return 1 }
                }
            }
        }
    }
    return 0
}

# Held nets
# As in eco_revb.tcl: every other wire stands as special wiring, patches included, while
# the released nets are routed, without its guides (DRT-0218), and lone tie pins are held
# too (DRT-0222).
proc hold_wiring {} {
    global block path path_shape path_iterator
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                $net clearGuides
                $net setSpecial
                lappend held $net NULL
            }
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        foreach patch [wire_patches $wire] {
            odb::dbSBox_create $swire {*}$patch NONE
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire
    }

    # The router crashes when it writes its access points over those of an earlier
    # route (signal 11 in setAccessPoint), so the old ones go first.
    foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    return $held
}
proc release_wiring {held} {
    foreach {net wire} $held {
        odb::dbNet_destroySWires $net
        $net clearSpecial
        if {$wire ne "NULL"} { $wire attach $net }
    }
}

proc antenna_failures {report_file} {
    global block
    if {[check_antennas -report_file $report_file] == 0} { return {} }
    set failures {}
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        regexp {^Net: (\S+)} $line -> name
        if {[string match *VIOLATED* $line]} { lappend failures [$block findNet $name] }
    }
    close $report
    return [lsort -unique $failures]
}
proc marker_nets {report_file} {
    global block
    set nets {}
    set report [open $report_file]
    foreach source [regexp -all -inline {net:\S+} [read $report]] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    close $report
    return [lsort -unique $nets]
}

# Pins of the changed cells
# Revision A's Metal1 to Metal2 over a cell whose pins changed nets can block the new
# connections there, so a net with such wiring keeps the ECO's route.
set changed_cells {}
foreach net $moved {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_a [$block_a findInst [$inst getName]]
        set net_a [[$inst_a findITerm [[$iterm getMTerm] getName]] getNet]
        if {$net_a eq "NULL" || [$net_a getName] ne [$net getName]} { dict set changed_cells $inst [$inst getBBox] }
    }
}
proc blocks_pins {net_a} {
    global changed_cells
    foreach shape [wire_shapes [$net_a getWire]] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {Metal1 Via1 Metal2}} continue
        foreach box [dict values $changed_cells] {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 1 }
        }
    }
    return 0
}
set blocking {}
foreach net $moved {
    set net_a [unchanged $net]
    if {$net_a ne "" && [$net_a getWire] ne "NULL" && [blocks_pins $net_a]} { lappend blocking $net }
}
puts "revision B: [dict size $changed_cells] cells with changed pins, [llength $blocking] nets whose revision A wiring covers them:\
    [join [lmap net $blocking {$net getName}] {, }]"

# Round
# A restored wire clashes with nets that the ECO wired anew near it. An unchanged one of
# them goes back to revision A's wiring too, since revision A's wires stand clear of each
# other, and a changed one is routed again around them.
set failures [antenna_failures $build_dir/5_4_antenna.[expr {$round - 1}].rpt]
set markers {}
if {$round > 1} { set markers [marker_nets $build_dir/5_4_antenna.[expr {$round - 1}].drc.rpt] }
if {(![llength $failures] && ![llength $markers]) || $round > $last_round} {
    if {[llength $failures] || [llength $markers]} {
        puts "revision B: FAILED after [expr {$round - 1}] rounds: antenna rule broken on [join [lmap net $failures {$net getName}] {, }];\
            routing markers on [join [lmap net $markers {$net getName}] {, }]"
    } else {
        puts "revision B: antenna rule met and no routing marker after [expr {$round - 1}] rounds"
    }
    global_connect
    check_placement
    write_db $build_dir/5_4_antenna.odb
    exit
}

set released {}
set restoring {}
foreach net $failures {
    if {$net ni $blocking && [unchanged $net] ne ""} { lappend restoring $net } else { lappend released $net }
}
foreach net $markers {
    lappend released $net
    lappend blocking $net
}
set keep_out {}
set restored {}
set shapes {}
while {[llength $restoring]} {
    foreach net $restoring {
        restore_wiring $net [unchanged $net]
        keep_out [wire_shapes [$net getWire]]
        lappend restored $net
    }
    puts "revision B: round $round restores revision A's wiring of [join [lmap net $restoring {$net getName}] {, }]"
    set restoring {}
    foreach net $moved {
        if {$net in $restored || $net in $released || [$net getWire] eq "NULL"} continue
        if {![dict exists $shapes $net]} { dict set shapes $net [wire_shapes [$net getWire]] }
        if {![clashes [dict get $shapes $net]]} continue
        if {$net ni $blocking && [unchanged $net] ne ""} { lappend restoring $net } else { lappend released $net }
    }
}
set released [lsort -unique $released]
puts "revision B: round $round routes [llength $released] nets again: [join [lmap net $released {$net getName}] {, }]"

# A round's last markers held from the router's fifth iteration on (15 to 17 in run r22),
# so it stops at eight, and the next round routes both nets of each marker again.
close [open $build_dir/5_4_antenna.$round.drc.rpt w]
if {[llength $released]} {
    foreach net $released {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set held [hold_wiring]
    global_route -allow_congestion -congestion_report_file $build_dir/5_4_antenna.congestion.rpt
    detailed_route -droute_end_iter 8 -output_drc $build_dir/5_4_antenna.$round.drc.rpt -verbose 1
    release_wiring $held
    foreach net $released {
        if {[$net getWire] eq "NULL"} { error "round $round left [$net getName] unrouted" }
    }
}
odb::dbDatabase_destroy $database_a
write_db $build_dir/5_4_antenna.$round.odb

set ::env(ANTENNA_ROUND) [expr {$round + 1}]
exec openroad -no_init -exit -threads $threads -log $build_dir/logs/5_4_antenna.[expr {$round + 1}].log \
    $flow_dir/eco_revb_antenna.tcl >@ stdout 2>@ stderr
