r30: the mended RTL
===================

Two bugs sat in the RTL that revisions A and B were laid out from. The register
port's holding registers loaded the host's payload at the first ``clk_reg`` edge
inside a register reset, while the core could still start the old request for up
to two ``clk_core`` periods. And the forgetting hold, meant for a silent antenna,
engaged in ordinary operation, because with every antenna active the directions of
``P`` that no interferer excites settle near ``(1 - lambda)`` over the noise power,
which reaches the old level of 16.0 at -42 dBFS for ``m = 10`` and -30 dBFS for
``m = 6``. Under the hold the sweep and the gain used ``lambda = 1``, so the block's
memory grew with the noise floor and stopped following CONTROL.FORGET.

Register port
-------------

The bench's reset_reg run now cuts a CONTROL request with ``rst_reg_n`` 0.5 to
19.5 ns after the front end took it, over eight ``clk_core`` phases, with the host's
data, address or direction changed during the reset (632 trials). On the RTL as laid
out::

    payload trials, write data changed: 312, 208 completed, 49 not performed, 55 wrong
    payload trials, write address changed: 160, 101 completed, 29 not performed, 30 wrong
    payload trials, read turned to a write: 160, 0 completed, 132 not performed, 28 wrong
    BENCH FAIL: 2 misses in reset_reg

With the holding registers loading only while the synchronized register reset is
released (805e2fd) every trial completes once or not at all, and the run passes.
No other register that crosses between the domains has a guard that a reset clears
while the other side can still sample it.

The forgetting rule
-------------------

The first mend kept ``P 2^-e`` in the banks and halved it at the level, with the
hold left for the top of the scale. It was judged on the reference model, on a
scene of three narrowband interferers at -20 dBFS, a three-tap coupling of the
references into each coil that changes after 300 steps, and -50 dBFS of noise on
every channel, against float64 RLS on the same samples (the tracking cases):

==============================  ==============  ==============
rule                            tracking_m6     tracking_m8
==============================  ==============  ==============
float64 RLS                     22.6 dB         17.1 dB
old hold, revision A / B        4.0 / 4.1 dB    10.2 / 11.1 dB
matrix scale, revision A / B    22.0 / 22.5 dB  13.7 / 17.1 dB
==============================  ==============  ==============

Three choices of the top of the scale followed from model runs:

- A top of 8 was forced at first by the multiplier, which merges its last negation
  bits into bits 30 and 31 of the sweep's rounding constant ``2^(22+e) - 1``. The
  RTL and the model disagreed in 4 of 256 weight words of the quiet case at scale 9,
  through 1-LSB differences in four elements of ``pi``. The sweep now shifts the
  rounded ``-(q >> 22)`` by ``e`` instead, with the constant unchanged (48b84a0).
- With the scale free, a faint antenna at ``m = 0`` took it to 12, ``pi`` reached
  its full scale, and the matrix went indefinite within two steps. A top of
  ``m + 6`` keeps the noise-only part of ``pi`` near 32, and a step whose ``pi``
  reached 32 makes the next high diagonal hold instead of halve (da568b1).
- In the precision study's quiet scene at ``m = 4`` the top of ``m + 6`` still let
  revision B's matrix go indefinite at step 760 (890 with every antenna active). At
  ``m + 4`` neither run lost definiteness within 3,000 steps, and the forgetting held
  in 1,350 of them instead (6674e8e).

The precision study was rerun on the final rule. Revision B's healthy life in the
breakdown scene fell from 7,850 to 27,600 steps (old rule, with the hold on in about
three steps of four at ``m = 10``) to 5,750 to 9,175, because the forgetting now acts
in every step. Revision A's tracking_m8 trains 800 steps, beyond its about 650
healthy ones at ``m = 8``, so its bar in the bench is 4 dB below float64 and revision
B's 1 dB.

Function checks
---------------

``signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 4`` on
6674e8e (fn3)::

    PASS  bench        16 of 16 items passed, 122 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 785 s

Lines 99.6% and branches 98.9%, 28 of 30 mutants caught (18 of 20 in control). The
survivors are the four of r12 under new numbers (11, 31, 92 and 110), which the
proofs of ``make proofs`` cover: 9 of 9 PASS on the wrappers of f4a76cd, whose
sequencer copies share the new inputs, and every bad case fails. fn4 repeated the
checks with the final tracking cases (bench runs 52 s), and fn4b passed revision
B's lock, design and bench. CI passed 9 of 9 on a fresh clone of 00fbba2.

Layout
------

The flow started from synthesis on the mended RTL (6674e8e) in a worktree of its own
at 23:24 on 27 December (``make THREADS=8 final``, build linked to a folder of its
own), paused for the 16 minutes of CI:

=============================  ==============================================
stage                          figure
=============================  ==============================================
synthesis                      63,187 cells without buffers, 2,090,935 um2
placement                      HPWL 5.40 m after legalization
tree stage, repair on          setup -0.355 ns at u_engine.u_lane0.q_im_q[40]
placement parasitics           (the multiplier's product path), 333 endpoints
repair on the global route     setup -1.124 ns at u_engine.u_lane0.scaled_im_q[18],
                               TNS -432 ns, 1,461 endpoints; hold -0.363 ns
=============================  ==============================================

r16c's repair stage had ended at -0.62 ns on RTL 3c7a8d7. The worst endpoints now lay
in the lane's ``t`` stage, whose result passes the new shift by ``e``, the alignment,
the 44-bit ``t`` adder and the shift by ``m`` into ``scaled_re_q`` (the section *What
the lane's worst path is made of* below reads the worst of them). Before repair the
window register drove 0.428 pF with a 2.67 ns slew, because each of its bits now
feeds up to sixteen shifter inputs as well. The run was stopped there.

a7ebf48 then moved the shift by ``m`` behind the ``t`` register, in front of the
``s`` adder, which would leave the ``t`` stage as deep as before the matrix scale
(the results were the same bit for bit). The flow started again on it, and synthesis
gave 70,058 cells without buffers against 63,187, because the ``s`` stage feeds the
write-back word and multiplier B's operand copies and synthesis sized it up. The
floorplan sizes the die from the cell area, so the die grew to 2,857.92 x 1,905.12
um (5,444,602 um2, over the specification's 5,402,000 um2), and the power grid
stage stopped on its connectivity check::

    [ERROR PSM-0069] Check connectivity failed on VDD.

with rail pieces beside the notch (x 1,433.76 to 1,492.32 um) unconnected. The
change was reverted (0c80117), and the flow started a third time at 01:09 on
28 December, on RTL identical to 6674e8e's. Synthesis, floorplan, scan replacement
and the power grid gave the first start's databases again, so make took placement,
repair, spares, scan, the tree and the global route from it by their content
stamps and went on with the repair on the global route at 01:12. That repair
reproduced the first start's figures (setup -1.124 ns, TNS -432.4 ns), and its hold
pass ended at -0.029 ns with 33 hold buffers. The stage then drew the detailed
router's guides, where the global router reported congestion (GRT-0115), and
repaired on them:

=====================================  =========  ==========  =========
repair stage, r30c                     setup      TNS         hold
=====================================  =========  ==========  =========
after repair on the global route       -1.147 ns  -223.1 ns   -0.007 ns
on the guides, before repair           -2.130 ns  -631.6 ns   -0.410 ns
on the guides, after repair            -1.069 ns  -291.7 ns   -0.403 ns
=====================================  =========  ==========  =========

Every worst endpoint was in ``u_engine.u_lane0.scaled_re_q`` or ``scaled_im_q``.
runs/r30_repair.png shows the placement after this stage, drawn by
runs/layout_image.py from a DEF written from the stage's database.

.. image:: r30_repair.png

Detailed routing started at 02:46 (8 threads). Its first three iterations left
49,209, 17,637 and 15,819 markers, with 7.75 m of wire, and the session stop ended
it in the fourth (the section *Detailed routing, second start* has the rest). The
cost of the shift by ``e`` in the ``t`` stage stays open. Two ways out remain to be
judged: a pipeline stage for the
shift, which moves every cycle figure of the sweep by one, or shifting an operand
of the product instead, which costs precision that the study would have to show
is harmless.

A probe synthesized the second way in a scratch worktree (not committed): ``k`` shifted
by ``e`` on its way into multiplier A, whose operand loads once a row, and the
product window taken unshifted. OpenROAD timed both synthesized netlists at the slow
corner with ideal clocks and no wires (``report`` of the worst setup slack at each
group of lane registers):

=======================================  ================  ================
lane registers                           6674e8e           probe
=======================================  ================  ================
``scaled_re_q``                          0.382 ns          0.956 ns
``t_re_q``                               1.619 ns          2.459 ns
multiplier A's first product registers   0.443 ns          1.072 ns
multiplier A's operand registers         4.098 ns          2.612 ns
cells without buffers                    63,187            66,970
=======================================  ================  ================

The operand path has time to spare, but this synthesis came out 3,783 cells larger,
and the die, which the floorplan sizes from the cell area, already sits at the
specification's limit. No layout of the probe was made.

A model probe (a scratch subclass of the core, not committed) gave its precision:
``k >> e`` in place of the shifted product, on the tracking scene at ``m = 6`` and on
a 12,000-step scene that trains at every sample.

============================================  ===============================  ===============================
figure                                        as built                         ``k`` shifted
============================================  ===============================  ===============================
rejection, revision A, -50, -70, -90 dBFS     22.0, 23.0, 23.2 dB              22.0, 23.3, 23.4 dB
rejection, revision B, -50, -70, -90 dBFS     22.5, 24.3, 23.9 dB              22.8, 23.9, 24.0 dB
rejection, float64                            22.6, 24.1, 24.2 dB              the same
revision B positive definite until step       3,525 (m = 8), 9,750 (m = 10)    3,350 (m = 8), 8,725 (m = 10)
============================================  ===============================  ===============================

So the shifted ``k`` tracks as well and shortens revision B's healthy life by 5 to
11% in that scene.

Checks on the intermediate databases
------------------------------------

The sign-off's equivalence, RTL, crossing and structure checks read the final
database, which the mended RTL does not have yet. They ran as a probe on r30's
databases, with a scratch copy of signoff/emip.toml whose ``[files] odb`` named the
placed database (``--only crossings,structure,rtl,equiv -j 3``) and then the
scan-stitched one (``--only structure``)::

    PASS  equiv        6 of 6 items passed, 61 s
    PASS  crossings    5 of 5 items passed, 83 s
    PASS  rtl          6 of 6 items passed, 413 s
    PASS  structure    7 of 7 items passed, 24 s

On the placed database structure failed on the scan ports, which scan stitching
connects only in the next stage. These probes are not sign-off runs.

Detailed routing, second start
------------------------------

The session stop ended the first detailed route in its fourth iteration. The folder
kept its databases, and ``make THREADS=8 final`` in the worktree took every stage up
to the antenna stage by its content stamp and started detailed routing again at
04:09 on 28 December. At the same thread count its first three iterations gave the
same markers (49,209, 17,637 and 15,819). It did not converge: from the twelfth
iteration on it held between 134 and 453 markers, and after the thirtieth, the
flow's limit, at about 08:00, 158 remained (``5_route.drc.rpt``)::

    Short          Metal4  103      Metal Spacing  Metal5  18
    Short          Metal5   16      Cut Spacing    Via4    11
    Metal Spacing  Metal4   10

Every marker lies at the pin edge of the history bank ``u_history.u_hist0``
(x 105 to 890 um, y 1,065 to 1,184 um, pins on its bottom edge) and the bank above
it, between x 200 and 750 um and y 1,000 and 1,200 um. 102 of them name VSS and
46 VDD, which run upright on Metal4 in the bank's supply pins. The signal nets in
them run along the bank's bottom edge from placement buffers 1,200 to 1,450 um away,
for example::

    net20084  place20084 (sg13g2_buf_2) at x 1,546 um -> two a21oi_1 at x 321 and 331 um, y 1,043 to 1,047 um
    net20090  place20090 (sg13g2_buf_4) at x 1,581 um -> two a21oi_1 at x 108 and 136 um, y 1,043 to 1,047 um
    net21210  place21210 (sg13g2_buf_8) at y 1,028 um -> a nand3b_1 at y 1,342 um, across both banks

Most markers lie inside the bank's outline: Metal4 wires run upright over the bank
(``clknet_leaf_0_clk_core`` from y 1,067 to 1,184 um at x 742 um, ``net20090`` from
1,140 to 1,184 um at x 234 um) across its supply pins. The bank above it is mirrored,
so the pair's pins face outward and a net from below the pair to above it, such as
``net21210``, has to go round the pair's ends, since only Metal5 crosses the banks.
The global route stage ended with 44 overflows (42 gcells, at x 800 um and y 900 to
1,100 um and at the die's left edge). The fresh global route that the repair stage
draws for the detailed router, on the repaired netlist and with 0.3 on Metal3 and 0.1
on Metal5 in place of 0.25 and 0.05, ended with 515 (534 in the 523 gcells of its
report), vertical over the banks at x 200 to 500 um and horizontal at x 800 um. On RTL 3c7a8d7 the same route had 81 overflows in r16a, which the detailed router
cleared. A probe (r30-guides, OpenROAD, 8 threads, 12 minutes) routed the repair
stage's database afresh with the global route stage's adjustments (0.4, 0.25, 0.1 and
0.05), the bank edges and the same options::

    overflow: Metal2 2, Metal3 8, Metal4 2, Metal5 27, total 39 (38 gcells)
    where: horizontal at x 800 um, y 900 to 1,100 um (35); vertical at the die's left edge (4)
    wire: 9.36 m (the guides: 9.50 m)

The probe's script, run from the repository's root as ``R30_BUILD=<r30's build folder> openroad -no_init -exit -threads 8 probe.tcl``::

    set build_dir $::env(R30_BUILD)
    source flow/settings.tcl
    source $flow_dir/routing.tcl
    set_thread_count 8
    read_views
    read_db $build_dir/5_1_repair.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $global_route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
    puts "adjustments $global_route_adjustment"
    source $flow_dir/bank_edges.tcl
    global_route -congestion_iterations $global_route_iterations -allow_congestion -critical_nets_percentage 10 -congestion_report_file grt_adj.rpt -verbose

So the repaired netlist itself routes with few overflows and none over the bank pair;
the guides' 0.3 on Metal3 and 0.1 on Metal5 put them there. The flow takes those for
the guides because r15c's detailed route on guides of 0.25 and 0.05 still had 8,059
markers after five iterations (flow/grt_repair.tcl), so the next run has to be judged
on its detailed route, not on the overflow alone. A second probe (r30-drt3, the same
script with ``5_2_antenna.odb`` read in place of ``5_1_repair.odb`` and
``detailed_route -droute_end_iter 3 -output_drc drt3.drc.rpt -verbose 1`` after the
global route, 8 threads) gave 41 overflows and, after the detailed router's first
three iterations, 42,211, 13,434 and 12,480 markers, against r30's 49,209, 17,637 and
15,819 at the same thread count. It was stopped in its fourth iteration, so whether
those guides converge, and what they do to the lane's timing, is not known. The stage then began its antenna round
(10 antenna violations) with a new detailed route, which was at 298 markers in its
tenth iteration at 08:30 and was stopped at 08:32 in the next, since it was not converging.
Whatever it ends with, this database cannot pass sign-off's DRC and routing checks
until the bank's pin edge is cleared, so the ECO, touch-up, hold and final stages
and sign-off were not run on it.

What the lane's worst path is made of
-------------------------------------

The worst endpoint on the guides, ``u_engine.u_lane0.scaled_im_q[18]`` at
-1.069 ns, starts at ``u_engine.matrix_s_word[45]`` beside the S banks at the
bottom of the die, and its first net (``net38182``, a ``buf_16`` at y 166 um) runs
to the lane's gate at y 1,701 um. The global route gives that net 0.942 pF and the
gate after it 1.652 ns. The path then goes through the conjugation, the ``t`` adder
and the shift by ``m``, and not through the shift by ``e``; other endpoints of the
same group start at ``matrix_scale[0]`` and at the sequencer's ``group_im_q``. The
lane's ``t`` stage is spread along the top edge (its cells from x 1,352 to 2,226 um
on this path), between the S word at the bottom right and the W word at the top
left. A probe (OpenROAD, 2 threads) timed r30's repair-stage database on placement
estimates with the same wire parasitics instead of the global route::

    net38182: wire 0.335 pF, 0.112 ns to the gate (global route: 0.942 pF, 1.652 ns)
    scaled_im_q[18]: slack +0.747 ns (guides: -1.069 ns)
    whole design: worst setup -0.245 ns, TNS -0.885 ns (guides: -1.069 ns, -291.7 ns)

So most of the stage's miss is the detour of long nets on the global route, round
the banks, and the same congestion that leaves the markers above. The shift by
``e`` adds its four multiplexer levels to the paths from the product window and
from ``matrix_scale``, but it is not the worst path.

Global-route adjustments (r31)
------------------------------

The sign-off tool's notes for this kit report detailed routing in under half the
time with global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above. A probe (branch run-r31, f68d175) ran the global-route stage with 0.65, 0.5,
0.15 and 0.15 on r30's tree-stage database (6 threads), against the flow's 0.4, 0.25,
0.1 and 0.05::

    Metal2 overflow 1,753, Metal3 2,725, Metal4 1,810, Metal5 747: total 7,035 (r30: 515 on the guides)
    worst setup -9.132 ns, TNS -6,496 ns

It was stopped at the end of that stage. The banks leave too little capacity for
those adjustments here, as runs r15a and r15b had found for Metal3 and Metal5.

What went unchecked
-------------------

The mended RTL has no routed database without markers, and no sign-off, views, ECO
or revision B respin. Gate-level
simulation was not run on it. The probes above ran on 6674e8e's databases, before
the lane's retiming.
