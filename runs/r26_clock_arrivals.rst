r26: where the clock spread comes from
=======================================

The own clock check misses the specification's skew budget on r26's final database:
1.964 ns at slow against 0.50 ns (specification, section *Clock tree*). This record
reads r26's databases at three points of the flow and finds at which stage the spread
arises. No stage was rerun and nothing in the flow was changed.

``scripts/clock_arrivals.tcl`` writes the late rising arrival at every ``clk_core``
register clock pin in functional mode at the slow corner, keeping only pins that
``clk_core`` reaches, as the own clock check does, and ``scripts/clock_arrivals.py``
groups them by unit. Both were run on these databases (OpenROAD, 3 to 4 threads):

==============================  ==============================================  ==========  ============  ========
database                        parasitics                                      earliest    latest        spread
==============================  ==============================================  ==========  ============  ========
4_cts.odb (tree stage)          placement estimate with the flow's fitted RC    2.474 ns    3.317 ns      0.843 ns
5_route.odb (before the ECO)    the ECO stage's own extraction of it (slow)     2.506 ns    4.371 ns      1.865 ns
6_final.odb                     sign-off's slow SPEF of r26                     2.507 ns    4.471 ns      1.964 ns
==============================  ==============================================  ==========  ============  ========

8,564 register clock pins take part in each (macros are left out, as in the own
check). The final figure equals the own check's. Percentiles (1st, 5th, 50th, 95th,
99th) in ns::

    tree stage   2.570 2.614 2.914 3.223 3.309
    routed       2.631 2.688 3.120 3.760 4.026
    final        2.639 2.727 3.199 3.772 4.026

Causes
------

1. **The tree stage already misses the budget** (0.843 ns, as review row DR-14
   found on r12's tree: 0.87 ns). The builder leaves the gated subtrees at different
   latencies. The sample word gate's registers average 2.610 ns and the error unit's
   coil sums 2.650 to 2.832 ns, while the result gates of the error unit average
   3.221 to 3.237 ns and the vector banks' wrappers 3.281 to 3.303 ns.
2. **Routing adds most of the rest** (from 0.843 to 1.865 ns). Between the tree and the
   routed database the median pin moves by +0.145 ns, the 95th percentile by +0.603 ns
   and the most by +1.678 ns. The units that move most are those whose branches run
   to the banks' taps and pin channels: the vector wrappers (+0.51 and +0.63 ns on
   average), the error unit's result gates (+0.45 to +0.59 ns), the register port's
   front end (+0.58 ns), the weight wrapper W0 (+0.47 ns) and the matrix wrappers
   (+0.22 to +0.42 ns). The sample unit and the coil sums move by 0.07 to 0.10 ns.
   The tree is built on placement's straight wires, and the routed trunk nets detour
   round the banks (specification, section *Clock tree*); the repair stage's buffers
   beside slow clock pins then add their own delay. This is the effect that review
   rows DR-15, DR-16 and DR-20 describe.
3. **The ECO's useful skew adds 0.099 ns** to the spread (from 1.865 to 1.964 ns). It
   moves whole branches later on purpose (for example the regressor's tap slots by
   about 0.4 ns and the output stage's ``engine_cln_data`` by 0.7 ns), but those land
   inside the spread that routing left. The latest pin moves from 4.371 ns
   (``u_engine.u_lane0.u_multiplier_a.im_partial_q[186]``) to 4.471 ns
   (``u_engine.u_vectors.u_vec1.wdata_q[42]``, behind an ECO delay chain).

Attempts on the tree
--------------------

Each of these changed the tree stage and was judged in its run record (a fifth and a
sixth, probes of this record, follow below):

=====  =====================================================  ==========================================  ==================
run    change                                                 figure                                      record
=====  =====================================================  ==========================================  ==================
r14    the clock plan of the specification: gates beside      own check at slow 5.13 ns insertion,         r14 record
       their loads, SRAM taps, the clock mux tapped at the    2.18 ns spread (r12: 6.04 and 2.85 ns)
       mean, chains ending on ungated flops
r15c   the tree built on the wire RC fitted to extraction     flops 3.03 to 3.79 ns from the 1st to the    r15 record
                                                              99th percentile after the tree
r15d   every clock gate cloned for each part of its loads     flops 2.57 to 3.22 ns after the tree, but    r15 record
                                                              global route overflowed by 24 and u_vec1
                                                              was clocked 1.55 ns after its write data;
                                                              stopped
r16b   a buffer every 200 um on trunks and level nets in      latest pin at the tree stage 3.80 to         r16 record
       place of every 100 um                                  3.32 ns; final spread 1.953 ns in r22
=====  =====================================================  ==========================================  ==================

None of them met 0.50 ns, and the best final figure is r22's 1.953 ns (r26: 1.964 ns).
The reading above says that a fix has two parts, both in stages before routing: the
tree stage has to bring the gated subtrees to one latency (0.843 ns now), and the
tree has to be built on, or repaired against, the routed course of its trunk nets, so
that the detours round the banks (about 1 ns here) are in the balance. That needs a
new tree stage and a whole new run, which was not made. The row ``clock_budgets``
stays in signoff/pending with these figures, and the block is not signed off.

A fifth attempt: branches balanced at the tree stage (probe)
-------------------------------------------------------------

``scripts/clock_balance_probe.tcl`` tried the first half of that fix on r26's
tree-stage database, in scratch folders and on 4 threads, without a flow stage or a
run past global route. It delays every clock gate whose registers' mean lies more
than 0.05 ns before 3.10 ns by ``sg13g2_buf_8`` stages in front of the gate's clock
pin (21 gates, 54 buffers, 0.10 to 0.49 ns each), legalizes, and then runs the flow's
global-route stage (flow/grt.tcl) on the result. Both figures of each line come from
the probe's own sessions:

==============================  ================  ====================  ===========================
point                           r26's tree        branches balanced     worst setup / hold slack
==============================  ================  ====================  ===========================
tree stage, placement estimate  2.474 to 3.317,   2.854 to 3.338,       -0.295 / +0.018 ns before,
                                spread 0.843 ns   spread 0.484 ns       -0.353 / -0.006 ns after
global route                    2.532 to 4.031,   2.930 to 4.073,       -5.605 / -0.312 ns before,
                                spread 1.500 ns   spread 1.143 ns       -5.450 / -0.432 ns after
==============================  ================  ====================  ===========================

At the tree stage the balance meets the budget (0.484 ns against 0.50 ns). On the
global route the spread is back to 1.143 ns, and it now lies inside the branches:
the lane's pipeline gate reaches its registers between 2.953 and 3.990 ns, the root's
own registers between 2.962 and 3.872 ns and the matrix gate between 3.253 and 3.802 ns,
while the latest branches are the vector gate (mean 3.928 ns) and the error unit's
result gates (3.719 to 3.784 ns). Leaf by leaf, bringing every leaf net to a common
arrival on this global route would take 4,053 buffers for a target of 3.50 ns and
5,549 for 3.60 ns (1,440 and 1,659 of the 1,874 leaf nets, at 0.11 ns a stage; the
probe counts them and inserts none). That is not a repair to make after routing:
the late branches have to get earlier, which means a tree whose trunk follows the
routed course (a designed trunk through the corridors, specification, section
*Clock tree*), and that is a new tree stage. The probe was not carried past global
route, and nothing of it is in the flow.

A sixth attempt: the tree padded by level on the detailed router's guides (probe)
--------------------------------------------------------------------------------

The probe above balanced on the first global route, whose clock routes the repair
stage throws away. Reading the same pins at the end of the repair stage and after
detailed routing shows where the routed spread is made (``scripts/clock_arrivals.tcl``
with ``ARRIVALS_GLOBAL_ROUTE=1`` on the two global routes, and on r26's routed database
with the ECO stage's slow extraction, as above):

==================================================  ================  ===========  ====================================
database                                            registers         spread       move per pin since the line above
==================================================  ================  ===========  ====================================
5_1_grt.odb, first global route                     2.532 to 4.031    1.499 ns
5_1_repair.odb, the guides of the detailed router   2.534 to 4.469    1.935 ns     -0.156 to +0.915, median +0.011 ns
5_route.odb, routed, before the ECO                 2.506 to 4.371    1.865 ns     -0.300 to +0.092, median -0.028 ns
==================================================  ================  ===========  ====================================

The repair stage's clock-pin buffers and its fresh global route for the guides add
most of what lies between the first global route and the routed layout, and the
detailed router then keeps every pin within -0.30 and +0.09 ns of the guides. The
guides are therefore the last point before wires at which a balance holds.

``scripts/clock_balance_probe.tcl`` (step ``pad``) tried that on r26's repair-stage
database, on 4 threads in a scratch folder. It walks the ``clk_core`` tree from the
root and, in front of every tree pin whose subtree's latest register ends early, puts
``sg13g2_buf_2`` stages up to the latest register of the whole tree (4.469 ns). Each of
four passes pads a share of what is still needed (0.7, 0.9, 1 and 1) and ends in an
incremental global route on the guides' adjustments:

============  ======  ========  ================  ===========  ===========  ==========
pass          pins    buffers   registers         spread       setup        hold
============  ======  ========  ================  ===========  ===========  ==========
before                          2.534 to 4.469    1.935 ns     -1.433 ns    -0.604 ns
1             586     893       3.649 to 4.835    1.186 ns     -1.126 ns    -0.656 ns
2             677     714       4.044 to 4.835    0.792 ns     -1.127 ns    -0.264 ns
3             220     231       4.068 to 4.835    0.768 ns     -1.236 ns    -0.166 ns
4             159     161       4.385 to 4.835    0.451 ns     -1.236 ns    -0.074 ns
============  ======  ========  ================  ===========  ===========  ==========

With 1,999 buffers the spread on the guides comes to 0.451 ns, inside the 0.50 ns
budget, and setup and hold on the guides get no worse. The latest register, however,
moves from 4.469 to 4.835 ns. The former latest stays at 4.475 ns, but the pads of the
first pass come out longer on the incremental route than their stage estimate, and
1,213 registers end above 4.6 ns (for example the history write data on the root's
own leaf ``clknet_leaf_13_clk_core_regs``, from 3.170 to 4.835 ns). An earlier version
of the step, which read the arrival after each insert without a timing update,
overshot more. The own check would then miss insertion at slow (budget 4.50 ns) as
well as at typical and fast.

Even a pad without overshoot leaves the latest register where it is. Its clock path
on the guides (report_checks -format full_clock_expanded on r26's repair-stage
database) runs through the lane's pipeline gate and 17 ``sg13g2_buf_16`` levels below
it, 2.34 ns from the gate's output to the leaf, of which two detoured level nets take
0.376 and 0.440 ns::

    0.801 ^ clkbuf_leaf_8_clk_core/X (sg13g2_buf_16)
    1.031 ^ u_engine.u_lane0.u_pipe_gate.u_cell/GCLK (sg13g2_slgcp_1)
    ...
    1.911 ^ clkbuf_2_3_1_u_engine.u_lane0.pipe_clk/X (sg13g2_buf_16)
    2.287 ^ clkbuf_2_3_2_u_engine.u_lane0.pipe_clk/X (sg13g2_buf_16)   0.388 pF
    2.727 ^ clkbuf_3_7_0_u_engine.u_lane0.pipe_clk/X (sg13g2_buf_16)
    ...
    3.367 ^ clkbuf_leaf_116_u_engine.u_lane0.pipe_clk/X (sg13g2_buf_16)

A balanced tree puts every register at the latest one, so insertion at typical and
fast, which r26 already misses (3.010 and 2.188 ns against 2.835 and 1.935 ns), can't
be met by delay alone, and the ECO's 0.099 ns and the router's -0.30 to +0.09 ns come
on top of the guides' spread. A fix therefore has three parts: the late branches made
earlier in the tree stage (the lane's pipeline gate cloned for each region of its
loads, as review row DR-17 proposes, which r15d tried for every gate and stopped on
overflow), the rest padded by level on the guides, and the ECO's useful skew held
inside what is left of the budget. That is a new tree stage and a whole new run, which
was not made. The probe was not carried past global route, and nothing of it is in
the flow.

The summaries were made with::

    ARRIVALS_DB=<build>/4_cts.odb ARRIVALS_OUT=cts.txt openroad -no_init -exit scripts/clock_arrivals.tcl
    ARRIVALS_DB=<build>/5_route.odb ARRIVALS_SPEF=<build>/5_3_eco.before.spef.slow ARRIVALS_OUT=route.txt ...
    ARRIVALS_DB=<build>/6_final.odb ARRIVALS_SPEF=<sign-off out>/parasitics/slow_1p08V_125C.spef ARRIVALS_OUT=final.txt ...
    scripts/clock_arrivals.py route.txt cts.txt

and the probe with::

    PROBE_STEP=tree PROBE_FROM=<build>/4_cts.odb PROBE_TARGET=3.10 BUILD_DIR=<scratch> THREADS=4 openroad -no_init -exit scripts/clock_balance_probe.tcl
    PROBE_STEP=grt BUILD_DIR=<scratch> THREADS=4 openroad -no_init -exit scripts/clock_balance_probe.tcl
    PROBE_STEP=leaves BUILD_DIR=<scratch> PROBE_TARGETS="3.5 3.6 3.7 3.8" THREADS=4 openroad -no_init -exit scripts/clock_balance_probe.tcl
    PROBE_STEP=pad PROBE_FROM=<build>/5_1_repair.odb PROBE_SHARES="0.7 0.9 1 1" BUILD_DIR=<scratch> THREADS=4 openroad -no_init -exit scripts/clock_balance_probe.tcl
    ARRIVALS_DB=<build>/5_1_repair.odb ARRIVALS_GLOBAL_ROUTE=1 ARRIVALS_OUT=repair.txt openroad -no_init -exit scripts/clock_arrivals.tcl
    scripts/clock_arrivals.py route.txt repair.txt

with r26's tree linked as 4_cts.odb in a second scratch folder for the ``grt`` step of
r26's own tree.
