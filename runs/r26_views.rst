r26: the views against flat timing
==================================

Revision A's views of r26 leave two gaps to flat timing. ``make compare-views``
fails at slow because the Liberty model's clock-to-output at ``cln_data[118]`` is
0.053 ns later than flat timing (limit 0.050 ns, typical +0.033, fast +0.023). The
views' latest flop at slow, 4.189 ns, also lies 0.28 ns before the own clock
check's 4.471 ns. We traced both with probe sessions in OpenROAD (2 threads) on
r26's views and final database. The sessions ran flat timing of the netlist view
on its SPEF, wrote the model again with the output load left out, and timed a
parent netlist in OpenSTA that holds nothing but the model. No flow stage was changed.

Clock-to-output
---------------

``cln_data[118]`` is driven straight from a hold delay cell, ``eco_hold42378``.
Flat timing at slow, without derates, at the SDC's 10 fF::

    0.00219  0.02795  0.12437  3.07817 v output328/X (sg13g2_buf_4)
             0.02795  0.00014  3.07831 v eco_hold42378/A (sg13g2_dlygate4sd3_1)
    0.01060  0.09520  0.62804  3.70635 v eco_hold42378/X (sg13g2_dlygate4sd3_1)
             0.09520  0.00044  3.70679 v cln_data[118] (out)

The model's ``cell_fall`` for that pin reads 3.70904 ns at 1 fF and 3.83422 ns at
23.4 fF, so it starts 2.25 ps above the flat arrival at 10 fF. That is exactly the
cell's slope (5.59 ps per fF) times the 0.4 fF from the net's own 0.6 fF of wire
to the first index point. ``write_timing_model`` takes the flat arrival with the
SDC's ``set_load 0.010 [all_outputs]`` in place and then adds the driver's delay
from the wire capacitance up to each index load, so the 10 fF is counted twice.
Written again from r26's database with ``set_load 0.0``, the same table starts at
3.65300 ns, and only the output tables change, by 12 to 56 ps at slow.

A parent reads the table at the net's total capacitance, which takes in the
model's output pin capacitance (the block's wire)::

    clk_core ^ -> cln_data[118] v
    Table is indexed by
      total_output_net_capacitance = 0.01060
    Table value = 3.76269

``make compare-views`` reads it at 10 fF alone, so where the block's wire to the
pin is long it comes out early: ``cln_data[61]`` has 18.0 fF of wire and reads
-0.045 ns in r26. The first case cancels part of the second, so r26 fails at slow
on the pin with the least wire. The figures are model less flat over the 340
clock-to-output arcs without derates, in ns:

========  ================  =======================  =================
corner    model             read by compare-views    read by a parent
========  ================  =======================  =================
slow      r26 views         -0.045 to +0.053         +0.011 to +0.057
slow      no output load    -0.096 to -0.001         -0.001 to +0.001
typical   r26 views         -0.021 to +0.033         +0.007 to +0.035
typical   no output load    -0.055 to -0.001         -0.001 to +0.001
fast      r26 views         -0.010 to +0.023         +0.005 to +0.024
fast      no output load    -0.034 to 0.000          -0.001 to +0.001
========  ================  =======================  =================

The other hypotheses were measured and dropped. Interpolation adds nothing,
because the table's index points are the driver's own (1, 23.4, 39 fF and on)
and flat timing reads the same table linearly between them (5.59 ps per fF on
both sides of 10 fF). The transition tables equal the flat slews at every load
measured from 1 to 108 fF. The flat figure of compare-views is the session's
first timing at the SDC's load and agrees with the probe to the ps (3.70679 ns).
The model's reading is the one that is off.

Clock arrival
-------------

Flat timing of the views at slow with the SDC's derates gives 4.1885 ns at
``u_engine.u_vectors.u_vec1.wdata_q[42]$_SDFF_PP0_/CLK`` without drivers, and
4.4708 ns once ``set_driving_cell -lib_cell sg13g2_buf_4 -pin X`` is put on the
two clock ports. That is the own clock check's 4.471 ns at the same flop, and
``clk_reg`` moves from 0.7484 to 1.0255 ns as the check's 1.025 ns. The views'
SPEF equals sign-off's but for the date line at every corner (typical also writes
its unit as ``1.0``), and the netlist view equals sign-off's byte for byte, so the
SPEF adds nothing to the gap. The head of the clock path, without and with the
driver::

    0.1485  0.0000  0.0000  0.0000 ^ clk_core (in)
            0.0423  0.0222  0.0222 ^ clkbuf_0_clk_core/A (sg13g2_buf_16)
    0.0799  0.0505  0.1249  0.1471 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)

    0.1485  0.2479  0.2031  0.2031 ^ clk_core (in)
            0.2536  0.0000  0.2031 ^ clkbuf_0_clk_core/A (sg13g2_buf_16)
    0.0799  0.0601  0.2205  0.4236 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)

==========================================================  ======
part of the gap at slow, with the 5% derate                 ns
==========================================================  ======
``buf_4`` into 148.5 fF, up to the root buffer's input      0.1809
root buffer, 0.254 ns input slew instead of 0.042 ns        0.0956
next buffer (0.060 ns instead of 0.051 ns), later stages    0.0058
SPEF and netlist, views against sign-off                    0
total                                                       0.2823
==========================================================  ======

Fix
---

Both changes went in together. The views stage writes the model from a copy of
the SDC without ``set_load`` (flow/views.tcl), and compare-views reads each output
table at the 10 fF load plus the model's capacitance of that pin. The views of
r26's revision A were then written again (``make views THREADS=2``, run r27,
about six minutes) and checked::

    slow clock_to_output without derates: 340 arcs, largest difference -0.011 ns at reg_rdata[0] (clk_reg, cell_rise)
    PASS compare_views slow, within 0.010 ns on constraints and 0.050 ns on clock-to-output
    typ clock_to_output without derates: 340 arcs, largest difference -0.007 ns at reg_rdata[0] (clk_reg, cell_rise)
    fast clock_to_output without derates: 340 arcs, largest difference -0.004 ns at reg_rdata[0] (clk_reg, cell_rise)

========  ==========================  ==========================
corner    clock-to-output, r26 views  clock-to-output, r27 views
========  ==========================  ==========================
slow      +0.053 (cln_data[118])      -0.011 (reg_rdata[0])
typical   +0.033 (cln_data[118])      -0.007 (reg_rdata[0])
fast      +0.023 (cln_data[118])      -0.004 (reg_rdata[0])
========  ==========================  ==========================

``make check-views`` passed at every corner in both modes, and ``make
check-views-case`` saw the read-back, the GDS and the comparison each fail on
their bad cases. The constraint arcs did not move (below 0.001 ns without
derates, -0.248 ns at slow with them).

Not checked
-----------

With models written without the output load alone, and the tables still read
at 10 fF, compare-views failed at slow (-0.096 ns at ``cln_data[61]``) and
typical (-0.055 ns) and passed at fast (-0.034 ns), so the two changes went in
together.

A load sweep by ``set_load`` within one session is not reliable here. In the first
probe, loads of 0 to 10 fF all gave the 10 fF arrival. In the second, once the
load had been changed, the port net's SPEF wire was no longer seen (3.70328 ns at
10 fF, against 3.70679 ns in a fresh session). The figures above come from each
session's first timing or from the written models.

The parent was timed only in OpenSTA, without parasitics of its own and only for
clock-to-output. The shift-mode timing, the model's constraint arcs at a parent
and the early side of the clock-to-output arcs with the new models were not
checked. The root buffer's slew part was measured for a ``buf_4`` edge only.
