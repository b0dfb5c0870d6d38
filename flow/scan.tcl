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

# Clock domains
# A flop's domain is the net on its clock pin, followed up through buffers to the clock
# gate, mux or port that drives it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set domain_of {}
foreach inst $flops { dict set domain_of $inst [[clock_domain $inst] getName] }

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
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set units {}
foreach inst $flops {
    if {$inst in $followed} continue
    lassign [centre $inst] cx cy
    set x [expr {int(($cx - [$die xMin]) / double($span) * ((1 << $order) - 1))}]
    set y [expr {int(($cy - [$die yMin]) / double($span) * ((1 << $order) - 1))}]
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [list [hilbert $order $x $y] $members $cx $cy]
}
set units [lsort -integer -index 0 $units]

# Domains in sequence
# Each domain is stitched whole along the curve, so a chain leaves a domain only where the
# domain ends. After a domain, the next is the one whose first or last unit lies nearest,
# run forwards or backwards to suit.
# Domains behind a clock mux go in just ahead of the last domain. In shift mode they are
# clocked well ahead of clk_core, so only one link leaves them, and no chain ends on them
# because a scan port driven straight from a clk_reg flop is an unsynchronized crossing.
set domain_units {}
foreach unit $units { dict lappend domain_units [dict get $domain_of [lindex [lindex $unit 1] 0]] $unit }
set free {}
set muxed {}
dict for {name members} $domain_units {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "NULL" && [string match sg13g2_mux* [[[$driver getInst] getMaster] getName]]} {
        lappend muxed $name
    } else {
        lappend free $name
    }
}
proc distance {unit x y} {
    return [expr {abs([lindex $unit 2] - $x) + abs([lindex $unit 3] - $y)}]
}
proc nearest_runs {group x y} {
    global domain_units
    set runs {}
    while {[llength $group]} {
        set best {}
        set best_distance 1e30
        foreach name $group {
            set members [dict get $domain_units $name]
            foreach reverse {0 1} {
                set gap [distance [lindex $members [expr {$reverse ? "end" : 0}]] $x $y]
                if {$gap < $best_distance} {
                    set best_distance $gap
                    set best [list $name $reverse]
                }
            }
        }
        lassign $best name reverse
        set members [dict get $domain_units $name]
        if {$reverse} { set members [lreverse $members] }
        lappend runs $members
        lassign [lrange [lindex $members end] 2 3] x y
        set group [lsearch -all -inline -not -exact $group $name]
    }
    return $runs
}
set runs [nearest_runs $free {*}[lrange [lindex $units 0] 2 3]]
if {[llength $muxed]} {
    set last [lindex $runs end]
    set runs [lrange $runs 0 end-1]
    lappend runs {*}[nearest_runs $muxed {*}[lrange [lindex $runs end end] 2 3]] $last
}
set sequence [concat {*}$runs]

# Chain ends and starts
# Each chain ends on an ungated clk_core flop, the one nearest its scan_out pin, since
# the register that drives a scan port must sit on a leaf near the tree's mean (run r12
# ended chains in the late result domains and missed the port-register skew). For the
# same reason each chain starts on the ungated clk_core flop nearest its scan_in pin: run
# r14e started chain 6 at u_vec0.wdata_q[29], in the vector gate's domain, clocked
# 1.16 ns after the mean at slow.
set core_domain [[[$block findBTerm clk_core] getNet] getName]
proc nearest_free_flop {port taken} {
    global block sequence domain_of core_domain follower
    set term [$block findBTerm $port]
    if {$term eq "NULL"} { error "no scan port $port" }
    set box [[lindex [$term getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 1e30
    foreach unit $sequence {
        set members [lindex $unit 1]
        set inst [lindex $members 0]
        if {[llength $members] != 1 || [dict get $domain_of $inst] ne $core_domain} continue
        if {[string match spare_* [$inst getName]] || [dict exists $follower $inst] || $unit in $taken} continue
        set gap [distance $unit $px $py]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best $unit
        }
    }
    if {$best eq ""} { error "no ungated flop left for $port" }
    return $best
}
set chain_end {}
set chain_start {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set chain_end $chain [nearest_free_flop "scan_out\[$chain\]" [concat [dict values $chain_end] [dict values $chain_start]]]
    dict set chain_start $chain [nearest_free_flop "scan_in\[$chain\]" [concat [dict values $chain_end] [dict values $chain_start]]]
}
foreach unit [concat [dict values $chain_end] [dict values $chain_start]] {
    set sequence [lsearch -all -inline -not -exact $sequence $unit]
}

# Chains of balanced length
# A chain that is within a few flops of its share ends early where a domain ends, which
# saves a crossing. The allowance keeps the spread inside scan_balance.
set total [expr {[llength $flops] - 2 * $scan_chains}]
set allowance [expr {max(0, ($scan_balance - 3) / 2)}]
set chain_members {}
dict for {chain unit} $chain_start { dict set chain_members $chain [lindex $unit 1] }
set chain 0
set count 0
set previous_domain {}
foreach unit $sequence {
    set members [lindex $unit 1]
    set domain [dict get $domain_of [lindex $members 0]]
    set target [expr {round(($chain + 1) * $total / double($scan_chains))}]
    if {$chain < $scan_chains - 1 && ($count >= $target
            || ($domain ne $previous_domain && $count >= $target - $allowance))} { incr chain }
    dict lappend chain_members $chain {*}$members
    incr count [llength $members]
    set previous_domain $domain
}
if {[dict size $chain_members] != $scan_chains} { error "only [dict size $chain_members] chains were filled" }
dict for {chain members} $chain_members {
    if {[llength $members] < 2} { error "chain $chain has only its start flop" }
}
dict for {chain unit} $chain_end { dict lappend chain_members $chain {*}[lindex $unit 1] }
set total [llength $flops]

# Crossings and link length
set crossings 0
set link_length 0
dict for {chain members} $chain_members {
    set chain_crossings 0
    foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
        if {[dict get $domain_of $launch] ne [dict get $domain_of $capture]} { incr chain_crossings }
        lassign [centre $launch] lx ly
        lassign [centre $capture] cx cy
        incr link_length [expr {abs($cx - $lx) + abs($cy - $ly)}]
    }
    puts "chain $chain: [llength $members] flops, $chain_crossings domain crossings"
    incr crossings $chain_crossings
}
puts "[dict size $domain_units] clock domains, $crossings crossings, links [format %.1f [expr {$link_length / double($dbu) / 1000}]] mm"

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
