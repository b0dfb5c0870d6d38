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
    puts "ECO: $inserted clock buffers for $moved register and macro clock pins slower than $limit ns"
}
