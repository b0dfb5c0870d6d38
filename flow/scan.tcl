# Scan chains of emip_top, stitched by location
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/3_spares.odb
read_sdc $flow_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Kept nets
# The flag is lifted while the chains are wired, as in the scan replacement.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
        $net setDoNotTouch 0
    }
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flop_masters} { lappend flops $inst }
}

# Synchronizers
# A first stage always goes right ahead of its own second stage, so its output feeds
# only that flop and no chain can end on it.
set follower {}
foreach inst $flops {
    if {![string match *stage1_q* [$inst getName]]} continue
    set second {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && $load in $flops} { lappend second $load }
    }
    if {[llength $second] != 1} { error "[$inst getName] feeds [llength $second] flops" }
    dict set follower $inst [lindex $second 0]
}
set followed [dict values $follower]

# Order along a Hilbert curve
# Each unit (a flop, or a synchronizer's two stages) sorts by the curve index of its
# centre, so that each link of a chain is short.
proc hilbert {order x y} {
    set size [expr {1 << $order}]
    set index 0
    for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        set index [expr {$index + $side * $side * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set units {}
foreach inst $flops {
    if {$inst in $followed} continue
    set box [$inst getBBox]
    set x [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $span * ((1 << $order) - 1))}]
    set y [expr {int((([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $span * ((1 << $order) - 1))}]
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [list [hilbert $order $x $y] $members]
}
set units [lsort -integer -index 0 $units]

# Chains of balanced length
set total [llength $flops]
set chain_members {}
set chain 0
set count 0
foreach unit $units {
    set members [lindex $unit 1]
    set target [expr {round(($chain + 1) * $total / double($scan_chains))}]
    if {$count >= $target && $chain < $scan_chains - 1} { incr chain }
    dict lappend chain_members $chain {*}$members
    incr count [llength $members]
}
if {[dict size $chain_members] != $scan_chains} { error "only [dict size $chain_members] chains were filled" }

# Port buffers
proc port_buffer {name input output location} {
    global block db dbu
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign $location x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc pin_location {term} {
    global dbu
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 6}]
    return [list $x $y]
}

# Stitching
# scan_out came from synthesis as a constant, so its tie cell is taken off first.
set report [open $build_dir/3_scan.chains.rpt w]
puts $report [format "%-6s %-7s %-48s %s" chain length first last]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [dict get $chain_members $chain]
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    if {$input_term eq "NULL" || $output_term eq "NULL"} { error "no scan port for chain $chain" }

    set input_net [$input_term getNet]
    set first_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_buffer "scan_in_buffer_$chain" $input_net $first_net [pin_location $input_term]

    set output_net [$output_term getNet]
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            set unused 1
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set unused 0 }
            }
            if {$unused} { odb::dbInst_destroy $driver }
        }
    }

    set previous $first_net
    foreach inst $members {
        set scan_data [$inst findITerm $scan_data_pin]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    port_buffer "scan_out_buffer_$chain" $previous $output_net [pin_location $output_term]

    lappend lengths [llength $members]
    puts $report [format "%-6d %-7d %-48s %s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts $report "flops $total, spread $spread"
close $report
puts [read [open $build_dir/3_scan.chains.rpt]]
if {$spread > $scan_balance} { error "chain lengths spread by $spread flops" }

foreach net $kept_nets { $net setDoNotTouch 1 }

# Check
# Every scan flop must now take its scan input from another flop or a scan port buffer.
foreach inst $flops {
    set net [[$inst findITerm $scan_data_pin] getNet]
    if {$net eq [[$inst findITerm Q] getNet]} { error "[$inst getName] is still on its own output" }
}

# Test control buffers
# buffer_ports and repair_design leave out inputs under case analysis, so test_mode and
# scan_en get their port buffers here, and their trees from a repair with the case
# analysis lifted, which the SDC sets again in later stages.
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
        -location [pin_location [$block findBTerm $port]] -buffer_name "${port}_buffer"
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Electrical repair and legal placement
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect

set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/3_scan.odb
