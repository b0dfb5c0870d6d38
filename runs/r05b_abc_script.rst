r05b: ABC script and the cell count
====================================

Synthesis maps with ABC's area script (``strash; dch; map -B 0.9; topo; stime -c;
buffer -c; upsize -c; dnsize -c``) at the 7.30 ns period, which maps for delay and gave
faster logic on this kit than the speed script. Its cost is the cell count, and the
sign-off size bar for this block is 48,000 logic cells, buffers and ties aside. We
synthesized the committed RTL (a4651f8) once more with the ORFS speed script in its
place to see how far apart the two are.

==============================  ===========  ============
netlist of a4651f8              area script  speed script
==============================  ===========  ============
cells without buffers           62,454       51,345
buffers                         64,811       53,699
cell area without buffers       879,129 um2  825,639 um2
==============================  ===========  ============

The speed script saves 18% of the cells and 6% of the area, and both netlists are over
the bar. Since the cells come from the multipliers and from 6,679 flops (7,942 after the
lane rework), the count must come down in the RTL. The flow keeps the area script. The
speed netlist was not placed, so its timing is not known here.
