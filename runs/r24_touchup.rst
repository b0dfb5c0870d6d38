r24 and r25: a touch-up after the ECO's reroute
===============================================

r22 (runs/r20_useful_skew.rst) ended its ECO session at +0.001 ns of setup and
+0.003 ns of hold, and sign-off then read -0.297 ns and -0.027 ns. We looked at the
worst path before choosing the next fix::

    u_engine.u_lane0.u_multiplier_a.u_re_second.last_negative/Q   150 fF
    _176458_/Y  sg13g2_xnor2_1                                     178 fF  1.86 ns
    ...
    u_engine.u_lane0.u_multiplier_a.re_partial_q[45]/D             slack -0.297

The xnor2_1 stands at y = 1,070 um and its two loads at y = 1,463 um, so its net is
750 um long in r16c's route already (Metal3 151 um, Metal4 397 um, Metal5 186 um). The
ECO had not lengthened it. It had swapped the two load pins (``_176821_`` and
``_176460_``, B to A). A swapped input is missing from its net's extracted parasitics,
and the session then times it without the wire to it, so the repair took the path to
+0.001 ns on paper. A probe on r22's ECO database showed the same thing: sizing the
path's ``inv_4`` to ``inv_8`` and back moved slack by 0.10 ns and returned it exactly,
while the first touch-up's repair with pin swaps jumped from -0.297 to -0.035 ns after
7 swaps and no sizing.

Two changes follow:

- The ECO's setup sizing runs with ``-skip_pin_swap`` (flow/eco.tcl).
- A touch-up stage, ``5_4_touchup`` (flow/eco_touchup.tcl), repairs once more on the
  extraction of the ECO's own reroute, with the same local means (eco_local.tcl):
  slow clock pins, the electrical limits, sizing for setup to a margin of 0.05 ns,
  hold cells at the loads with the shift-mode endpoints, and buffers beside slow
  stages. It then routes only what it changed. The two stages share their session,
  extraction and reroute (flow/eco_common.tcl). The final stage reads the touch-up's
  database.

Both stages start from r16c's routed database, as r20 to r23 did, so only the ECO,
touch-up and final stages ran.

Test touch-up on r22's ECO
--------------------------

The touch-up (without pin swaps) ran first on a copy of r22's ECO database, in a
scratch folder, with 6 threads. On the session's extraction it sized 69 cells,
buffered 5 slow stages, put in 167 hold cells (110 of the endpoints came from shift
mode) and touched 1,931 nets. Its detailed route ended with 0 markers (4,517, 531,
471, 0) and its antenna rounds with 0 nets (4, 1, 0)::

    after the ECO, extracted        worst slack max -0.297   worst slack min -0.046   tns max -1.130
    after the touch-up, extracted   worst slack max -0.028   worst slack min +0.002   tns max -0.060

A probe of that database found u_hist1's ``A_MEN`` at 0.604 ns against the banks'
0.5952 ns, after a reroute of the net of its driver, a ``nand2b_1``. From r24 on, the
touch-up sizes or buffers the drivers of bank inputs above 95% of that limit.

r24
---

r24 (commits ad1dd1b and f2d3d39 on branch run-r24, 6 threads) ran the ECO without pin
swaps and then the touch-up. The ECO's session now reads its sizing honestly:

================================  ===================  ===================
step                              r22 (with swaps)     r24 (without)
================================  ===================  ===================
after sizing for setup            +0.001 ns            -0.288 ns
after repair (hold cells in)      +0.001 / +0.003 ns   -0.340 / +0.002 ns
after the ECO, extracted          -0.297 / -0.027 ns   -0.102 / -0.027 ns
================================  ===================  ===================

The ECO put in 1,318 hold cells, touched 7,244 nets and rerouted 5,652 wires (markers
12,650, 2,505, 2,163, 14, 0; antenna rounds 11, 1, 0) in 48 minutes. The touch-up
buffered 2 slow clock pins, sized 44 cells, put in 183 hold cells, sized 2 and
buffered 2 bank-input drivers, and touched 1,680 nets (markers 3,740, 490, 397, 0;
antenna rounds 2, 0) in 37 minutes::

    after the touch-up, extracted   worst slack max +0.023   worst slack min +0.005   tns max 0.000

Sign-off of r24 (``signoff run signoff/emip.toml -j 5 --record``) agreed with the
touch-up's session to the ps: setup +0.023 ns at slow, hold +0.005 ns at fast in both
modes. With the rows of r22 still in signoff/pending, slack and clocks failed only
because nothing failed under their rows any more (clock-pin slew at typical now
passes). Electrical was open on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.pi[56]$_DFF_P_/Q 301.2 fF (at most 300)

The touch-up's own extraction read the same 301.2 fF, and u_hist3's ``A_DOUT[56]`` at
64.8 fF, both of which its session had read under their limits before the reroute.
The run was stopped by hand during its DRC, after 27 checks (lock to mutants, with
LVS, routing, antenna, IR and gate-level simulation passing), to free the machine for
r25, so it signs nothing off. The own floorplan check passed on r24, and the other
own checks were not run on it.

r25
---

r25 (commit cf6eb46 on branch run-r25) adds one step to the touch-up: drivers of pins
above 97% of a slew or capacitance limit are sized up, or buffered beside them where
no stronger drive exists (2 sized, 7 buffered, among them ``pi[56]`` and the macro
output). It started from r24's ECO database, since the ECO's inputs did not change.
The touch-up touched 2,400 nets (markers 3,740, 490, 397, 0 in the first iterations;
antenna rounds 3, 0)::

    after the touch-up, extracted   worst slack max +0.026   worst slack min -0.001   tns max 0.000

Sign-off (``-j 5 --record``, with the rows of slack, clocks and electrical removed) was
stopped by hand after its slack check, since that check had decided the next step::

    PASS  electrical   19 of 19 items passed, 609 s
    FAIL  slack        34 of 36 items passed, 638 s
        fail hold/func/fast_1p32V_m40C: -0.000576 ns (at least 0), u_engine.u_lane0.u_multiplier_b.im_first_a_q[10]$_DFF_P_/Q
             to u_engine.u_vectors.u_vec1.wdata_q[10]$_SDFF_PP0_/D; 1 of 18011 endpoints miss, by 0.000576 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.000583 ns (at least 0), the same path

Setup passed at +0.026 ns. The one hold miss, 0.6 ps, is an endpoint that the
touch-up's session had read at +0.004 ns before its reroute.

r26
---

r26 (commit 701b9af on branch run-r26) adds a last hold repair after the touch-up
(``5_5_hold``, flow/eco_hold.tcl): delay cells at the endpoints under 0.02 ns of hold
in either mode, beside their pins, with the shift-mode endpoints from their own
session. On r25's touch-up it found 3 endpoints, put one cell in front of
``u_vec1.wdata_q[10]``, left two register-port captures whose setup slack allows no
cell (``core_rdata_q[27]`` at +0.008 ns and ``[29]`` at +0.015 ns), and touched 10
nets. Its route and antenna rounds took 25 minutes::

    after the touch-up, extracted            worst slack max +0.026   worst slack min -0.001
    after the last hold repair, extracted    worst slack max +0.026   worst slack min +0.008

Sign-off of r26
---------------

Revision A (``signoff run signoff/emip.toml -j 5 --record`` on r26's final database,
93 minutes while revision B's ECO and run shared the machine) ended::

    SIGNOFF PASS emip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===============================  ===================================  ===================================
item                             r22                                  r26
===============================  ===================================  ===================================
setup, func slow                 -0.297 ns, 25 endpoints, TNS 1.13    +0.026 ns
hold, fast, func and shift       -0.027 ns, 1 and 8 endpoints         +0.0077 ns
hold, typical and slow           pass                                 +0.067 and +0.117 ns
slew, capacitance, fanout        5, 1 and 0 pins over                 pass (closest: 43 ps and 3.1 fF)
clock-pin slew, typical          171.7 ps at 2 pins                   pass
port-register skew               0.477 ns, pass                       pass
DRC, LVS, routing, antennas, IR  pass                                 pass (IR 0.19%, 2.26 mV)
===============================  ===================================  ===================================

The own checks on r26 (``make checks check-cases`` with ``SIGNOFF_OUT`` naming this
run's folder, ``make -k check-hook-slack check-cases`` after the clock check had
stopped the first, and ``scripts/fourstate.sh``): floorplan 15 of 15, scan flush on
all 8 chains, spares 3.55% within 75.4 um, hook slack 1.583 ns and the four-state
simulation pass, and each check failed its bad case. The clock budget check fails as
in r22: insertion 4.471 ns at slow passes, skew 1.964 ns misses 0.50 ns, and insertion
at typical (3.010 ns) and fast (2.188 ns) miss their scaled budgets. The views of r26
(``make views check-views compare-views``, 2 threads) read back at every corner, and
compare-views fails at slow on the same clock-to-output arc as in r17 and r22
(cln_data[118], 0.053 ns against 0.050 ns).

Revision B on r25 and r26
-------------------------

Revision B's ECO now ends with an antenna stage (flow/eco_revb_antenna.tcl): an
unchanged net that the ECO wired again and that then breaks the antenna rule gets
revision A's wiring back, with every unchanged net that clashes with it, and the
changed nets are routed around them with every other wire held. On r22's database it
cleared the two nets of r22 (``--only antenna,routing,lvs``: all pass). On r25's
database it met the rule with no marker after 2 rounds, and a partial run of revision
B (``--only slack,electrical,clocks,antenna,routing -j 3``) passed antenna,
electrical, clocks and routing but failed slack on revision B's own paths::

    fail setup/func/slow_1p08V_125C: -0.02396 ns (at least 0), u_engine.u_gain.rb_dot_sign$_DFFE_PP_/Q to
         u_engine.u_gain.alpha_q[6]$_SDFFCE_PP1P_/D; 8 of 18018 endpoints miss, by 0.1305 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.003494 ns (at least 0), acc_wdata[5]$_DFFE_PP_/Q to spare_status_sdfrbpq_1_0/D;
         2 of 18016 endpoints miss, by 0.004005 ns in all

The sign flop's output now also drives the spare ``a21o_1`` of STATUS bit 5 (31.7 fF,
0.452 ns from clock to output), and the spare status flop's data arrives early in
shift. The next fix is in revision B's ECO: take the sign from the ``buf_4`` that
already copies it beside the flop, and pass the status flop's data through a spare
inverter pair. On r26's database revision B used 12 of 30 spares, its XOR is empty on
all 10 base layers, and 3.54% of the cell area is left in unused spares within 155.2
um of an untouched cluster. Its whole run (``signoff run signoff/emip_revb.toml -j 5
--record``, 95 minutes) ended::

    SIGNOFF OPEN emip_revb (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.033067 ns (at least 0), u_engine.u_gain.rb_dot_sign$_DFFE_PP_/Q to
         u_engine.u_gain.alpha_q[6]$_SDFFCE_PP1P_/D; 9 of 18018 endpoints miss, by 0.2089 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.022958 ns (at least 0), acc_wdata[5]$_DFFE_PP_/Q to spare_status_sdfrbpq_1_0/D;
         1 of 18016 endpoints miss, by 0.02296 ns in all

DRC, LVS, routing, antennas, electrical, clocks, the frozen base layers (11 of 11)
and the rest pass. The XOR, spare-use and spare-coverage checks and their bad cases
pass (``make checks-revb check-cases-revb``).
