# Buffers beside slow register and macro clock pins, sourced by the repair on global
# routing and by the ECO
# Clock pins at the far end of long tree nets
# The tree builder left nets of up to 850 um between its levels, with registers hung on
# them beside the next level's buffers: on run r15e's u_lane0 pipe_clk at level 5 the
# clock pins read up to 569 ps at typical, where the specification allows 150 ps, and 82
# clock pins were over. Each register or macro clock pin whose edge at slow is slower
# than clock_slew_limit gets a buffer beside it, shared with the other register pins of
# the same net within clock_cluster_radius. The tree's own buffers stay on their nets, so
# only those registers move later in the tree, by about one buffer.
set clock_buffer sg13g2_buf_8
proc repair_clock_sinks {limit radius} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            # Only register and macro clock pins; the tree's buffers and gates stay.
            if {![$master isBlock] && ![$master isSequential]} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend sinks [list $pin $x $y \
                [get_property $pin slew_max_rise]]
        }
        set left [lsort -real -decreasing -index 3 $sinks]
        while {[llength $left] && [lindex $left 0 3] > $limit} {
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
            set sx 0.0; set sy 0.0; set pins {}
            foreach sink $group {
                lassign $sink pin x y
                set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
                lappend pins $pin
            }
            set n [llength $group]
            insert_buffer -buffer_cell $::clock_buffer -net [$net getName] -load_pins $pins \
                -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
                -buffer_name eco_clkbuf -net_name eco_clknet
            incr inserted
            incr moved $n
            set left $rest
        }
    }
    sta::arrivals_invalid
    puts "ECO: $inserted clock buffers for $moved register and macro clock pins slower than $limit ns"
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
