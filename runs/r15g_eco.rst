r15g and r15h: Repair on the routed database, and sign-off of r15e's route
==========================================================================

Run r15e (runs/r15_repair.rst) reached a clean detailed route with its antennas
repaired, and read setup -3.80 ns and hold -0.43 ns on its own extraction with no
repair after the detailed route. r15g tried that repair as the ECO stage
(flow/eco.tcl, ``ECO_REPAIR=1``) on a copy of r15e's routed database. r15h is
r15e's routed database taken through main's flow with ``ECO_REPAIR=0``, for the whole
sign-off of both revisions.

r15g: the ECO with repair
-------------------------

The ECO of ce5f883 and 779c537 (flow of main, 12 threads) added, ahead of the repair
that it already had:

- a buffer (``sg13g2_buf_8``) beside each register or macro clock pin whose edge at
  slow is over 0.16 ns, shared by the register pins of the same net within 40 um. The
  tree builder had hung such registers on its level nets, up to 850 um long, beside
  the next level's buffers; u_lane0's pipe_clk net at level 5 read 569 ps at
  typical at u_lane0.t_re_q[11]/CLK;
- setup repair at every missing endpoint, where it had repaired the worst only;
- the flow's fitted wire RC for the nets that repair changes, where it had the
  platform's setRC.

The stage log reads::

    routed, extracted
    worst slack max -3.802
    worst slack min -0.427
    ECO: 88 clock buffers for 113 register and macro clock pins slower than 0.16 ns
    [INFO RSZ-0038] Inserted 103 buffers in 182 nets.        (scan-enable trees lifted)
    [INFO RSZ-0051] Resized 260 instances: 260 up             (setup, 471 endpoints)
    [INFO RSZ-0032] Inserted 1604 hold buffers.               (714 endpoints)
    after repair, functional mode
    worst slack max -1.091
    worst slack min 0.050
    ECO: 7815 nets touched, 6017 wires removed

The detailed route of the 6,017 nets ended clean in 14 minutes (28,170, 3,774, 3,353,
9, 2, 2 and 0 markers). In the same session, the detailed route after the first
antenna repair stopped with DRT-0352 (input route guides are congested), so the
routed database is now written before the antenna rounds, which run in a session of
their own (flow/eco_antenna.tcl), as route.tcl's did in r15e. There, three rounds took
the antenna nets from 36 to 3, 1 and 0 in 42 minutes. The wire grew from 8,151 mm to
8,373 mm.

On the ECO's own extraction, and then in sign-off's run (``--record`` not kept; the run
was stopped after its timing, electrical and clock checks), the layout was worse than
before the repair::

    after the ECO, extracted
    worst slack max -6.418
    worst slack min -1.573
    tns max -511.932

    OPEN  slack       setup/func/slow -6.4177 ns, xi_result_q[46] to result[1].xi_q[46]; 769 of 18017 endpoints
                      setup/func/typ -1.0963 ns, 8 endpoints
                      hold/func/slow -1.5733 ns, xi_result_q[59] to result[0].xi_q[59]; 42 endpoints
                      hold/func/fast -1.4851 ns, 86 endpoints
                      recovery/func/slow -0.006533 ns at 8 endpoints
    OPEN  electrical  slew/func/slow 152 pins over, worst _158920_/A1 7.729 ns
                      capacitance/func/slow 55 pins over, worst hold43865/X 990.3 fF
    OPEN  clocks      slew/func/typ 268.93 ps at u_lane0.u_multiplier_a.copy[1].im_first_x_q[7]/CLK, 5 of 8641 pins
    PASS  antenna, crossings, equiv, sdc, corners, parasitics and the rest that had run

Cause: the new nets were drawn round the bank pairs. The error unit's xi_result
registers and its result[n].xi_q registers stand on both sides of a bank pair, and
Metal5, the only layer over a bank, runs east to west. The hold buffers that repair
placed beside the launching flop drive the crossing on ``sg13g2_buf_1``: net43735,
181 um from hold43735 to hold41412, carries 954 fF, about 5 mm of wire. The clock net
clknet_4_11_0 of result[0]'s gate, a 349 um half-perimeter, was routed again because
its loads changed, to 1,023 fF, so that eco_clkbuf42331 behind it takes 2.62 ns and
result[0].xi_q[59] is clocked 3.35 ns after its gate. Repair saw these nets through
placement estimates, which know nothing of the banks.

The clock buffers did what they were for: clock-pin slew at typical went from 82
pins over (569 ps) to 5 (269 ps). They are left in eco.tcl and run only with
``ECO_REPAIR=1``, which is no longer the default (dbe82cd). Buffers at the same pins
before routing, on the tree stage's placement, would not reroute the tree's own nets;
that was not tried.

r15h: r15e's route in main's flow
---------------------------------

Main's flow (routing at 0.25 and 0.05, the fresh global route at 0.3 and 0.1 at the
end of the repair stage, the ECO without repair) is r15e's, so r15h took a copy of
r15e's stages, whose content stamps all matched, and redid only the ECO stage (its
script had changed) and the final stage. Both revisions were then signed off on
their own (``signoff run ... -j 8 --record`` and ``-j 7 --record``), side by side with
revision B's ECO.

Revision A's whole run (``signoff run signoff/emip.toml -j 8 --record``, 88 minutes,
DRC the last at 5,259 s) ended::

    OPEN  electrical   slew/func/slow 74 pins over, worst _150248_/B1 5.564 ns (at most 2.507)
                       capacitance/func/slow 40 pins over, worst _150243_/Y 582 fF (at most 300)
                       slew/func/typ 19 pins over, worst u_mat_b0 A_DIN[32] 1.51 ns (at most 0.476)
    OPEN  slack        setup/func/slow -3.8016 ns, read_low_q[0][4] to matrix_w_word[30]; 474 of 18017 endpoints, 149.1 ns in all
                       hold/func/fast -0.42733 ns, q_window[12] to u_lane0.q_im_q[28]/SCD; 610 endpoints
                       hold/func/slow -0.32271 ns, matrix_w_word[2] to u_matrix.rdata[375]/SCD; 7 endpoints
    OPEN  clocks       slew/func/typ 569.48 ps at u_lane0.t_re_q[11]/CLK; 82 of 8641 pins over
    PASS  drc          3 of 3 items passed, 5259 s   (note: density was not checked)
    PASS  lock, design, bench, placement, size, structure, antenna, coverage, crossings, grid,
          equiv, parasitics, corners, macros, exceptions, constrained, sdc, gatesim, power,
          routing, mutants, ir, rtl, lvs, goals
    SIGNOFF OPEN emip (not signed off): 26 passed; open: slack, clocks, electrical

Revision B's ECO used 12 spare instances of 30 and routed clean (207, 2 and 0
markers). Its first whole run, on dbe82cd, gave revision A's figures to within 20 ps
(setup -3.81 ns at 477 endpoints, hold -0.45 ns at fast) and passed frozen, equiv and
the antenna check, but failed on its pending antenna row, which had nothing left
under it; the row is removed (6fcd125), and that run was stopped in its DRC. The
second whole run, on 6fcd125 (``signoff run signoff/emip_revb.toml -j 8 --record``,
DRC at 4,732 s), ended::

    OPEN  slack        setup/func/slow -3.8119 ns, 477 of 18018 endpoints; hold/func/fast -0.44645 ns, 610 endpoints
    OPEN  electrical   74 slew and 40 capacitance pins at slow, worst _150243_/Y 582.5 fF
    OPEN  clocks       slew/func/typ 569.73 ps at u_lane0.t_re_q[11]/CLK, 82 of 8641 pins
    PASS  frozen, equiv, antenna, drc, lvs, routing and the rest
    SIGNOFF OPEN emip_revb (not signed off): 27 passed; open: slack, clocks, electrical

The own checks on r15h (sign-off's SPEF of each corner where they time):

===============================  ==========================================================
check                            result
===============================  ==========================================================
floorplan                        15 passed
scan flush, final netlist        pass, 8 chains of 1,080 or 1,081 flops
spare cells                      8 passed, spare area 3.54% of the cell area
clock budgets, func slow         insertion 5.007 ns (4.50), skew 1.944 ns (0.50), slew up
                                 to 1.189 ns with 209 pins over 0.214 ns: fail; the same
                                 with sign-off's SPEF withheld and the fallback extraction
                                 scaled to the corner (DR-23)
hook slack (revision B)          1.357 ns, at least 1.3 ns: pass
base layers, A against B         10 layers, 0 differ (401 s)
spare use                        12 of 3,982 spare instances changed, limit 30
views of both revisions          written one corner a session, each SPEF at sign-off's
                                 scale (a7597e5), read back at slow, typical and fast and
                                 in shift; Liberty within 0.010 ns of flat timing on
                                 constraints and 0.050 ns on clock-to-output
bad cases                        each of the above fails its bad case, as it must
===============================  ==========================================================

.. image:: r15h_final.png

What r15 leaves open
--------------------

- Setup and hold, from nets that cross the bank pairs round their ends. The repair on
  the global route and the detailed router work on different guides, and repair on
  the routed database draws its new nets round the pairs.
- Clock-pin slew and the clock budgets, from registers on the tree's long level nets.
  The buffers of r15g's ECO fixed the pins, but belong before routing.
- The electrical limits on the same detoured nets.
