# Synthesis of emip_top at the slow corner
source [file join [file dirname [info script]] settings.tcl]
yosys -import

set rtl_files $::env(RTL_FILES)
file mkdir $build_dir

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib(slow) {*}$sram_libs(slow)

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis
# ABC runs once, on the flat netlist with the kit's cells. The generic ABC pass inside
# synth is skipped, since it fixes a structure that the delay mapping can't undo.
synth -flatten -top $design -noabc
opt -purge

# Kept nets
set kept_file [open $build_dir/1_synth.keep w]
foreach name [tee -q -s result.string select -list w:* a:keep %i] {
    puts $kept_file [string map [list "$design/" ""] $name]
}
close $kept_file

# Flops
# Registers take the names of their outputs, so that equivalence and scan find them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# Logic mapping
# The area script maps for the clock period with map -B, which gave faster logic on this
# kit than the speed script.
set constraints $build_dir/1_synth.constr
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell $abc_driver"
puts $constraints_file "set_load $abc_load_ff"
close $constraints_file
abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} \
    -liberty $cell_lib(slow) -constr $constraints -D $clock_period_ps \
    {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
setundef -zero
splitnets
opt_clean -purge

# Ties and feed-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Reports
tee -o $build_dir/1_synth.check.rpt check
check -assert -mapped
tee -o $build_dir/1_synth.stat.rpt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib $sram_libs(slow) {list -liberty $lib}]]
set all_cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_dfrbp*]]
tee -o $build_dir/1_synth.nobuf.rpt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib $sram_libs(slow) {list -liberty $lib}]] t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
set summary [open $build_dir/1_synth.cells.rpt w]
puts $summary "cells $all_cells"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "cells_without_buffers [expr {$all_cells - $buffers - $ties - $macros}]"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
