r14: Resets, chain ends, the test-mode clock tap and the bank edges
=====================================================================

Run r14 took r12's repaired placement (floorplan of 7e646ab, RTL of 3c7a8d7) through
the fixes that r12's sign-off and the review of the clock plan asked for, and on to a
clean detailed route. The stages from the spares onwards were run again, each from the
database of the one before. Four tries were needed to get through global routing.

What changed
------------

=================================  ======================================================
class (r12 figure)                 change
=================================  ======================================================
recovery, -3.73 ns at spare flops  Spare flops' resets are tied off, except the flop
                                   reserved for STATUS bit 5 (spares.tcl).
port-register skew at scan_out     Each chain ends on the ungated ``clk_core`` flop
(1.14 ns)                          nearest its ``scan_out`` pin (scan.tcl).
shift: muxed flops 5.9 ns late,    The clock mux's ``clk_core`` input comes off before the
port skew 2.20 ns                  tree and is tapped afterwards on the tree net that
                                   arrives early by the mux and its branch (cts.tcl).
shift removal -2.23 ns             Both resets are held inactive by case analysis in
                                   shift.sdc, as the tester holds them.
clock-pin slew 777 ps, 109 pins    After global route a clock buffer whose loads see more
                                   than 0.22 ns at slow hands its far half to a copy.
short to VSS at A3                 Metal5 is blocked behind the strap nearest each long
                                   edge of every bank before global route (32 blockages).
setup, hold and electrical limits  Every repair after the tree is done by the ECO stage
                                   on extracted parasitics (see the tries below).
=================================  ======================================================

At the tree stage the mux tap came out as planned::

    clock mux A1 on clknet_3_7_2_clk_core_regs at 2.582 ns, target 2.657 ns (clk_core mean 3.453, muxed branch 0.796)

and in shift mode on placement parasitics the 77 flops behind the mux arrive at 3.34 ns
against a mean of 3.41 ns over all registers (5.72 against 3.61 in r13). The scan stage
made 8 chains of 1,080 or 1,081 flops with 43 crossings between clock-gate domains.

Global route, four tries
------------------------

r14a ran three rounds of clock-net splits, each in its own incremental route, and the
repair after them stopped at once::

    clock slew round 2: 34 buffers with loads over 0.22 ns
    [ERROR EST-0104] inconsistent parasitics state

r14b ran one round of splits inside the repair's incremental route and stopped the same
way at the first ``repair_design``. r14c added the bank-edge blockages and moved the
splits behind the repair. Global route left 8 overflows (2 horizontal, at the mouths of
the vector and weight banks), and ``repair_design`` then spent 70 minutes in its first
pass and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every buffer that repair adds there reroutes its dirty nets by maze routing, and the
incremental route opened without ``-allow_congestion`` refuses the overflow that global
route left. r14d therefore skipped repair on global-route parasitics
(``GLOBAL_ROUTE_REPAIR=0``, now the Makefile's default) and left every repair to the
ECO stage, whose incremental route now allows the congestion.

=================================================  ==========  ==========
figure                                             r12         r14d
=================================================  ==========  ==========
setup WNS / TNS after the tree and its repair      -0.145 /    -0.075 /
                                                   -3.23 ns    -1.01 ns
hold WNS after the tree and its repair             +0.049 ns   +0.046 ns
global-route overflow                              0           8
setup WNS / TNS on global-route parasitics         -2.42 /     -2.44 /
                                                   -1,415 ns   -913 ns
hold WNS on global-route parasitics                -1.19 ns    -0.76 ns
clock buffers split after global route             none        66
antenna nets on global route, before / after       469 / 0     547 / 0
diode repair
detailed-route markers after the last round        2           0
detailed route                                     53 min,     79 min,
                                                   8 threads   6 threads
=================================================  ==========  ==========

Detailed route ended clean in its fifth round::

    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

ECO on the routed database
--------------------------

The ECO stage extracted the routed database in its own session and read::

    routed, extracted
    worst slack max -5.366
    worst slack min -0.732
    tns max -2368.767

Setup on extracted parasitics is far worse than on global route, as in r12 (-2.42 to
-5.41 ns), because the unrepaired nets of up to 0.3 pF and more are slow at the slow
corner. Its first try stopped when it read shift.sdc over func.sdc to repair shift-mode
hold::

    Error: shift.sdc, 36 reg_addr[0] already has an input delay with a reference pin,
    which OpenSTA can't replace or unset

so the shift repair was dropped from the stage. The second try repaired 608 nets for
slew, capacitance and fanout with 88 buffers, resized 609 cells for setup
(-5.37 to -2.40 ns as the repair estimates it, with the new wires unextracted), and put
in 5,374 hold buffers (-0.73 to +0.050 ns). It then removed the wires of 13,292 of the
18,757 nets that those changes touched and routed again.
The reroute did not converge. Its incremental global route ended with congestion, and
after six rounds the detailed router still had 2,694 markers, 1,974 of them Metal4
shorts, the kind that r11's overflowing route left over the banks::

    [INFO DRT-0199]   Number of violations = 2694.
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Metal Spacing       31      0    442      0    100
    Short               10      7   1974      0     93

The stage was stopped there. The hold buffers went in with no parasitics on their new
wires, so each was judged against an ideal net, and 5,374 of them in a routed design
are more than the routes round the banks can take.

r14e: the clean route to sign-off
----------------------------------

r14e took r14d's clean route through the ECO stage without repair (``ECO_REPAIR=0``)
and the final stage, so that a whole sign-off run could be made on a layout that routes
clean. Revision B was built from it by the metal-only ECO and signed off on its own.

=====================================  ===========================  ===========================
check                                  r12                          r14e
=====================================  ===========================  ===========================
routing                                19,558 min-area, 30          clean
                                       spacing, 1 short
DRC                                    82,188 min-area, 21 Metal2   clean
                                       width and spacing
LVS                                    1 short (net18050 to VSS)    clean
crossings                              pass                         pass, once the shift reset
                                                                    entry was removed
sdc                                    scan ports without a budget  pass
recovery, func slow                    -3.73 ns (176 endpoints)     -0.167 ns (10 endpoints)
shift removal                          -2.23 ns                     pass
shift hold, clk_reg flops              -2.24 ns                     pass; -0.80 ns on a
                                                                    functional path
port skew, scan_out / shift            1.14 / 2.20 ns               pass / pass
port skew, func slow                   1.14 ns                      1.16 ns at a chain's first
                                                                    flop
clock-pin slew, typical                777 ps at 109 pins           579 ps at 66 pins
setup, func slow                       -6.52 ns                     -6.47 ns (no repair)
hold, func                             -1.80 ns                     -0.80 ns
own clock check, insertion / skew      6.04 / 2.85 ns               5.13 / 2.18 ns
(func slow)
scan flush, spares, four-state,        pass                         pass (spare check
hook slack                                                          updated for tied resets),
                                                                    hook slack 1.84 ns
=====================================  ===========================  ===========================

Revision A's whole run (``signoff run signoff/emip.toml -j 8 --record``, DRC 93
minutes) ended::

    FAIL  drc          3 of 4 items passed, 5577 s
            fail pending/*: nothing fails under the pending row emip:drc: remove the row
            note: density was not checked
    SIGNOFF FAIL emip (not signed off): 20 passed; failed: crossings, routing, drc, lvs, sdc;
    open: antenna, slack, clocks, electrical

Routing, DRC, LVS and sdc failed only on their pending rows, which had nothing left
under them and are now removed, and crossings on the stale shift entry, which a02d48c
removed (``--only crossings`` then passes). The timing figures in the table are
revision A's; revision B's run gives the same to within 15 ps, and 112 antenna nets
against 107.

.. image:: r14e_final.png

Revision B
----------

The ECO used 12 spare instances of the 30 allowed (six OR4 for the two jammed LSBs, and
an A21O, an inverter, an A21O, an inverter, an A22OI and the reserved flop for STATUS
bit 5), rerouted 45 changed nets and 392 nets whose lower-layer wires covered the
changed cells, and ended detailed routing clean::

    spare instances used 12 of at most 30
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

The XOR of the two GDS files on every layer below Metal1 is empty::

    layer                      shapes A     shapes B      XOR
    Activ 1/0                   9521463      9521463        0
    GatPoly 5/0                 7500274      7500274        0
    Cont 6/0                   18719916     18719916        0
    pSD 14/0                    1937010      1937010        0
    NWell 31/0                  1520294      1520294        0
    10 layers, 0 differ, 454 s

Its whole run passes frozen (once ``layers`` named the grid layers that are held, not
the signal layers that may change), equiv, bench, crossings, routing and LVS, and
fails on the same timing, electrical, clock and antenna items as revision A.

What failed or was not checked
------------------------------

- No repair after the tree has reached a routed layout, so setup, hold, the
  electrical limits and antennas fail. The next pass should repair on global-route
  parasitics with ``-allow_congestion`` on the incremental route, or with no overflow
  left, and repair hold in the ECO with extracted or estimated wires on the new nets.
- The chain starts are not chosen, so a chain can start in a late domain (review row
  DR-19).
- Antenna repair runs only on the global route.
- The clock splits after global route did not bring the clock-pin slew within
  150 ps.
