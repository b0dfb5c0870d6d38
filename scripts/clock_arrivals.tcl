# Clock arrival at every clk_core register clock pin of a database, one line a pin, for
# scripts/clock_arrivals.py to group by unit. Not a check: it judges nothing.
# usage: ARRIVALS_DB=db ARRIVALS_OUT=file [ARRIVALS_SPEF=spef | ARRIVALS_GLOBAL_ROUTE=1] openroad -no_init -exit scripts/clock_arrivals.tcl
# Without ARRIVALS_SPEF the wires are estimated with the flow's fitted RC, from placement
# or, with ARRIVALS_GLOBAL_ROUTE=1, from the database's global route.
# Slow corner, functional mode.

if {[catch {
    set script_dir [file dirname [file normalize [info script]]]
    source [file join $script_dir .. flow settings.tcl]
    source [file join $script_dir .. flow parasitics.tcl]
    define_corners slow
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $sram_masters { read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib }
    read_db $::env(ARRIVALS_DB)
    set ::clock_tree_built 1
    read_sdc $flow_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(ARRIVALS_SPEF)]} {
        read_spef $::env(ARRIVALS_SPEF)
    } else {
        set_flow_rc slow
        if {[info exists ::env(ARRIVALS_GLOBAL_ROUTE)] && $::env(ARRIVALS_GLOBAL_ROUTE)} {
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    set out [open $::env(ARRIVALS_OUT) w]
    set count 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        # As in the own clock check: keep a pin only if clk_core reaches it.
        if {"clk_core" ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match *INF $arrival]} { error "no arrival at [get_full_name $pin]" }
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell is_memory] ? "macro" : "register"}]
        puts $out [format "%.3f %s %s %s" $arrival $kind [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
        incr count
    }
    close $out
    if {!$count} { error "no clk_core register clock pin" }
    puts "clock_arrivals: $count pins"
} message]} {
    puts "clock_arrivals: cannot run: $message"
    exit 2
}
