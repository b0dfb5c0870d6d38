# Touch-up of emip_top after the ECO: clock-pin, electrical, setup and hold repair on the
# extraction of the ECO's own reroute
# The ECO (eco.tcl) repairs on the extraction of the routed database and estimates the
# nets that it changes. Its reroute of them then moves the timing: in run r22 it routed
# 5,673 nets again, and setup went from +0.001 ns before the reroute to -0.297 ns at
# sign-off, hold from +0.003 ns to -0.027 ns, with five slew pins over their limits. The
# worst path ran through an xnor2_1, which has no stronger drive, on a net that the
# reroute had lengthened to 186 fF. This stage repairs once more with the ECO's local
# means (eco_local.tcl) on the extraction of the ECO's database, which matched sign-off's
# worst slacks to the ps in r22, so that only a few nets change and are routed again.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/routing.tcl
set eco_stage 5_4_touchup
set eco_database $build_dir/5_3_eco.odb
source $flow_dir/eco_common.tcl
source $flow_dir/eco_local.tcl
source $flow_dir/clock_sinks.tcl
extract before $eco_database
report_summary "after the ECO, extracted"

set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 0}]
if {$eco_repair != 2} {
    puts "ECO: touch-up left out (ECO_REPAIR=$eco_repair)"
    write_db $build_dir/$eco_stage.odb
    exit
}
# The touch-up's own reroute moves slack too, though over far fewer nets: setup is
# repaired to touchup_setup_margin, and hold to the flow's hold margin.
set touchup_setup_margin 0.05
set before [snapshot]
remove_fillers
global_route -start_incremental -allow_congestion

# Clock pins: the ECO's clock delays come after its repair of slow clock pins (run r22:
# 171.7 ps at typical against 150 ps at two pins of u_engine.u_error.xi_result_q[40]).
repair_clock_fanout 8
repair_clock_sinks 0.16 40.0
sta::arrivals_invalid
report_summary "after the clock pins"
# Electrical limits, once with the scan-enable and test-mode trees' case analysis lifted
# (eco.tcl)
unset_case_analysis [get_ports {test_mode scan_en}]
repair_electrical_locally
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_electrical_locally
report_summary "after the electrical repair"
# Sizing only, without pin swaps (eco.tcl)
if {[sta::worst_slack -max] < $touchup_setup_margin} {
    repair_timing -setup -setup_margin $touchup_setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
}
report_summary "after sizing for setup"
repair_hold_at_loads $hold_margin [shift_hold_ends $eco_database $build_dir/$eco_stage.before.spef $hold_margin]
buffer_slow_stages 0.6
repair_electrical_locally

# Bank inputs near their slew limit
# The banks' inputs have the SRAM views' max_transition of 0.5952 ns at slow, and their
# drivers' nets are routed again here. The touch-up of r22's ECO left u_hist1's A_MEN at
# 0.604 ns after its reroute, which the session had read under the limit. Drivers of bank
# inputs above 95% of it take the next drive strength, or a buffer beside them where
# there is none (the write-data flops).
set bank_slew_limit 0.5952
set dbu [$block getDbUnitsPerMicron]
set sized 0
set buffered 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    if {[get_property $pin slew_max] < 0.95 * $bank_slew_limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set bigger [next_drive [get_property $cell ref_name]]
        if {$bigger ne ""} {
            replace_cell $cell $bigger
            incr sized
            continue
        }
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $electrical_buffer -net [get_full_name [get_nets -of_objects $driver]] \
            -location [list $x $y] -buffer_name eco_bankbuf -net_name eco_banknet
        incr buffered
    }
}
puts "ECO: $sized drivers of bank inputs sized up and $buffered buffered"

# Pins near their slew and capacitance limits
# Run r24's touch-up left u_engine.pi[56]/Q at 301.2 fF and u_hist3's A_DOUT[56] at
# 64.8 fF after its reroute, both under their limits in the session before it. Drivers
# of pins above 97% of a limit are sized up, or buffered beside them (a macro's beside
# its pin) where no stronger drive exists.
proc near_limit_drivers {check fraction} {
    set file $::build_dir/$::eco_stage.near_limit.rpt
    report_check_types $check -max_count 2000 -digits 4 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {\((MET|VIOLATED)\)$} $line]} continue
        if {[llength $line] != 5} { error "eco_touchup: unparsed line in the $check report: $line" }
        lassign $line name limit value
        if {$value < $fraction * $limit} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_full_name $driver]
        }
    }
    return [lsort -unique $drivers]
}
set sized 0
set buffered 0
foreach driver_name [lsort -unique [concat [near_limit_drivers -max_capacitance 0.97] [near_limit_drivers -max_slew 0.97]]] {
    set driver [get_pins $driver_name]
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set bigger [expr {[[$inst getMaster] isBlock] ? "" : [next_drive [[$inst getMaster] getName]]}]
    if {$bigger ne ""} {
        replace_cell $cell $bigger
        incr sized
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] isBlock]} {
        lassign [beside_macro_pin [sta::sta_to_db_pin $driver]] x y
    }
    insert_buffer -buffer_cell $electrical_buffer -net [get_full_name [get_nets -of_objects $driver]] \
        -location [list $x $y] -buffer_name eco_limitbuf -net_name eco_limitnet
    incr buffered
}
puts "ECO: $sized drivers near a slew or capacitance limit sized up and $buffered buffered"
report_summary "after repair, functional mode"

if {![reroute_changes $before]} exit

extract after $build_dir/$eco_stage.odb
report_summary "after the touch-up, extracted"
