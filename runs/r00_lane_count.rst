r00: Cell count at one and two lanes
====================================

We synthesized the first full-size RTL (commit a4651f8) at both lane counts
with the flow's synthesis script (flow/synth.tcl, kit slow Liberty, the ABC
script that maps for the 7.30 ns period), changing only the top parameter
``LANES``. Counts exclude the 16 macros; "without buffers" also leaves out the
buffers and ties that ABC inserts for the period.

=========  ===========  ================  =====  ================================
LANES      cells        without buffers   flops  cell area without buffers (mm2)
=========  ===========  ================  =====  ================================
1          127,283      62,454            6,679  0.879
2          205,171      100,893           7,871  1.248
=========  ===========  ================  =====  ================================

One lane is nearest the estimate of about 32,000 cells, so ``LANES = 1`` is
built. Even so the block is about twice the estimate. The lane alone is about
26,000 cells before buffering (the engine synthesized on its own with the area
mapping), and its 32 by 32 complex multiplier is 16,000 of them, because the
arithmetic of the specification needs full 32-bit operands for ``k pi*``,
``k xi*`` and ``r pi``. The kit has no full-adder cell, so each carry-save
adder takes several cells.

The second lane would add about 38,000 cells and still could not train on
every sample (the weight pass stays at 128 cycles), so nothing is gained for
the cost.

Not checked: the two-lane netlist was neither simulated nor placed.
