# Metal5 behind the edge straps of the banks, sourced before global routing
# Metal4 over a bank is all supply pin and obstruction, so a Metal5 track behind the strap
# nearest a long edge can be reached only from the bank's ends. The global router still
# counts such tracks in the gcells on that edge and puts Via4s there, which the detailed
# router can only land on a supply pin (r12: net18050 to VSS on VSS! of A3). Metal5 behind
# that strap is blocked to one gcell's depth (15 Metal2 pitches) from each long edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set edge_depth [expr {round(7.2 * $dbu)}]

set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getWireShapeType] ne "STRIPE"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set edge_blockages 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set x0 [$outline xMin]
    set y0 [$outline yMin]
    set x1 [$outline xMax]
    set y1 [$outline yMax]
    set lower_strap_top {}
    set upper_strap_bottom {}
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
        if {$sy0 < $y0 + $edge_depth && ($lower_strap_top eq "" || $sy1 < $lower_strap_top)} { set lower_strap_top $sy1 }
        if {$sy1 > $y1 - $edge_depth && ($upper_strap_bottom eq "" || $sy0 > $upper_strap_bottom)} { set upper_strap_bottom $sy0 }
    }
    if {$lower_strap_top ne "" && $lower_strap_top < $y0 + $edge_depth} {
        odb::dbObstruction_create $block $metal5 $x0 $lower_strap_top $x1 [expr {$y0 + $edge_depth}]
        incr edge_blockages
    }
    if {$upper_strap_bottom ne "" && $upper_strap_bottom > $y1 - $edge_depth} {
        odb::dbObstruction_create $block $metal5 $x0 [expr {$y1 - $edge_depth}] $x1 $upper_strap_bottom
        incr edge_blockages
    }
}
puts "Metal5 blockages behind edge straps: $edge_blockages"
