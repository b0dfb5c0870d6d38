# Session, parasitics and reroute of the ECO stages on the routed database of emip_top
# Sourced at the top level by eco.tcl (stage 5_3_eco, the repair of what the repair on
# global routing left) and eco_touchup.tcl (stage 5_4_touchup, the repair of what the
# ECO's own reroute left). Each stage sets eco_stage, the prefix of its database, reports
# and parasitics, and eco_database, the database it starts from, before sourcing this.
set_thread_count $threads
read_views
read_db $eco_database
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
# Nets that repair changes are estimated with the fitted wire RC of each corner.
source $flow_dir/parasitics.tcl
set_flow_rc {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc report_summary {title} {
    puts "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Parasitics
# Extraction runs in its own session (extract.tcl), since it drops the router's patches
# from the database it runs on. The platform's extraction rules have one corner. Each
# corner reads it with its capacitance scale (layer_rc.tcl: 1.12 at slow, 0.88 at fast,
# as the sign-off SPEF of each corner has it); run r14d's ECO read both corners at the
# nominal one and saw setup 1.1 ns better than sign-off.
source $flow_dir/layer_rc.tcl
proc extract {tag database} {
    global flow_dir build_dir threads layer_rc_corner_scale eco_stage
    set spef $build_dir/$eco_stage.$tag.spef
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -exit -threads $threads $flow_dir/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        set scale [dict get $layer_rc_corner_scale $corner]
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $spef.$corner
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef.$corner}]} { error "no capacitance unit to scale in $spef" }
        read_spef -corner $corner $spef.$corner
    }
}

# Each instance's master, location and nets, to find what the repair changed
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# Legalization and reroute of what the repair changed, against the snapshot taken before
# it, inside an incremental global route. Returns 0 if nothing changed (the database is
# then written with fill as it stands), else 1 once the antenna rounds have written the
# stage's database.
proc reroute_changes {before} {
    global block build_dir flow_dir threads fill_cells detail_route_iterations eco_stage
    # Only new and resized cells move; every other cell keeps its place and its wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set after [snapshot]
    if {$before eq $after} {
        puts "ECO: nothing changed"
        global_route -end_incremental -allow_congestion
        filler_placement $fill_cells
        global_connect
        write_db $build_dir/$eco_stage.odb
        return 0
    }

    # Nets whose pins changed or moved lose their wires and are routed again.
    set touched {}
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
        lappend touched {*}[lindex $entry 2]
        if {[dict exists $before $name]} { lappend touched {*}[lindex [dict get $before $name] 2] }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} { lappend touched {*}[lindex $entry 2] }
    }
    set rerouted 0
    foreach name [lsort -unique $touched] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "ECO: [llength [lsort -unique $touched]] nets touched, $rerouted wires removed"
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/$eco_stage.congestion.rpt
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/$eco_stage.drc.rpt -drc_report_iter_step 1 -verbose 1

    # Antennas on the rerouted nets, as after the first route
    # The routed database is kept, and the antenna rounds run in a session of their own
    # (eco_antenna.tcl), which writes the stage's database. In this session the
    # incremental global route keeps its congested guides, and detailed_route after
    # repair_antennas stopped with DRT-0352 (run r15g); route.tcl's rounds, on a database
    # read afresh, routed.
    write_db $build_dir/$eco_stage.routed.odb
    set ::env(ECO_ANTENNA_DB) $build_dir/$eco_stage.routed.odb
    set ::env(ECO_STAGE) $eco_stage
    exec openroad -no_init -exit -threads $threads -log $build_dir/logs/${eco_stage}_antenna.log \
        $flow_dir/eco_antenna.tcl >@ stdout 2>@ stderr
    return 1
}
