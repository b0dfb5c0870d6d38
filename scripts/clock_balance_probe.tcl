# Probe of a clock tree balanced by branch and by leaf, on r26's tree-stage database.
# Not a flow stage and not a check: it judges nothing, and the flow does not read it.
# Run record: r26, where the clock spread comes from (section "A fifth attempt").
#
# usage, one session a step, BUILD_DIR a scratch folder of its own:
#   PROBE_STEP=tree   PROBE_FROM=<build>/4_cts.odb PROBE_TARGET=3.10 BUILD_DIR=<dir> openroad -no_init -exit scripts/clock_balance_probe.tcl
#   PROBE_STEP=grt    BUILD_DIR=<dir> openroad -no_init -exit scripts/clock_balance_probe.tcl
#   PROBE_STEP=leaves BUILD_DIR=<dir> PROBE_TARGETS="3.5 3.6 3.7 3.8" openroad -no_init -exit scripts/clock_balance_probe.tcl
#   PROBE_STEP=pad    PROBE_FROM=<build>/5_1_repair.odb PROBE_SHARES="0.7 0.9 1 1" BUILD_DIR=<dir> openroad -no_init -exit scripts/clock_balance_probe.tcl
# tree:   measures the spread of the clk_core register clock pins on placement estimates,
#         delays each clock gate whose registers' mean lies more than 0.05 ns before
#         PROBE_TARGET by sg13g2_buf_8 stages in front of its clock pin, legalizes,
#         measures again and writes BUILD_DIR/4_cts.odb.
# grt:    runs the flow's global-route stage (flow/grt.tcl) on BUILD_DIR/4_cts.odb and
#         measures on global-route parasitics.
# leaves: reads BUILD_DIR/5_1_grt.odb and counts, for each target, the buf_8 stages
#         (0.11 ns each) that would bring every leaf net's registers to it. It inserts none.
# pad:    reads the repair stage's database, on the guides that the detailed router follows,
#         and pads the tree by level, top down: in front of every tree pin whose subtree's
#         latest register ends early, sg13g2_buf_2 stages up to the latest register of the
#         whole tree as first read. Each share of PROBE_SHARES is a pass that ends in an
#         incremental global route; writes BUILD_DIR/5_1_repair.odb.
# Arrivals are the late rising ones at the slow corner in functional mode.

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Register clock pins below a net, through the tree's buffers, stopping at clock gates,
# the clock mux and macros
proc walk {net} {
    set regs {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match *slgcp* $master] || [string match *mux2* $master]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend regs $iterm }
        }
    }
    return $regs
}

# Each clock gate with its registers, and the root's own registers
proc branches {} {
    set block [ord::get_db_block]
    set result {}
    foreach inst [$block getInsts] {
        if {![string match *slgcp* [[$inst getMaster] getName]]} continue
        set regs [walk [[$inst findITerm GCLK] getNet]]
        if {[llength $regs]} { lappend result [list $inst $regs] }
    }
    lappend result [list root [walk [[$block findBTerm clk_core] getNet]]]
    return $result
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc measure {label file} {
    sta::arrivals_invalid
    set out [open $file w]
    set all {}
    foreach branch [branches] {
        lassign $branch inst regs
        set arrivals [lmap reg $regs {pin_arrival $reg}]
        lappend all {*}$arrivals
        puts $out [format "%-55s %5d mean %.3f min %.3f max %.3f" [expr {$inst eq "root" ? "root" : [$inst getName]}] \
            [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    if {![llength $all]} { error "no register clock pin" }
    set all [lsort -real $all]
    set count [llength $all]
    set line [format "%s: %d registers, %.3f to %.3f ns, spread %.3f ns; 1st percentile %.3f, 99th %.3f" $label $count \
        [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] \
        [lindex $all [expr {$count / 100}]] [lindex $all [expr {99 * $count / 100}]]]
    puts $out $line
    close $out
    puts "probe: $line"
}

proc report_slack {label} {
    puts [format "probe: %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc balance_branches {target tol max_stages} {
    set dbu [[ord::get_db_block] getDefUnits]
    set branches 0
    set buffers 0
    foreach branch [branches] {
        lassign $branch inst regs
        if {$inst eq "root"} continue
        set need [expr {$target - [mean [lmap reg $regs {pin_arrival $reg}]]}]
        if {$need <= $tol} continue
        set pin [get_pins [$inst getName]/CLK]
        lassign [$inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set start [get_property $pin arrival_max_rise]
        set stages 0
        set added 0.0
        while {$stages < $max_stages} {
            set step [expr {$stages ? $added / $stages : 0.12}]
            if {$added + 0.5 * $step >= $need} break
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
                -location $location -buffer_name probe_branch -net_name probe_branchnet
            incr stages
            sta::arrivals_invalid
            set added [expr {[get_property $pin arrival_max_rise] - $start}]
        }
        puts [format "probe: branch %s needs %.3f ns, %d stages add %.3f ns" [$inst getName] $need $stages $added]
        incr branches
        incr buffers $stages
    }
    puts "probe: $branches branches delayed with $buffers buffers"
}

proc plan_leaves {target tol step} {
    set leaves {}
    foreach branch [branches] {
        foreach reg [lindex $branch 1] { dict lappend leaves [[$reg getNet] getName] $reg }
    }
    set histogram {}
    set delayed 0
    set buffers 0
    dict for {net regs} $leaves {
        set need [expr {$target - [mean [lmap reg $regs {pin_arrival $reg}]]}]
        set stages [expr {int(floor($need / $step + 0.5))}]
        if {$need <= $tol || $stages < 1} continue
        dict incr histogram $stages
        incr delayed
        incr buffers $stages
    }
    puts [format "probe: leaves to %.2f ns: %d of %d leaf nets, %d buffers; leaves by stage count: %s" \
        $target $delayed [dict size $leaves] $buffers [lsort -integer -stride 2 -index 0 $histogram]]
}

# Clock tree as nets: each net's loads that are tree buffers, inverters or clock gates (with the
# net they drive) and register clock pins, from clk_core down; the clock mux and the
# macros are left out
proc clock_tree {} {
    global tree_loads tree_nets
    set tree_loads [dict create]
    set tree_nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
    for {set i 0} {$i < [llength $tree_nets]} {incr i} {
        set net [lindex $tree_nets $i]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || [string match *mux2* $master]} continue
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || ([string match *slgcp* $master] && $pin eq "CLK")} {
                set output [[$inst findITerm [dict get {buf X inv Y slgcp GCLK} [lindex [regexp -inline {buf|inv|slgcp} $master] 0]]] getNet]
                if {$output eq "NULL"} continue
                lappend loads [list node $iterm $output]
                lappend tree_nets $output
            } elseif {$pin eq "CLK"} {
                lappend loads [list sink $iterm {}]
            } else {
                error "clock net [$net getName] drives $master/$pin"
            }
        }
        dict set tree_loads $net $loads
    }
}

# Latest and earliest register arrival below each net
proc subtree_spans {} {
    global tree_loads tree_nets latest earliest
    set latest [dict create]
    set earliest [dict create]
    foreach net [lreverse $tree_nets] {
        set low 1e9
        set high -1e9
        foreach load [dict get $tree_loads $net] {
            lassign $load kind iterm output
            if {$kind eq "sink"} {
                set arrival [pin_arrival $iterm]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            } elseif {[dict exists $latest $output]} {
                set low [expr {min($low, [dict get $earliest $output])}]
                set high [expr {max($high, [dict get $latest $output])}]
            }
        }
        if {$high > -1e9} {
            dict set latest $net $high
            dict set earliest $net $low
        }
    }
}

proc level_summary {label} {
    global tree_loads tree_nets latest earliest
    sta::arrivals_invalid
    clock_tree
    subtree_spans
    set root [lindex $tree_nets 0]
    set sinks 0
    set widest 0.0
    set widest_net ""
    foreach net $tree_nets {
        set kinds [lsort -unique [lmap load [dict get $tree_loads $net] {lindex $load 0}]]
        incr sinks [llength [lsearch -all -index 0 [dict get $tree_loads $net] sink]]
        if {$kinds ne "sink" || ![dict exists $latest $net]} continue
        set spread [expr {[dict get $latest $net] - [dict get $earliest $net]}]
        if {$spread > $widest} {
            set widest $spread
            set widest_net [$net getName]
        }
    }
    puts [format "probe: %s: %d registers, %.3f to %.3f ns, spread %.3f ns; widest leaf net %s, %.3f ns" $label $sinks \
        [dict get $earliest $root] [dict get $latest $root] [expr {[dict get $latest $root] - [dict get $earliest $root]}] \
        $widest_net $widest]
}

# Pads every tree pin whose subtree ends more than tol before the target, top down, so
# that a pad on a net also counts for every pin below it. The stage delay is measured
# at every 40th pin only, since a timing update costs seconds; without one, the arrival
# read after an insert_buffer is stale and the pads came out twice as long as needed.
proc pad_levels {target tol cell share} {
    global tree_loads tree_nets latest step_estimate
    set dbu [[ord::get_db_block] getDefUnits]
    set added [dict create [lindex $tree_nets 0] 0.0]
    set pins 0
    set buffers 0
    foreach net $tree_nets {
        if {![dict exists $added $net]} continue
        set above [dict get $added $net]
        foreach load [dict get $tree_loads $net] {
            lassign $load kind iterm output
            if {$kind eq "sink"} {
                set late [pin_arrival $iterm]
            } elseif {[dict exists $latest $output]} {
                set late [dict get $latest $output]
            } else {
                continue
            }
            set need [expr {$share * ($target - $late - $above)}]
            set stages [expr {min(30, int(floor($need / $step_estimate + 0.5)))}]
            set got 0.0
            if {$need > $tol && $stages > 0} {
                incr pins
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lassign [[$iterm getInst] getLocation] x y
                set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                set calibrate [expr {$pins % 40 == 1}]
                if {$calibrate} {
                    sta::arrivals_invalid
                    set start [get_property $pin arrival_max_rise]
                }
                for {set k 0} {$k < $stages} {incr k} {
                    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
                        -location $location -buffer_name probe_pad -net_name probe_padnet
                }
                set got [expr {$stages * $step_estimate}]
                if {$calibrate} {
                    sta::arrivals_invalid
                    set step_estimate [expr {([get_property $pin arrival_max_rise] - $start) / $stages}]
                }
                incr buffers $stages
            }
            if {$kind eq "node"} { dict set added $output [expr {$above + $got}] }
        }
    }
    puts [format "probe: padded to %.3f ns: %d pins, %d buffers, %.3f ns a stage" $target $pins $buffers $step_estimate]
}

if {[catch {
    set step $::env(PROBE_STEP)
    if {$step eq "grt"} {
        source [file join [file dirname [file normalize [info script]]] .. flow grt.tcl]
        measure "global route" $build_dir/probe_grt.txt
        report_slack "global route"
    } else {
        source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
        set_thread_count $threads
        read_views
        read_db [expr {$step in {tree pad} ? $::env(PROBE_FROM) : "$build_dir/5_1_grt.odb"}]
        set ::clock_tree_built 1
        read_sdc $flow_dir/constraints/func.sdc
        set_propagated_clock [all_clocks]
        source $flow_dir/parasitics.tcl
        set_flow_rc {slow fast}
        set_dont_use $dont_use
        if {$step eq "tree"} {
            estimate_parasitics -placement
            measure "tree stage" $build_dir/probe_tree_before.txt
            report_slack "tree stage"
            balance_branches $::env(PROBE_TARGET) 0.05 6
            detailed_placement
            estimate_parasitics -placement
            measure "tree stage, branches balanced" $build_dir/probe_tree_after.txt
            report_slack "tree stage, branches balanced"
            write_db $build_dir/4_cts.odb
        } elseif {$step eq "leaves"} {
            estimate_parasitics -global_routing
            measure "global route read back" $build_dir/probe_leaves.txt
            foreach target $::env(PROBE_TARGETS) { plan_leaves $target 0.05 0.11 }
        } elseif {$step eq "pad"} {
            # The repair stage's last global route, whose guides the detailed router takes
            source $flow_dir/routing.tcl
            set_routing_layers -signal $signal_layers -clock $clock_layers
            foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1} {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            source $flow_dir/bank_edges.tcl
            grt::set_allow_congestion 1
            estimate_parasitics -global_routing
            level_summary "repair stage, global route"
            report_slack "repair stage, global route"

            # insert_buffer legalizes with the detailed placer, whose grid needs a
            # detailed_placement in this session first (as in the repair stage)
            detailed_placement
            # The target stays at the latest register of the first reading, and pass i pads
            # the i-th share of what is still needed (PROBE_SHARES), so that the pads
            # approach it from below.
            set step_estimate 0.09
            set target [dict get $latest [lindex $tree_nets 0]]
            set pass 0
            foreach share $::env(PROBE_SHARES) {
                incr pass
                global_route -start_incremental -allow_congestion
                pad_levels $target 0.04 sg13g2_buf_2 $share
                detailed_placement
                global_route -end_incremental -allow_congestion
                estimate_parasitics -global_routing
                level_summary "pass $pass, incremental global route"
                report_slack "pass $pass"
            }
            write_db $build_dir/5_1_repair.odb
        } else {
            error "unknown PROBE_STEP $step"
        }
    }
} message]} {
    puts "probe: cannot run: $message"
    exit 2
}
