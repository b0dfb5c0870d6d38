# Floorplan and scan targets of emip_top, held against the placed database

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    set passed 0
    set failed 0

    proc verdict {name ok {detail ""}} {
        global passed failed
        if {$ok} {
            incr passed
            puts "PASS $name"
        } else {
            incr failed
            puts "FAIL $name: $detail"
        }
    }

    proc polygon_points {polygon} {
        set points {}
        set vector [$polygon getPoints]
        for {set i 0} {$i < [$vector size]} {incr i} {
            set point [$vector get $i]
            lappend points [list [$point x] [$point y]]
        }
        return $points
    }

    proc l_area {points} {
        set area 0.0
        set count [llength $points]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] x0 y0
            lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
            set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
        }
        return [expr {abs($area) / 2}]
    }

    # Utilization at the floorplan
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $build_dir/2_floorplan.odb
    set block [[$floorplan_db getChip] getBlock]
    set core_area [l_area [polygon_points [$block getCoreAreaPolygon]]]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set floorplan_utilization [expr {100 * $used / $core_area}]
    verdict "utilization over the L core at the floorplan" \
        [expr {abs($floorplan_utilization - 100 * $utilization) <= 0.5}] [format "%.2f%%" $floorplan_utilization]

    # Placed design
    # CHECK_DB names another database, and CHECK_CASE a script that spoils it first.
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

    # Outline
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set half_x [expr {$width / 2}]
    set half_y [expr {$height / 2}]
    set expected [list [list 0 $half_y] [list $half_x $half_y] [list $half_x 0] \
        [list $width 0] [list $width $height] [list 0 $height]]
    set outline [lsort -unique [polygon_points [$block getDieAreaPolygon]]]
    verdict "outline is the bounding box less its southwest quarter" \
        [expr {[$die xMin] == 0 && [$die yMin] == 0 && $outline eq [lsort $expected]}] $outline
    set ratio [expr {double($width) / $height}]
    verdict "outline aspect 3:2" [expr {abs($ratio - 1.5) < 0.01}] [format "%.3f" $ratio]

    # Notch keep-out
    proc in_notch {box} {
        global half_x half_y
        expr {[$box xMin] < $half_x && [$box yMin] < $half_y && [$box xMax] > 0 && [$box yMax] > 0}
    }
    set found {}
    foreach row [$block getRows] {
        if {[in_notch [$row getBBox]]} { lappend found [$row getName] }
    }
    verdict "no rows in the notch" [expr {![llength $found]}] [lrange $found 0 4]
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [in_notch [$inst getBBox]]} { lappend found [$inst getName] }
    }
    verdict "no cells in the notch" [expr {![llength $found]}] [lrange $found 0 4]
    set found {}
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[in_notch $box]} { lappend found "[$net getName] [[$box getTechLayer] getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            if {$box ne "NULL" && [in_notch $box]} { lappend found [$net getName] }
        }
    }
    verdict "no wires or grid in the notch" [expr {![llength $found]}] [lrange $found 0 4]

    # Macros
    set macros {}
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MX}} { lappend found "[$inst getName] [$inst getOrient]" }
    }
    verdict "16 macros" [expr {[llength $macros] == 16}] [llength $macros]
    verdict "macro orientation R0 or MX" [expr {![llength $found]}] $found
    set found {}
    foreach inst $macros {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend found [$inst getName] }
    }
    verdict "macros fixed" [expr {![llength $found]}] $found

    # Pins
    # Each port has one side. The register port lies east of the notch line, and the
    # core clock, reset and sequencer gates within 100 um of the inner corner.
    set corner_reach [expr {100 * $dbu}]
    proc pin_side {box} {
        global width height half_x half_y
        if {[$box yMax] == $height} { return north }
        if {[$box xMax] == $width} { return east }
        if {[$box yMin] == 0} { return south }
        if {[$box xMin] == 0} { return west }
        if {[$box yMin] == $half_y && [$box xMax] <= $half_x} { return notch_horizontal }
        if {[$box xMin] == $half_x && [$box yMax] <= $half_y} { return notch_vertical }
        return inside
    }
    proc bit_of {name} {
        if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
        return -1
    }
    set signal_layers_allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
    set side_faults {}
    set layer_faults {}
    set supply_faults {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        set pins [$term getBPins]
        if {[$term getSigType] in {POWER GROUND}} {
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend supply_faults $name }
                }
            }
            if {![llength $pins]} { lappend supply_faults "$name has no pin" }
            continue
        }
        if {[llength $pins] != 1} {
            lappend side_faults "$name has [llength $pins] pins"
            continue
        }
        set pin [lindex $pins 0]
        set box [$pin getBBox]
        set side [pin_side $box]
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $signal_layers_allowed} { lappend layer_faults $name }
        }
        set bit [bit_of $name]
        set expected ""
        switch -glob -- $name {
            clk_core - rst_core_n - seq_* { set expected notch_vertical }
            smp_valid { set expected {notch_horizontal notch_vertical} }
            smp_data* { set expected [expr {$bit < 128 ? "notch_horizontal" : "notch_vertical"}] }
            smp_clip* { set expected [expr {$bit < 4 ? "notch_horizontal" : "notch_vertical"}] }
            cln_* { set expected east }
            clk_reg - rst_reg_n - reg_* { set expected north }
            test_mode - scan_* { set expected north }
        }
        if {$expected eq ""} {
            lappend side_faults "$name has no side"
        } elseif {$side ni $expected} {
            lappend side_faults "$name on $side"
        } elseif {$name in {clk_reg rst_reg_n} || [string match reg_* $name]} {
            if {[$box xMin] < $half_x} { lappend side_faults "$name west of the notch line" }
        } elseif {$name in {clk_core rst_core_n seq_noise seq_echo}} {
            if {$half_y - [$box yMax] > $corner_reach} { lappend side_faults "$name far from the inner corner" }
        }
    }
    verdict "pin sides" [expr {![llength $side_faults]}] [lrange $side_faults 0 7]
    verdict "signal pins on Metal1 to Metal5" [expr {![llength $layer_faults]}] [lrange $layer_faults 0 7]
    verdict "supply pins on $supply_pin_layer" [expr {![llength $supply_faults]}] $supply_faults

    # Routing layers
    # Routed wires are judged at sign-off, so the flow's layer settings are held here.
    set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    set faults {}
    foreach range [list $signal_layers $clock_layers] {
        lassign [split $range -] low high
        if {[lsearch $order $low] < 0 || [lsearch $order $high] < 0 || [lsearch $order $high] > 4} {
            lappend faults $range
        }
    }
    verdict "signal routing on Metal1 to Metal5" [expr {![llength $faults]}] $faults

    # Scan readiness
    # Every flop is a scan flop or has one of the same footprint, and the scan ports exist.
    set twins {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
    set faults {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master] && $master ni $twins} { lappend faults "[$inst getName] $master" }
        if {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} { lappend faults "[$inst getName] $master" }
    }
    verdict "flops ready for scan" [expr {![llength $faults]}] [lrange $faults 0 4]
    set scan_ports 0
    foreach term [$block getBTerms] {
        if {[string match {scan_in\[*\]} [$term getName]] || [string match {scan_out\[*\]} [$term getName]]} { incr scan_ports }
    }
    verdict "eight scan chains at the ports" [expr {$scan_ports == 16}] $scan_ports

    puts "$passed passed, $failed failed"
    if {$failed} { exit 1 }
} message]} {
    puts "check_floorplan could not run: $message"
    exit 2
}
exit 0
