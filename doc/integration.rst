Cowberry-EMIP integration notes
===============================

Cowberry-EMIP is delivered as one hard block, ``emip_top``, with an L-shaped
outline. This note is for the team that places it in the receive processor.

Outline and pins
----------------

The block's bounding box has an aspect of 3:2, and its southwest quarter is
notched out for the ADC deserializer and down-converter. The notch is a
keep-out on every layer of the block, and the LEF abstract shows the L by
obstructions that cover everything but the notch, so the neighbour may use
the notch on every layer.

===========================================  =====================================
pins                                         edge
===========================================  =====================================
smp_data[127:0], smp_clip[3:0] (coils)       notch, horizontal inner edge
smp_data[255:128], smp_clip[7:4]             notch, vertical inner edge
(references), smp_valid
seq_noise, seq_echo, clk_core, rst_core_n    notch, vertical inner edge, next to
                                             the inner corner
cln_data, cln_valid                          east
clk_reg, rst_reg_n, reg_*                    north, east of the notch line
test_mode, scan_en, scan_in, scan_out        north
===========================================  =====================================

Signals use Metal1 to Metal5. The supply pins (VDD, VSS) are on TopMetal2,
which the block's grid covers with straps over the whole L. TopMetal1 and
TopMetal2 above the block carry only its grid.

Timing at the ports
-------------------

The port budgets are the specification's. The block was timed with every
input driven by an ``sg13g2_buf_4`` and every output loaded with 10 fF,
because no drivers or loads were given. A neighbour with a weaker driver or a
longer wire must recheck the budget.

==============================  ==========================================
ports                           budget, from the mean clock arrival
==============================  ==========================================
smp_*                           input 2.6 ns on clk_core
seq_*                           input 2.9 ns on clk_core
cln_*                           output 3.65 ns on clk_core
reg_*                           input and output 9 ns on clk_reg
every port in scan shift        20 ns (half of the 40 ns shift period)
==============================  ==========================================

``clk_reg`` is asynchronous to ``clk_core``. The resets are asserted
asynchronously and must be held for at least 60 ns. ``test_mode`` and
``scan_en`` are static in operation and must be tied low or driven by the
chip's test controller.
