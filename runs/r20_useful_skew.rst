r20 to r23: useful skew in the ECO on the routed database
=========================================================

Run r17 (runs/r17_local_eco.rst) left 148 setup misses, and r19's partial sign-off
126. We grouped r19's misses by launch and capture before choosing the next fix::

     71 engine_cln_data       <- u_engine.err_finish[1], [20]
     22 u_error.xi_result_q   <- u_engine.err_finish[1], [8], [20]
     33 lane multiplier, matrix words and the rest

93 of the 126 start at two copies of the finish strobe. Their capturing registers
sit on the error unit's result gates, whose branches arrive 0.3 to 0.6 ns before the
strobe's leaf (err_finish[1] at 3.29 ns, result[1]'s clean gate branch at 2.71 ns at
slow), while those registers' own outputs feed the output stage with 4 to 6 ns to
spare. The worst path loses 0.58 ns to that skew and 0.74 ns to one ``nor2_2`` at the
far end of a 469 fF net. Sizing in place cannot recover that, and rerouting the net
would cross a bank pair again, so r20 delays the captures instead.

All four runs start from r16c's routed database (r17's ``5_route.odb``, copied with
every stage stamp matching) and redo only the ECO and final stages.

What the ECO does now
---------------------

Ahead of the electrical, setup and hold repairs of r17, the ECO's clock steps are:

- Clock nets over the fanout limit of 8 are split by a copy of their driver beside
  it, on the same input net, that takes the far half of the loads. r19's version
  moved registers behind a new buffer and failed, because these nets drive tree
  buffers (``clkbuf_1_0_0`` of ``u_error.result[0]``'s gate drives 11).
- Register and macro clock pins slower than 0.16 ns at slow get a buffer beside them,
  as in r19 (flow/clock_sinks.tcl).
- Gated branches: a clock gate whose registers capture setup misses gets a chain of
  ``sg13g2_buf_8`` in front of its clock pin, about 0.1 ns a stage at slow, up to the
  miss plus 0.05 ns, held to the branch's worst launch slack less 0.05 ns. Branches
  with a macro or a port register are left.
- Single registers: the remaining captures get the same chain in front of their clock
  pins, shared by up to 8 registers of one clock net within 40 um.
- From r21 on, each delay is also held to what keeps every input of the delayed
  registers either above the hold margin or with setup slack for a hold cell (a
  clock stage is taken as half as slow at fast as at slow).
- r23 also moves port registers more than 0.44 ns after their mean up to their leaf
  buffer's input net, where that net has room for one more load.

Timing in the ECO session went stale after these clock edits: ``report_worst_slack``
read -8.53 ns until the arrivals were invalidated (``sta::arrivals_invalid``), after
which it agreed with path enumeration. Each clock step now ends with that call.

r20
---

On r16c's route (commit 42b9b62, 8 threads, 47 minutes), the clock steps split 3
nets, buffered 12 slow clock pins, delayed 19 gated branches (result gates by 0.58 to
0.69 ns, the xi result gate by 0.49 ns, the coil sum, tap slot, pi and dot gates by
0.1 to 0.4 ns) and 109 registers in 81 groups. On the session's estimates::

    routed, extracted           worst slack max -0.624   tns max -72.112
    after the clock delays      worst slack max -0.380   tns max  -1.516
    after sizing for setup      worst slack max -0.024   tns max  -0.024
    after repair                worst slack max -0.039   worst slack min -0.124
    after the ECO, extracted    worst slack max -0.135   worst slack min -0.131   tns max -0.589

1,407 hold cells went in, 10 endpoints were left (the worst
``u_regport.core_rdata_q[29]``, -0.124 ns of hold with 0.032 ns of setup slack), 7,267
nets were touched and 5,640 wires rerouted, and the detailed route ended with 0
markers (13,524, 2,625, 2,290, 38, 0); the antenna rounds ended at 0.

Sign-off on r20's final database (``signoff run signoff/emip.toml -j 5``) was stopped
by hand during its DRC, after 20 checks, to free the machine for r22 and r23, so it
signs nothing off. Its slack, electrical and clocks checks had ended OPEN:

===============================  ===================================  ===================================
item                             r17                                  r20
===============================  ===================================  ===================================
setup, func slow                 -0.385 ns, 148 endpoints, TNS 24.4   -0.135 ns, 18 endpoints
hold, func fast                  -0.008 ns, 2 endpoints               -0.131 ns, 2 endpoints
hold, shift fast                 -0.227 ns, 35 endpoints              -0.131 ns, 7 endpoints
slew, slow                       23 pins                              23 pins
capacitance, slow                1 pin (u_hist3 A_DOUT[56])           the same pin
fanout                           3 tree buffers                       pass
===============================  ===================================  ===================================

The worst setup path now ends at ``u_engine.q_window[23]``, launched by
``re_partial_q[161]``, whose ``Q`` drives 188 fF in 1.14 ns. The worst hold miss is
the register that the delay left without setup slack, ``core_rdata_q[29]``. The 23
slew pins are the banks' ``A_DIN`` pins, each behind a hold ``buf_1`` that stands far
from its pin: the cell of u_hist2's ``A_DIN[2]`` is 390 um away, because the hold
repair placed it at the bank's centre and legalization moved it out of the bank.
r22 places bank-pin cells beside the pin, 2 um outside the bank's edge.

r21 to r23
----------

r21 (ce3a031) added the hold bound on each delay. It was stopped in its detailed
route to free the machine, since r22 is r21 with one local fix more. On r16c's route
the bound left the coil 0 sum gate undelayed (its registers allow 0.08 ns) and the
coil 1 and 2 sum gates at 0.19 ns instead of 0.39 ns, and put 164 registers in 105
groups behind delay buffers instead of 109 in 81.

r22 (commit e0ab5f1 on branch run-r22, 6 threads, 68 minutes while other runs shared
the machine) is r21 with the bank-pin fix. On the session's estimates it ended at
0.001 ns of setup and 0.003 ns of hold after 1,320 hold cells (5 endpoints left, the
worst ``core_rdata_q[27]`` at 0.003 ns). 7,262 nets were touched, the detailed route
ended with 0 markers (12,728, 2,500, 2,185, 36, 0), and the antenna rounds went from
11 nets to 0. The reroute took most of it back::

    after the ECO, extracted    worst slack max -0.297   worst slack min -0.027   tns max -1.130

r23 (commit 3e4437d on branch run-r23) is r22 with two more steps: late port registers move up
to their leaf's input net (29 of 467 registers on data port paths, 8 left where that
net is full), and slow stages within 0.1 ns of a miss get a buffer, not only those
that miss (69 stages). Its session read -0.231 ns after repair, since the session
reads a buffered driver's old reduced parasitics at the new buffer's input too, but
after the reroute and extraction::

    after the ECO, extracted    worst slack max -0.059   worst slack min -0.109   tns max -0.182

Its antenna rounds went from 19 nets to 2, 1 and 1, so one net was left with an
antenna miss at the end of the stage.

Sign-off of r22
---------------

Revision A (``signoff run signoff/emip.toml -j 5 --record`` on r22's final database,
110 minutes while other runs shared the machine) ended::

    SIGNOFF OPEN emip (not signed off): 26 passed; open: slack, clocks, electrical

===============================  ===================================  ===================================
item                             r17                                  r22
===============================  ===================================  ===================================
setup, func slow                 -0.385 ns, 148 endpoints, TNS 24.4   -0.297 ns, 25 endpoints, TNS 1.13
hold, func fast                  -0.008 ns, 2 endpoints               -0.027 ns, 1 endpoint
hold, shift fast                 -0.227 ns, 35 endpoints              -0.027 ns, 8 endpoints
slew, slow                       23 pins                              5 pins
capacitance, slow                1 pin                                1 pin
fanout                           3 tree buffers                       pass
clock-pin slew, typical          264 ps at 6 pins                     171.7 ps at 2 pins
port-register skew, func         0.539 ns                             0.477 ns, pass
DRC, LVS, routing, antennas      pass                                 pass
===============================  ===================================  ===================================

The setup misses that are left lie in the lane multiplier and its window
(``re_partial_q``, ``q_window``, ``scaled_re_q``), where the launching and
capturing registers share the pipe gate's branch, so that the clock steps leave them
(``allow 0.024 ns for hold``), and in the regressor's tap slots behind
``u_sample.port_valid_q``. The worst one runs through ``_176458_`` (an ``xnor2_1``, the
kit's only drive) with 186 fF and 2.38 ns of slew at slow, on a net that the ECO
routed again. The slew misses are one such net (``_159087_``, 2.57 ns against 2.51 ns
at three pins), u_hist1's ``A_DIN[63]`` at 0.610 ns and u_hist0's ``A_MEN`` at 0.597
ns against 0.595 ns. The clock-pin slew misses are two registers of the xi result
branch, which the ECO delayed.

The own checks on r22: floorplan 15 of 15, scan flush, spares (3.55% of cell area,
every row point within 75.4 um of a full cluster) and the four-state reset pass. The
clock check reads insertion 4.460 ns at slow (budget 4.50) and skew 1.953 ns, against
r17's 4.377 and 1.869 ns. The views of r22's revision A read back at every corner,
and their comparison with flat timing misses at slow exactly as r17's did (0.053 ns
at ``cln_data[118]``).

r23's partial run (``signoff run signoff/emip.toml --only
slack,clocks,electrical,antenna,routing -j 3``) read setup -0.059 ns at 8 endpoints,
hold -0.109 ns at 36 endpoints at fast, 1 slew pin (u_hist1 ``A_DIN[63]``) and 1
capacitance pin (u_hist3 ``A_DOUT[56]``, 65.0 fF), and its antenna check failed on
the net that its antenna rounds left. It stays on its branch.

Revision B on r22
-----------------

Revision B's ECO (``make revb-synth revb THREADS=4``) used 12 of 30 spares and routed
clean. Its base layers XOR empty on all 10 layers below Metal1, 12 of 3,982 spare
instances changed connections, and 3.54% of the cell area is left in spares, every row
point within 155.2 um of an untouched full cluster. Its sign-off run (``signoff run
signoff/emip_revb.toml -j 4 --record``, 113 minutes) ended::

    SIGNOFF FAIL emip_revb (not signed off): 25 passed; failed: drc; open: antenna, slack, clocks, electrical

The DRC deck passed with no marker, and the failure is the item ``nothing fails under
the pending row emip_revb:drc: remove the row``, a row left from r17, which is now
removed. Slack, clocks and electrical are open on revision A's paths (setup -0.297 ns
at 41 endpoints, 16 more than revision A, on nets that its ECO routes again), and
antenna is open on the same two nets and ratios as in r17 (513.5, 517.4 and 247.9
against 200).

Both nets leave a large driver through a short Metal5 hop, so that the long Metal4
wire joins the driver only at Metal5. A metal-only change can take no diode.
``repair_antennas -jumper_only`` added nothing on the routed nets. A reroute of the
two nets with the layers limited to Metal4, with every other net held (branch
h-revbant, 85b1d20), cleared ``_075910_`` and moved net22692 to Metal3 at 262.8; its
second round, limited to Metal3, was stopped at 21 markers. No sign-off run has
checked that branch.
