r11: First pass from RTL to GDS
===============================

The final RTL (3c7a8d7) went through every stage of the flow of 196cbc3 and later
commits named below, with the macro arrangement of r10's last column: synthesis,
floorplan, scan replacement, grid, placement and repair on 8 threads, spares, scan
stitching and the clock tree, global route on 8 threads, then antennas, fill and
detailed route on 12 threads. Timing in the flow is at the slow and fast corners with
5% OCV and 0.22 ns of setup uncertainty.

.. image:: r11_placement.png

==========================================  ==============================================
figure                                      r11
==========================================  ==============================================
die, utilization over the L at floorplan    2,846 x 1,898 um, 52.9%
cells without buffers after synthesis       68,055 (8,628 flops)
setup WNS / TNS after placement             -0.60 ns / -14.2 ns
setup WNS after placement repair            +0.001 ns
scan chains                                 8, 1,078 or 1,079 flops
spare clusters, coverage, area              352, 73.6 um, 3.88% of 1,307,466 um2
setup WNS after the tree and repair         -0.053 ns (TNS -0.21 ns)
hold WNS after the tree and repair          +0.028 ns
clock latency at the slow corner            1.19 to 4.45 ns (macros early by design)
global-route overflow                       5,057 (4,527 on zero-capacity gcells)
setup WNS on global-route parasitics        -9.27 ns (TNS -2,018 ns)
antenna violations after global route       539 nets, 609 pins (no diode repair)
detailed-route markers, rounds 0, 1, 3, 9    55,242 / 16,667 / 2,567 / 1,734 (12 threads)
==========================================  ==============================================

Placement and the clock tree closed within 0.06 ns. On global-route parasitics setup
misses by 9.3 ns, because some nets that the router took round the banks carry 0.6 pF
behind a single flop or gate (``u_engine.matrix_w_word[44]`` drives 0.658 pF with 4.0 ns
of slew, ``5_1_grt.paths.rpt``)::

    2    0.658    4.010    2.174    6.505 ^ u_engine.matrix_w_word[44]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2    0.590    7.612    4.770   14.953 ^ _246899_/Y (sg13g2_a21oi_1)
                                    -9.267   slack (VIOLATED)

Repair on these parasitics and diode repair both stalled (r10), so this pass leaves
them to the next placement. The ECO stage, written for the last violations, reports
instead of repairing when setup misses by more than 1 ns.

Sign-off levels on this pass, each an --only or --early run (PARTIAL, no sign-off):
lock, design, bench, coverage and mutants pass on the tree at eb71264 (mutants 28 of
30 and 18 of 20, lines 99.2%, branches 97.9%); size, structure, equiv, crossings and
gatesim pass on this pass's clock-tree database (``--early``-style configuration with
that database as the final one; gatesim 24 of 24 items).

Detailed routing ran on 12 threads. Rounds 0 to 2 took 12 to 15 minutes each and
rounds 3 to 8 between 3 and 8 minutes, and the markers fell to 1,860. Round 9 took 21
minutes for 1,734 markers, and round 10 had run 30 minutes when the route was stopped.
Nearly every marker left is a Metal4 short over a bank, where the global route put wires
that have no track::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      0      7      0
    Metal Spacing        8      0    162      0     45
    Short                5      1   1462      0     44

These cannot clear while the guides cross the banks, and the six remaining rounds would
have taken about three hours, so the pass was stopped there and replaced by r12, whose
floorplan routes globally without overflow. The ECO, the final GDS, the hand-off views
and the whole sign-off run never ran on r11, so its timing on extracted parasitics and
the electrical, routing, antenna, DRC, LVS, IR-drop and power classes are not judged.

Own checks on this pass: the scan flush of the clock-tree netlist returned the pattern
after 1,078 or 1,079 flops on every chain (SCAN FLUSH PASS) and failed its bad case (a
scan input tied low: chain 2 never returned the pattern); the spare check passed 8 of 8
on the tree's database and failed 2 of 8 on its bad case; the floorplan check passed 15
of 15.
