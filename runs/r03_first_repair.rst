r03: First full-size placement and a stalled repair
====================================================

The first run on the full RTL (from the working tree at 05:04, between 1bbce3a and
a4651f8) went through synthesis, floorplan, grid, placement and setup repair at the
slow corner with 5% OCV and 0.22 ns of uncertainty, at 7.30 ns.

Size
----

================================  ===========  ============================
figure                            value        note
================================  ===========  ============================
cells without buffers (synth)     60,788       estimate: about 32,000
buffers from ABC                  63,112       removed at the floorplan
flops                             6,634
cell area without buffers         859,124 um2  estimate: about 0.55 mm2
die                               2,767 x 1,845 um
cells after placement             91,205       incl. 8,862 ties, 21,555 buffers
================================  ===========  ============================

The die follows from the netlist at 53% over the L, so it is about 10% wider than the
planned 2,520 um. The sign-off size bar (1.5 times the estimate, 48,000 cells) is
exceeded by the synthesized netlist. Every flop without a reset takes its own tie cell
for RESET_B, which accounts for most of the tie-high cells.

Repair
------

Placement ended at -4.32 ns WNS and -1220 ns TNS over 907 endpoints. Repair over all
failing endpoints brought the worst path to -3.03 ns within about 100 passes and then
stalled::

       0* |   0 |   0 |   0 | 0 |   0 | +0.0% | -4.316 | -434.9 | -1220.1 | 907 | u_engine.a_im_sum\[34\]$_DFF_P_/D
     110* |   2 |  47 |  34 | 0 |  31 | +0.0% | -3.089 | -406.3 | -1090.7 | 907 | u_engine.a_re_carry\[36\]$_DFF_P_/D
    1260* |  12 | 240 | 196 | 0 | 113 | +0.1% | -3.030 | -381.8 | -1384.5 | 907 | u_engine.a_im_sum\[28\]$_DFF_P_/D

We stopped it after 30 minutes. The failing paths are logic depth in the RTL, which
repair can't shorten (grouped by start and end register, at placement):

========  =====  =============================================  ==========================
slack ns  paths  from                                           to
========  =====  =============================================  ==========================
-4.32     47     ``u_engine.u_sequencer.tok_valid``             ``u_engine.a_im_sum``
-3.78     10     ``u_lane0.u_multiplier_a.u_im_second.b``       ``u_engine.a_im_sum``
-2.65     120    ``u_engine.u_sequencer.count_q``               ``u_error.coil[*].sum_im_q``
-1.79     32     ``u_engine.u_sequencer.tok_valid``             ``u_multiplier_a.u_im_first.a``
-1.09     31     ``u_engine.u_sequencer.tok_valid``             ``u_engine.u_gain.u_odd_q``
========  =====  =============================================  ==========================

Repair now works on the worst tenth of the failing endpoints only, which keeps its time
within minutes while the RTL still misses by more than a nanosecond.
