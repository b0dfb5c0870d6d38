# Bad spares: one full cluster removed and one spare gate input left open
set block [ord::get_db_block]
set victim {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9x]+)_} [$inst getName] -> cluster]} {
        set victim $cluster
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match "spare_${victim}_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_*_or4_1_* [$inst getName]]} {
        set iterm [$inst findITerm A]
        [$iterm getNet] setDoNotTouch 0
        $inst setDoNotTouch 0
        $iterm disconnect
        break
    }
}
