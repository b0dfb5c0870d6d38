# Hand-off views of emip_top read back by OpenROAD at one corner and in one mode
# usage: CHECK_CORNER=slow|typ|fast CHECK_MODE=func|shift openroad -no_init -exit scripts/check_views.tcl
# VIEWS_DIR names the views (build/views by default); CHECK_CASE is a sed script applied to a copy of the LEF.

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
    set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
    set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root_dir/build/views"}]
    set lef_file $views_dir/$design.lef
    set lib_file $views_dir/$design.$corner.lib
    set netlist $views_dir/$design.v
    set spef $views_dir/$design.$corner.spef
    set sdc $views_dir/$design.$mode.sdc
    foreach file [list $lef_file $lib_file $netlist $spef $sdc] {
        if {![file exists $file]} { error "no $file" }
    }
    set work [file join $views_dir work check_${corner}_$mode]
    file mkdir $work
    if {[info exists ::env(CHECK_CASE)]} {
        exec sed -f $::env(CHECK_CASE) $lef_file > $work/$design.lef
        set lef_file $work/$design.lef
    }
    set misses {}

    # LEF abstract
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_lef $lef_file
    set master [[ord::get_db] findMaster $design]
    array set view_pins {}
    set supplies {}
    if {$master eq "NULL"} {
        lappend misses "LEF: no macro $design"
    } else {
        if {[$master getType] ne "BLOCK"} { lappend misses "LEF: class [$master getType], not BLOCK" }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
                continue
            }
            set view_pins(LEF,[$mterm getName]) [string tolower [$mterm getIoType]]
            if {![llength [$mterm getMPins]]} { lappend misses "LEF: pin [$mterm getName] has no shape" }
        }
        puts [format "LEF: %s, %.3f x %.3f um, %d signal pins" $design \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [array names view_pins LEF,*]]]
    }

    # Liberty model
    read_liberty $lib_file
    set model_cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$model_cell eq ""} {
        lappend misses "Liberty: no cell ${design}_$corner/$design"
    } else {
        # get_lib_pins lists each bus beside its bits, so names with bits of their own are left out.
        set lib_ports [get_lib_pins -quiet ${design}_$corner/$design/*]
        set names [lmap pin $lib_ports { get_property $pin name }]
        foreach pin $lib_ports name $names {
            if {[lsearch -glob $names "$name\\\[*"] >= 0 || $name in $supplies} continue
            set view_pins(Liberty,$name) [get_property $pin direction]
        }
        puts "Liberty: ${design}_$corner/$design, [llength [array names view_pins Liberty,*]] pins"
    }

    # Netlist on the corner's cells
    set suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
    set suffix(typ) {typ_1p20V_25C typ_1p20V_25C}
    set suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
    lassign $suffix($corner) cell_suffix sram_suffix
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master_name $sram_masters { read_liberty $sram_dir/lib/${master_name}_$sram_suffix.lib }
    read_verilog $netlist
    link_design $design
    array set netlist_ports {}
    foreach port [get_ports *] {
        set netlist_ports([get_full_name $port]) [get_property $port direction]
    }
    puts "netlist: [llength [get_cells *]] instances, [array size netlist_ports] ports"

    # Ports of the three views
    foreach name [lsort [array names netlist_ports]] {
        foreach view {LEF Liberty} {
            if {![info exists view_pins($view,$name)]} {
                lappend misses "$view: no pin $name"
            } elseif {$view_pins($view,$name) ne $netlist_ports($name)} {
                lappend misses "$view: pin $name is $view_pins($view,$name), the netlist's $netlist_ports($name)"
            }
        }
    }
    foreach key [lsort [array names view_pins]] {
        lassign [split $key ,] view name
        if {![info exists netlist_ports($name)]} { lappend misses "$view: pin $name is not in the netlist" }
    }

    # Parasitics
    # Spare cells, dummy clock loads and the unread top write byte drive nets without loads,
    # which have no wires to annotate. Every driver of a net with a load must be annotated.
    read_spef $spef
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} { error "no annotation report" }
    set loaded {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins -quiet $name]] \
            : [get_nets -quiet $name]}]
        if {$net in {"" NULL}} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} { lappend loaded $name }
    }
    puts "SPEF: $unannotated drivers unannotated, [llength $loaded] of them with loads"
    if {[llength $loaded]} { lappend misses "SPEF: unannotated drivers with loads: [lrange $loaded 0 4]" }

    # Constraints
    # The SDC view was written by write_sdc from the final database, so read on the netlist
    # and written again it must give the same commands.
    set ::clock_tree_built 1
    read_sdc $sdc
    write_sdc -no_timestamp $work/$design.$mode.sdc
    set original [lsort [lsearch -all -inline -not -regexp [split [exec cat $sdc] "\n"] {^#|^\s*$}]]
    set again [lsort [lsearch -all -inline -not -regexp [split [exec cat $work/$design.$mode.sdc] "\n"] {^#|^\s*$}]]
    set lost 0
    foreach line $original {
        if {[lsearch -exact -sorted $again $line] < 0} {
            if {$lost < 5} { lappend misses "SDC: lost on the netlist: $line" }
            incr lost
        }
    }
    if {$lost > 5} { lappend misses "SDC: [expr {$lost - 5}] more lines lost" }
    puts "SDC: $mode, [llength $original] commands, [expr {[llength $original] - $lost}] read back"

    if {[llength $misses]} {
        foreach miss [lrange $misses 0 19] { puts "  $miss" }
        if {[llength $misses] > 20} { puts "  and [expr {[llength $misses] - 20}] more" }
        puts "FAIL check_views $corner $mode"
        exit 1
    }
    puts "PASS check_views $corner $mode"
} message]} {
    puts "check_views could not run: $message"
    exit 2
}
exit 0
