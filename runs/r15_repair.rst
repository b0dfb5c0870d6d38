r15: Repair on the global route, with wire RC fitted to extraction
====================================================================

Run r14e reached a clean route with no repair after the tree and read setup
-6.47 ns at sign-off. Its worst paths run through nets of a few hundred um of
half-perimeter that were drawn three to six times as long::

    net       half-perimeter   routed
    _074148_  347 um           1,106 um   (driver _152588_, nor2_1, 283 fF)
    _074293_  185 um           1,161 um   (driver _152740_, nand2_1, 265 fF)
    net23253  426 um           1,333 um   (driver place23253, buf_1, 319 fF)

Their sinks stand on both sides of the weight bank pair. Metal4 over a bank is supply
pin and obstruction and Metal5 runs east to west only, so a net can cross a pair only
round its ends. Placement parasitics cannot see that, and the tree stage's repair met
setup within 0.08 ns.

Two further causes showed up when the global-route estimate was set against the
extraction:

- The platform's setRC gives Metal5 0.086 fF/um, where sign-off's extraction of the
  r14e layout reads 0.204 fF/um (coupling counted as grounded), and 2.5 ohm/um and
  2 ohm a cut where it reads 0.44 and 20. The fit (scripts/rc_fit.py, 38,678 nets over
  20 um, median error 8% on nets over 50 fF) is kept in flow/layer_rc.tcl.
- Sign-off reads the slow corner at 1.12 times the nominal capacitance and the fast
  corner at 0.88 (the unit line of each corner's SPEF). The flow's estimates and the
  ECO's extraction now use the same scale.

With the fitted values the global route of r14e's tree reads -6.05 ns, against
-6.47 ns at sign-off, where setRC gave -2.42 ns.

Runs
----

All four start from r14e's placement and spares (RTL 3c7a8d7). Repair on the global
route is a stage of its own (flow/grt_repair.tcl): electrical repair, setup, hold,
setup again, each reroute allowing congestion.

=====  ==============================================  ========  =================  ================  ===============
run    change                                          overflow  GR, fitted RC      after repair      outcome
=====  ==============================================  ========  =================  ================  ===============
r15a   r14e's tree and global route                    8         -6.05 / -0.81 ns   setup stuck at    stopped after
                                                                                    -1.16 ns          16 minutes
r15b   r14e's tree; Metal3 and Metal5 adjustments      0         -5.32 / -0.57 ns   -1.11 / -0.16 ns  routed as a
       0.25 and 0.05 (were 0.3 and 0.1)                                             TNS -80 ns        spare
r15c   r15b's adjustments; chains start beside         0         -5.84 / -0.61 ns   -0.52 / -0.21 ns  routed
       scan_in; tree built on the fitted RC                                         TNS -56 ns
r15d   r15c with each clock gate cloned for every      24        -6.67 / -2.82 ns   --                stopped
       450 um of its registers (134 copies)
=====  ==============================================  ========  =================  ================  ===============

Figures are worst setup and hold slack at the slow corner in functional mode.

r15a. Electrical repair took 3 minutes (1,016 buffers, -3.67 ns), and setup repair then
sat at -1.164 ns on ``u_engine.u_error.xi_result_q[52]`` for over 1,300 iterations. It
was not slower than r15b's, but r15b routed the same tree without overflow and with
0.7 ns more slack at the same point, so r15a was stopped after 16 minutes.

r15b. Lowering the Metal3 and Metal5 adjustments by 0.05 routed the same tree without
overflow in 5 minutes instead of 12, with 2% less wire (9.47 m against 9.68 m). The
repair stage took 51 minutes: 939 buffers for slew and capacitance, 882 cells resized
and 406 buffers for setup, 64 hold buffers.

r15c. The tree stage estimates with the fitted RC, and each chain starts on the
ungated flop nearest its ``scan_in`` pin (design review DR-19). On placement
parasitics after the tree, the flops arrive at 3.45 ns on average, 3.03 to 3.79 ns
from the 1st to the 99th percentile, and setup and hold read -0.22 and +0.05 ns. The
clock-net splits after global route took 55 buffers and moved hold from -0.40 to
-0.61 ns. The repair stage took 41 minutes. Nine electrical misses remained, all on
``SCE`` pins of the scan-enable and test-mode trees, which func.sdc holds by case
analysis and repair skips; the ECO now repairs them with the case analysis lifted.

r15d. Cloning the gates shortened the tree (mean arrival 2.89 ns, 1st to 99th
percentile 2.57 to 3.22 ns on placement parasitics), but the cuts were taken at the
median of each part's longer side, and the parts of the vector and weight gates kept
registers on both sides of their bank pair. On the global route the vector bank
``u_vec1`` was clocked 1.55 ns after its write-data flops (hold -1.27 ns at fast) and
the route overflowed by 24, so the run was stopped and the flow keeps one gate for
each enable. A split at the banks rather than at the median is left open.

Hold repair on the global route stopped early in r15b and r15c (RSZ-0064, 64 and 77
buffers) and left -0.16 and -0.21 ns, at SRAM data inputs and scan links. That is left
to the ECO on extracted parasitics.

Detailed route
--------------

r15c's repaired database went to detailed routing on 8 threads (antenna diodes on the
global route first: 484 nets to 0). The router's markers fell far more slowly than in
r14d, whose guides had the adjustments of 0.3 and 0.1::

    iteration     0       1       2       3      4      5
    r14d      49,116  19,759  18,391    913    122     46   (0 after 7)
    r15c      85,456  40,945  39,547  10,142  8,059  7,448

Most of r15c's markers were shorts (2,819 on Metal2, 1,820 on Metal3, 1,429 on Metal4
and 680 on Metal5 after the fourth iteration). The route was stopped after three
hours. The lower adjustments that let global route end without overflow leave the
detailed router too little room, so flow/routing.tcl is back at 0.3 and 0.1 (146a9a3),
and the repair stage works on that route with its few overflows, as r15a did.

r15e tried to keep both: the repaired database of r15c was routed globally again with
0.3 and 0.1 for the detailed router's guides. The fresh route overflowed by 80 and
read setup -4.26 ns (a ``nand2_1`` of the matrix read path now drove 566 fF), since
repair had sized the cells for the other route. On those guides the detailed router
behaved as in r14d (51,014, 19,278, 18,180, 415 and 17 markers after iterations 0 to
4) and ended clean after about an hour on 12 threads. OpenROAD's antenna check then found 15
nets, and two rounds of diodes and rerouting took them to 0 in 35 minutes. With
ECO_REPAIR=0 the ECO stage only extracted::

    routed, extracted
    worst slack max -3.802
    worst slack min -0.427
    tns max -149.126

against -6.47 ns and TNS -3,899 ns for r14e at sign-off. The idea is on branch
run-r15e (60f2d45) and not in the flow of main.

r15f is the flow of 146a9a3 from r15c's tree: global route with 0.3 and 0.1, then the
repair stage on it. Its first setup pass ended at -1.07 ns and hold repair at -1.34
and -0.10 ns (TNS -102 ns); the second setup pass had not ended when this record was
written, so it never reached the detailed router.

Sign-off of r15e
----------------

The whole revision A run (``signoff run signoff/emip.toml -j 13 --record``) on r15e's
final database gave, before its DRC had finished::

    FAIL  antenna      nothing fails under the pending row emip:antenna: remove the row
    OPEN  slack        setup/func/slow -3.8016 ns, 474 of 18017 endpoints, 149.1 ns in all
                       hold/func/fast -0.42733 ns, q_window[12] to u_lane0.q_im_q[28], 610 endpoints
    OPEN  electrical   slew/func/slow 74 pins over, worst _150248_/B1 5.564 ns
                       capacitance/func/slow 40 pins over, worst _150243_/Y 582 fF
    OPEN  clocks       slew/func/typ 569.48 ps at u_lane0.t_re_q[11]/CLK, 82 of 8641 pins over
    PASS  routing, lvs, crossings, sdc, equiv, gatesim, rtl, power, ir, constrained, exceptions

Recovery, removal and the port-register skew pass in both modes. The antenna row is
removed from signoff/pending.

Not done in r15: the ECO with repair on a routed r15 database. A whole sign-off run of
r15e's final database (revision A, --record) was started at the end of the pass;
revision B's ECO was not run on r15e.
