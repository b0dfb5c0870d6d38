# Scan flops for emip_top, ahead of the power grid
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own
# name with the same connections. Until the chains are stitched, each scan input takes
# its own flop's output, because an open one is an unconstrained endpoint.
# The kept nets are dont_touch, which also blocks rebuilding their drivers, so the
# flag is lifted around the swap and set again after it.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
        $net setDoNotTouch 0
    }
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists scan_twin($name)]} continue
    set twin [$db findMaster $scan_twin($name)]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm $scan_enable_pin] connect $scan_enable
    [$inst findITerm $scan_data_pin] connect [[$inst findITerm Q] getNet]
    incr replaced
}

foreach net $kept_nets { $net setDoNotTouch 1 }

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left flops have no scan twin" }
puts "scan flops: $replaced"

set report [open $build_dir/2_scan.rpt w]
puts $report "scan flops $replaced"
close $report

write_db $build_dir/2_scan.odb
