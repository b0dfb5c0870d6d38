# Block views of emip_top at one corner: SPEF and Liberty, and at the slow corner also
# the LEF abstract and the netlist
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root_dir/build/views"}]
file mkdir $views_dir $views_dir/work

# One corner a session
# With several corners loaded, every view gets the slow corner's clock-to-output.
set suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
set suffix(typ) {typ_1p20V_25C typ_1p20V_25C}
set suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
lassign $suffix($corner) cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters { read_liberty $sram_dir/lib/${master}_$sram_suffix.lib }
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Parasitics
# The platform's extraction rules have one corner. Sign-off reads the slow corner at 1.12
# times their capacitance and the fast corner at 0.88 (the unit line of each corner's
# SPEF), so each view's SPEF carries its corner's scale from layer_rc.tcl. Views written
# at the nominal scale put r15h's latest flop at 4.38 ns at slow without derates, where
# the own clock check on sign-off's SPEF reads 5.01 ns. The SPEF is read before the
# constraints, so that the mean clock arrivals come from it.
source $flow_dir/layer_rc.tcl
set scale [dict get $layer_rc_corner_scale $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/work/$design.$corner.nominal.spef
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $views_dir/work/$design.$corner.nominal.spef > $views_dir/$design.$corner.spef
if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $views_dir/$design.$corner.spef}]} { error "no capacitance unit to scale in the SPEF" }
file delete $views_dir/work/$design.$corner.nominal.spef
read_spef $views_dir/$design.$corner.spef

# Constraints without the input drivers
# write_timing_model counts a port's driving cell into every arc from it, so the parent
# would see that delay twice. The Liberty is written from the SDC less set_driving_cell.
set sdc_in [open $flow_dir/constraints/func.sdc]
set model_sdc $views_dir/work/func_no_drivers.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out "# func.sdc without set_driving_cell, written by flow/views.tcl"
foreach line [split [read $sdc_in] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out

# The model is written without the output load as well. write_timing_model starts each
# output table from the flat arrival at the SDC's load and adds the driver's delay up to
# every index load, so r26's views counted the 10 fF twice (53 ps at cln_data[118] at slow).
# func_no_drivers.sdc keeps the load for the comparison with flat timing.
set no_load_sdc $views_dir/work/func_model.sdc
set sdc_in [open $model_sdc]
set sdc_out [open $no_load_sdc w]
puts $sdc_out "# func.sdc without set_driving_cell and set_load, written by flow/views.tcl"
foreach line [lrange [split [read $sdc_in] "\n"] 1 end] {
    if {![regexp {^\s*set_load\s} $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $no_load_sdc
set_propagated_clock [all_clocks]

# Liberty
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/$design.$corner.lib

if {$corner ne "slow"} { exit }

# Netlist
write_verilog -remove_cells $fill_cells $views_dir/$design.v

# LEF abstract
# write_abstract_lef covers the bounding box, so the abstract is written here instead. Its
# obstructions cover the L on every layer and leave the notch free for the neighbour.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set lef [open $views_dir/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
foreach term [$block getBTerms] {
    set name [$term getName]
    set direction [string map {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$term getIoType]]
    puts $lef "  PIN $name\n    DIRECTION $direction ;"
    if {[$term getSigType] in {POWER GROUND}} { puts $lef "    USE [$term getSigType] ;" }
    foreach pin [$term getBPins] {
        puts $lef "    PORT"
        foreach box [$pin getBoxes] {
            puts $lef [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;\n      RECT %.3f 0.000 %.3f %.3f ;" \
        $layer $notch_y $width $height $notch_x $width $notch_y]
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
