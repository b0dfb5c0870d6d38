# Final database, DEF, netlist and GDS of emip_top
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_views
# The last database before the final stage, named by make: the last hold repair's for revision A,
# the antenna stage's for revision B
read_db $::env(FINAL_FROM)
set block [ord::get_db_block]

# Checks
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# GDS
# KLayout streams the DEF with the platform's layer map and the kit's cell and SRAM layouts.
# The SRAMs' empty bit-cell placeholders are allowed to stay empty.
set lefs [concat [list $tech_lef $cell_lef] $sram_lefs]
set gds_files [concat [list $cell_gds] $sram_gds]
exec $::env(PYTHON_EXE) $flow_dir/stream.py --tech $klayout_tech --map $klayout_map \
    --lef {*}$lefs --gds {*}$gds_files --allow-empty $sram_empty_cells \
    --top $design --ports [llength [$block getBTerms]] \
    $build_dir/6_final.def $build_dir/6_final.gds >@ stdout 2>@ stderr
