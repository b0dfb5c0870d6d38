# Bad floorplan: one SRAM turned to MY, and one cell moved into the notch
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation 100000 100000
        $inst setPlacementStatus PLACED
        break
    }
}
