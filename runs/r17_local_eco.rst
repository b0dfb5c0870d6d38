r16c routed, and r17: local repair on the routed database
=========================================================

Run r16c (runs/r16_guides.rst) had ended its repair stage at -1.43 ns on global
routing. Its detailed route was stopped by the end of a session and started again
from the stage's database; r17 is r16c's routed database through the ECO stage with
a local repair (flow/eco_local.tcl, ``ECO_REPAIR=2``), which main's flow now runs by
default. r17e tried a first draft of that repair on r15h's routed database.

r16c: the detailed route and a partial sign-off
-----------------------------------------------

The detailed route of r16c (8 threads, 90 minutes with three antenna rounds) ended
clean: markers 48,454, 19,214, 17,523, 589, 4 and 0 on the first route, and 0 after
each antenna round. The ECO stage without repair (``ECO_REPAIR=0``) read on its own
extraction::

    routed, extracted
    worst slack max -0.624
    worst slack min -0.579
    tns max -72.112

against r15h's -3.802, -0.427 and -149.1 on the same stage. Sign-off's slack, clocks
and electrical checks on r16c's final database (``signoff run signoff/emip.toml -j 4
--only slack,clocks,electrical``, a partial run, so no sign-off) agreed:

===============================  ===================================  ===========================
item                             r16c                                 r15h
===============================  ===================================  ===========================
setup, func slow                 -0.624 ns, 325 endpoints, TNS 72.1   -3.80 ns, 474, TNS 149
hold, func slow / typ / fast     -0.579 / -0.588 / -0.553 ns          -0.32 / - / -0.43 ns
                                 (26 / 65 / 242 endpoints)            (7 / - / 610)
slew and capacitance, slow       12 and 3 pins                        74 and 40
clock-pin slew, typical          262 ps at 6 pins                     569 ps at 82 pins
port-register skew, func         0.539 ns at 11 port registers        pass
                                 (limit 0.5)
===============================  ===================================  ===========================

The worst setup path runs from ``u_engine.err_finish[8]`` to ``engine_cln_data[41]``;
its slowest stage is an ``o21ai_1`` that drives 96 fF in 1.19 ns, a cell that the kit
has in one drive only. Eleven of the twelve slew misses are scan-enable pins (2.67 ns
against 2.51 ns), whose tree sits under case analysis in the flow's constraints; the
twelfth is the first matrix bank's ``A_DIN[41]``. The worst hold paths are scan links
of the lane multiplier. The sparser tree (a buffer every 200 um) moved the register
``hist_wr_data[179]`` 0.54 ns after the port registers' mean.

The local repair
----------------

Run r15g's repair on the routed database (``ECO_REPAIR=1``) had put its hold buffers
beside the launching flops and let the router draw every changed net again from
estimates that know nothing of the bank pairs: setup went from -3.80 to -6.42 ns.
The local repair changes nothing that would give an old net a new course:

- Electrical limits: each driver of a net over its capacitance limit, or of a pin
  over its slew limit, takes the next drive of its function (the kit names them
  FUNCTION_DRIVE); a driver with no stronger drive, and a macro output, gets a
  ``buf_8`` beside it that drives the whole net. It runs once with the case analysis
  on ``test_mode`` and ``scan_en`` lifted, since sign-off checks the scan-enable pins.
- Setup: ``repair_timing -setup`` at every endpoint with buffering, cloning and
  buffer removal turned off, so that it only sizes cells and swaps pins.
- Hold: each endpoint under the hold margin (0.05 ns) gets a delay cell in front of
  the capturing pin, or beside the port buffer of an output port, on a net of its
  own: ``dlygate4sd3_1``, ``dlygate4sd1_1`` or ``buf_1``, the largest within one and a
  half times the need whose slow-corner delay the pin's setup slack can take (2.6
  times the fast-corner delay). Up to six rounds.
- Slow stages: each output pin on a setup path whose slow edge is over 0.6 ns, on a
  cell with no stronger drive, gets a ``buf_8`` beside it that drives its net. This
  step comes last, since the session keeps the driver's reduced parasitics until the
  net is extracted again and would read them at the buffer's input too.

The nets whose pins changed or moved lose their wires, and the incremental global
and detailed routes draw them again, as before.

r17e: a first draft on r15h's route
-----------------------------------

The first draft (77ac17c; 6 threads, 79 minutes) sized for setup, and repaired hold
with delay cells beside the capturing pins; its electrical step read nothing, since
the check report is printed and not returned, and output ports were left out of the
hold repair. On r15h's routed database::

    routed, extracted                  -3.802 / -0.427 / TNS -149.1
    RSZ-0051 Resized 279 instances; RSZ-0043 Swapped pins on 192 instances
    after sizing for setup             -1.098 / -0.427 / TNS -7.5
    ECO: 324 hold delay cells, 13 endpoints left (setup slack too small)
    ECO: 2626 nets touched, 1285 wires removed
    detailed route markers             8,992  1,529  1,348  63  41  41  0
    antenna rounds                     361  36  28  8  8  0
    after the ECO, extracted           -1.144 / -0.141 / TNS -25.5

The wire stayed at 8,144 mm (r15h 8,151 mm; r15g's repair had grown it to 8,373 mm),
and setup after the reroute lost only 0.05 ns against the session's estimate. Two of
the detailed router's iterations took 9 minutes each on one thread, on 41 markers that
then cleared.

r17: the local repair on r16c's route
-------------------------------------

r17 is a copy of r16c's stages through the detailed route (their stamps match main's
flow at 4681a01) with the ECO stage of that flow (``make final``, 7 threads; the ECO 51
minutes, the final stage 6). Three earlier starts of the same stage were stopped and
their scripts fixed: a property read on ``sta::find_pin``'s handle stopped the first
(STA-2201); the second repaired hold only below minus the margin and stopped at
-0.050 ns; the third took 1,660 hold cells in six rounds and left the scan-enable pins
unrepaired, since sign-off checks them and the flow's constraints hold them under
case analysis. The stage log of the fourth::

    routed, extracted                       -0.624 / -0.579 / TNS -72.1
    electrical, case analysis lifted        7 sized up, 6 buffered (scan-enable tree included)
    RSZ-0051 Resized 110 instances; RSZ-0043 Swapped pins on 94 instances
    after sizing for setup                  -0.358 / -0.586 / TNS -14.2
    ECO: 1072 hold delay cells, 5 endpoints left
    ECO: 5 slow stages on setup paths buffered beside their drivers
    after repair (session estimate)         -0.440 / 0.003 / TNS -21.2
    ECO: 5516 nets touched, 4430 wires removed
    detailed route markers                  10,845  2,094  1,875  18  5  5  0
    antenna rounds                          468  94  81  0, then 75  3  3  0
    after the ECO, extracted                -0.385 / -0.008 / TNS -24.4

The wire grew from 8,075 mm to 8,120 mm. The five hold endpoints left are four
register-port inputs (``u_regport.core_rdata_q``) whose setup slack (0.12 to 0.19 ns)
cannot take a delay cell, and ``scan_out[5]``, whose port net the script did not find
by the port's name.

Revision A's whole run (``signoff run signoff/emip.toml -j 6 --record``, 88 minutes,
DRC the last at 4,821 s) ended::

    OPEN  slack        setup/func/slow -0.38537 ns, err_finish[12] to engine_cln_data[35]; 148 of 18017 endpoints, 24.38 ns in all
                       hold/func/fast -0.008089 ns, carry_re[180] to align[6]/SCD; 2 endpoints
                       hold/shift/fast -0.22676 ns, acc_wdata[3] to cfg_forget[3]/D; 35 endpoints (typical -0.211, 25; slow -0.178, 15)
    OPEN  electrical   slew/func/slow 23 pins over, worst u_hist2 A_DIN[0] 1.021 ns (at most 0.5952); typical 8 pins
                       capacitance/func/slow u_hist3 A_DOUT[56] 64.81 fF (at most 64)
                       fanout 3 pins over, clkbuf_1_0_0 of u_error.result[0]'s gate drives 11 (at most 8)
    OPEN  clocks       port_skew/func/slow 0.539 ns (at most 0.5), hist_wr_data[179] at 3.538 against a mean of 2.999; 10 of 412
                       slew/func/typ 263.59 ps at u_error.result[3].xi_q[59]/CLK; 6 of 8641 pins over
    PASS  drc, lvs, routing, antenna, crossings, equiv, gatesim, ir, power, sdc, mutants, bench and the rest
    SIGNOFF OPEN emip (not signed off): 26 passed; open: slack, clocks, electrical

Causes, grouped:

- Setup: the worst paths run from the error unit's err_finish registers to the
  engine's output registers, through a ``buf_16`` that drives 467 fF of a net that
  crosses a bank pair, and a ``nor2_2`` 0.73 ns beyond it. The ECO sized what it
  could; the net's course is the placement's.
- Functional hold: two scan links at -0.008 ns, below the ECO's margin of 0.05 ns on
  its own extraction, after the reroute.
- Shift hold: paths between the register port's flops, which test_mode clocks from
  clk_core through the mux; the ECO times the functional mode only.
- Slew at the history banks' A_DIN pins: the ECO's ``dlygate4sd3_1`` hold cells drive
  them with a slow edge (the banks allow 0.595 ns at slow). The capacitance miss at
  A_DOUT[56] comes from the hold cells' input pins on that net, added after the
  electrical repair.
- Fanout and clock-pin slew: three leaf buffers of r16c's tree drive 9 to 11 loads,
  and six register clock pins read up to 264 ps at typical.
- Port-register skew: the tree with a buffer every 200 um puts ``hist_wr_data[179]``
  and nine other port registers more than 0.5 ns after the port registers' mean.

Revision B's ECO on r17's final database used 12 of 30 spare instances (12 of 3,982
changed connections), routed 45 nets again and 394 more near the changed cells, and
ended clean (markers 2,167, 379, 257 and 0). Its whole run (``signoff run
signoff/emip_revb.toml -j 6 --record``) was stopped by the kernel's out-of-memory
killer at 08:57, after 23 checks, while revision A's run and r19's ECO stage shared
the machine (r18, a second pass of r17's ECO script, had been stopped by hand at
08:10 for r19, and has no routed figures). Of the 23 checks, frozen (11 of 11), equiv, bench,
crossings, gatesim and the rest passed, slack, clocks and electrical were open with
revision A's figures to within 1 ps (setup -0.3852 ns at 142 endpoints, shift hold
-0.2269 ns at 36, 20 slew pins at slow), and antenna failed::

    FAIL  antenna      nets: 2 nets break an antenna rule: net22692 on Metal4 at _151789_/A1 (ratio 513.51, at most 200.00),
                       _075910_ on Metal4 at u_engine.err_round$_DFF_PN0_/D (ratio 247.86, at most 200.00)

Both are among the nets that revision B's ECO routes again near its changed cells;
the ECO repairs no antennas, and a metal-only change can take jumpers only
(``repair_antennas -jumper_only``), which was not tried. In r15h the same ECO passed.
The checks that the stopped run had not reached ran again on their own
(``signoff run signoff/emip_revb.toml -j 12 --only routing,ir,lvs,drc,mutants,rtl,goals``
from 10:02): mutants (350 s), routing (876 s), IR (1,112 s), rtl (1,155 s) and LVS
(1,505 s) passed. The run was stopped by hand in its DRC at 10:49, at the end of the
session, so revision B's DRC and goals were not run on r17.

The own checks of revision B (``make checks-revb check-cases-revb``): base layers
XOR, 10 layers, 0 differ (410 s); 12 of 3,982 spare instances changed, limit 30;
spare area 3.57% of the cell area in revision A, 3.56% unused after revision B, every
row point within 75.4 um of a full cluster and within 155.2 um of an untouched one;
each of the three failed its bad case, as it must.

The own checks of revision A (``make checks``, then the bad cases one by one, since
``make checks check-cases`` stops at the clock check's failure): floorplan 15 of 15,
scan flush passes on 8 chains, spares pass (3.57% of the cell area), hook slack
1.682 ns (at least 1.3 ns), four-state reset simulation passes; the clock budgets
fail (insertion 4.377 ns at slow passes its 4.50 ns, skew 1.869 ns against 0.50 ns;
at typical and fast insertion 3.012 and 2.189 ns and skew 1.418 and 1.104 ns miss
their scaled budgets; clock-tree slew up to 0.778 ns at slow). Every bad case failed
as it must, but the views' bad case, which gave status 2 because no views of r17
existed when it ran; once they were built (below), ``make check-views-case`` passed:
check_views, check_views_gds and compare_views each failed their bad case, as they
must.

r19: a second pass with the fixes that r17's misses call for
-----------------------------------------------------------

r19 (branch run-r19, 0289cdc) adds to the local repair:

- the shift-mode hold endpoints, from a session of their own that reads shift.sdc on
  the same database and extraction (flow/shift_hold.tcl), in the first hold round;
- ``buf_1`` only in front of a macro pin, where the delay cells' slow edge broke the
  banks' input slew limit;
- the electrical repair once more after the hold cells;
- buffers beside register and macro clock pins slower than 0.16 ns at slow, and a
  split of clock nets over the fanout limit (flow/clock_sinks.tcl).

It ran as a second pass on r17's ECO database: r17's ``5_3_eco.odb`` copied to a new
build folder as ``5_route.odb``, then ``flow/eco.tcl`` with ``ECO_REPAIR=2`` on 3
threads (66 minutes), and ``flow/final.tcl``. So it is not what main's flow builds: a
flow that took it would run both passes with the same script. The stage log::

    routed, extracted                       -0.385 / -0.008 / TNS -24.4
    clock fanout                            3 nets over 8, none split (their loads are tree buffers, not registers)
    ECO: 10 clock buffers for 14 register and macro clock pins slower than 0.16 ns
    electrical                              17 sized up, 4 buffered
    RSZ-0051 Resized 36 instances
    shift hold: 97 endpoints under 0.05 ns
    ECO: 108 hold delay cells, 4 endpoints left
    after repair (session estimate)         -0.003 / 0.010 / TNS -0.005
    ECO: 1566 nets touched, 1440 wires removed
    detailed route markers                  4,163  438  365  5  3  3  0
    antenna rounds                          99  4  2  0
    after the ECO, extracted                -0.334 / -0.032 / TNS -18.6

The reroute took back most of what the session had estimated (-0.003 to -0.334 ns):
the session times each resized cell's nets on their old extraction, and the router
then draws them again. Sign-off's slack, clocks, electrical, antenna and routing
checks on r19's final database (``signoff run signoff/emip.toml -j 4 --only
slack,clocks,electrical,antenna,routing``, a partial run, so no sign-off)::

    setup/func/slow    -0.33429 ns, err_finish[1] to engine_cln_data[35]; 126 of 18017 endpoints, 18.57 ns in all
    hold/func/fast     -0.031884 ns, addend_q[22] to re_partial_q[215]/D; 3 endpoints
    hold/shift/fast    -0.031888 ns, the same; 4 endpoints (r17: -0.227 ns, 35)
    slew/func/slow     4 pins over, worst u_hist0 A_DIN[60] 0.831 ns (r17: 23 pins)
    capacitance        u_hist3 A_DOUT[56] 64.81 fF, as in r17
    fanout             the same three tree buffers
    antenna            pass
    clock-pin slew     pass at every corner (r17: 264 ps at 6 pins)
    port_skew/func     0.542 ns at 11 of 412 port registers (r17: 0.539 ns at 10)
    routing            pass

So the fixes work on what they aim at (shift hold, the banks' input slew), and a
second pass of sizing buys 0.05 ns of setup. The capacitance miss at A_DOUT[56] is
not seen in the ECO's session at all, and the three leaf buffers over the fanout
limit need their loads, which are tree buffers, split as well.

What r17 leaves open
--------------------

- Setup at -0.385 ns (r19: -0.334 ns), on nets that cross bank pairs between the
  error unit and the output registers. Placement that keeps each such group on one
  side of its pair, or a repair on the global route that knows the detailed router's
  course, is the next fix; a local repair after routing moves the worst path by
  tenths of a nanosecond only.
- Hold: shift mode in main's flow (r19 shows the fix), and a few functional scan
  links at -0.01 to -0.03 ns after each reroute; the ECO's margin of 0.05 ns is not
  enough for the reroute that follows it.
- Electrical: the banks' input slew behind hold cells (fixed in r19 but for four
  pins), A_DOUT[56], and the three leaf buffers over the fanout limit.
- Clocks: six slow clock pins, port-register skew of 0.539 ns in func, and the
  specification's skew budgets.
- Revision B: its ECO routes again 394 nets near its changed cells and repairs no
  antennas; two of them broke the antenna rule in r17.

Views of r17's revision A
-------------------------

``make views`` (2 threads) then ``make -k check-views compare-views`` on r17's final
database of revision A. The views read back at slow, typical and fast in both modes
(check_views, and check_views.py on the GDS and LEF outline, 2,846.4 by 1,897.56 um).
The comparison with flat timing, without derates, reads constraints within 0.000 ns
at every corner and clock-to-output within 0.033 ns at typical and 0.023 ns at fast,
but 0.053 ns at slow against its 0.050 ns, at ``cln_data[118]``, so compare-views
fails at slow; the cause was not traced. The views give clk_core flops 2.225 to
4.095 ns of insertion at slow (mean 2.864), 1.435 to 2.853 ns at typical and 0.996 to
2.100 ns at fast. Revision B's views were not built on r17.
