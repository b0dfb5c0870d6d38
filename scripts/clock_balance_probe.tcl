# Probe of a clock tree balanced by branch and by leaf, on r26's tree-stage database.
# Not a flow stage and not a check: it judges nothing, and the flow does not read it.
# Run record: r26, where the clock spread comes from (section "A fifth attempt").
#
# usage, one session a step, BUILD_DIR a scratch folder of its own:
#   PROBE_STEP=tree   PROBE_FROM=<build>/4_cts.odb PROBE_TARGET=3.10 BUILD_DIR=<dir> openroad -no_init -exit scripts/clock_balance_probe.tcl
#   PROBE_STEP=grt    BUILD_DIR=<dir> openroad -no_init -exit scripts/clock_balance_probe.tcl
#   PROBE_STEP=leaves BUILD_DIR=<dir> PROBE_TARGETS="3.5 3.6 3.7 3.8" openroad -no_init -exit scripts/clock_balance_probe.tcl
# tree:   measures the spread of the clk_core register clock pins on placement estimates,
#         delays each clock gate whose registers' mean lies more than 0.05 ns before
#         PROBE_TARGET by sg13g2_buf_8 stages in front of its clock pin, legalizes,
#         measures again and writes BUILD_DIR/4_cts.odb.
# grt:    runs the flow's global-route stage (flow/grt.tcl) on BUILD_DIR/4_cts.odb and
#         measures on global-route parasitics.
# leaves: reads BUILD_DIR/5_1_grt.odb and counts, for each target, the buf_8 stages
#         (0.11 ns each) that would bring every leaf net's registers to it. It inserts none.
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
        read_db [expr {$step eq "tree" ? $::env(PROBE_FROM) : "$build_dir/5_1_grt.odb"}]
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
        } else {
            error "unknown PROBE_STEP $step"
        }
    }
} message]} {
    puts "probe: cannot run: $message"
    exit 2
}
