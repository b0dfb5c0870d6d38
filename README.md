# Cowberry-EMIP

Cowberry-EMIP is the adaptive EMI canceller of a portable low-field MRI
receiver. During the sequencer's noise windows it fits one 32-tap complex
predictor for each of four receive coils from four reference antennas by
exponentially weighted recursive least squares, and during echoes it
subtracts the predicted interference from each coil sample. It is one flat
hard block in IHP SG13G2 with an L-shaped outline, 16 SRAM macros and
clk_core at 137 MHz (7.30 ns).

![Routed block, run r26](runs/r26_final.png)

The design is described in doc/ (reStructuredText): the specification
(Cowberry-EMIP specification), the interface (Cowberry-EMIP interface
specification), the reference model and its precision study (Cowberry-EMIP
reference model), the review table (Cowberry-EMIP design review) and the
integration notes (Cowberry-EMIP integration notes).

## Status

Cowberry-EMIP is **not signed off**. The RTL was mended after its layout in four
places, and the mended RTL has not yet been laid out and signed off:

- The register port's holding registers load only while the synchronized register
  reset is released (805e2fd). The bench's reset_reg run cuts a write by `rst_reg_n`
  at 632 phases with the host's payload changed during the reset, and every access
  completes once with its own payload or not at all (run record *r30: the mended RTL*).
- The banks hold `P 2^-e` with a matrix scale that halves it at the hold level, a
  silent antenna's rows and columns stay out of the `1/lambda` scaling, and the hold
  is left for the top of the scale or `pi` at 32 (b66289b to 6674e8e; specification,
  section *Matrix scale and forgetting hold*).
- Each training step dithers one element of its regressor in turn by `+-2^s` in each
  part, with signs from a 16-bit LFSR, which puts a floor under the noise that the
  matrix sees (3fa1391, 32e69e8; specification, section *Regularizing dither*).
- The dither's shift follows the level `L` of the last completed step's plain
  regressor, `s = L - o` with an offset of 2 to 5 bits that depends on m
  (5c8483f, 121f9fb, 4c61bfa, a9db6a2; run record *fn13: the dither follows the regressor's
  level*). The fixed shift before it (16 - m, held to 10 to 14) put the ridge above
  weak interferers and above the references' noise.

The bench measures the cleaned echoes of eight cases against float64 RLS on the same
samples: the rejection, at most 1 dB below float64's in revision B and 4 dB in
revision A, and for strong_m10 the RMS difference of the output words. The figures
are the generator's at 4c61bfa and a9db6a2, which the bench reproduces word for word (runs fn13 and fn14;
the reference model document, section *Test cases*, gives the scenes):

| case | revision A | revision B | float64 RLS | verdict |
|---|---|---|---|---|
| tracking_m6 | 21.5 dB | 21.7 dB | 22.6 dB | pass (B by 0.1 dB) |
| tracking_m8 | 14.2 dB | 17.1 dB | 17.1 dB | pass |
| quiet_noise | 20.8 dB | 20.6 dB | 19.6 dB | pass, HOLD and NEGATIVE clear |
| floor_65 | 18.7 dB | 18.9 dB | 15.4 dB | pass, HOLD and NEGATIVE clear |
| weak_m6: m = 6, interferers about -50 dBFS over -80 dBFS | 33.0 dB | 33.0 dB | 33.3 dB | pass (13.3 dB with the fixed dither) |
| strong_m10: m = 10, -20 dBFS over -50 dBFS, 150 steps | 3.33 LSB | 3.41 LSB | bounds 3.0 and 1.5 LSB | **miss** in both (6.60 and 6.66 LSB with the fixed dither) |
| fast_m2: m = 2, coupling changed | 30.7 dB | 31.2 dB | 21.6, 27.6 dB | rejection passes; **HOLD reads 1** at the end in revision B |
| fast_m0: m = 0, coupling changed | 31.2 dB | 31.6 dB | 22.0, 18.2 dB | rejection passes; **HOLD reads 1** at the end in both |

The last laid-out RTL is 3c7a8d7. Its layout (revision A: r26's final database, flow
of 701b9af; revision B: r27's metal-only ECO on it, flow/eco_revb.tcl of 4c9c7f9)
passes `signoff` in both revisions, from a clean checkout too (runs r28 and r29), and
misses only the own clock budget check. Every layout figure below is of that RTL.

Run r30 ran the flow on the RTL of 6674e8e. Detailed routing did not converge (158
markers after 30 iterations, every one at the pin edge of the history bank
`u_history.u_hist0`) on guides whose global route had 515 overflows over the bank
pair (run record *r30: the mended RTL*). Run r32 drew the guides of the same database
again with the global route stage's adjustments (42 overflows, none over the banks),
and the detailed router converged to 0 markers in five iterations and 57 minutes
(run record *r32: guides for the detailed router*), so the repair stage now draws the
guides that way (b1737c7). Run r33, the flow on the dithered RTL (32e69e8), stalled
at -2.09 ns in the repair on the global route, at the cleaned-sample registers beside
the east-edge output register (run record *r33: the regularizing dither*). The error
unit now registers the finishing coil's sums before its resolving add (57694e2, one
cycle more from echo to cleaned output). Run r34 on that RTL read -0.066 ns at the
placement repair and -2.674 ns after the first setup pass of its repair on the global
route, in the lane's `t` stage.

r34's global route showed why (run record *r35 to r37: the clock of the matrix read
bus*). The global route stage had split the buffer on the matrix clock gate's output
and put the copy 1.5 mm away on the gate's own output, so the gate drove 0.345 pF in
1.65 ns and the matrix read registers were clocked 2.5 ns after the lane. A buffer
that a clock gate drives now keeps its copy beside it (be7805a). Run r35, that fix on
r34's tree-stage database, ended its repair on the global route at -1.618 ns (TNS
-143.6 ns; r34 -2.674 ns, TNS -808.9 ns at its first setup pass), still in the lane's
`t` stage, and its guides for the detailed router had 550 overflows, so it was stopped
before detailed routing. The read registers now have a clock gate of their own with
the same enable (05e4dcb), which takes them off the tree of the eight banks' flops.
Run r37 ran the flow on that RTL from synthesis into its repair on the global route,
where a session stop ended it. Run r40 runs the flow on the RTL of 4c61bfa from
synthesis (see the open items). No layout of the mended RTL has been routed yet.

| configuration | RTL | run | verdict |
|---|---|---|---|
| the same two bench runs on the offset table, revision A and revision B | a9db6a2 | fn14, fn14b | design passes in both; bench as fn13 and fn13b, every output word matches the model; with the pending rows SIGNOFF PARTIAL with bench open |
| function checks with the level-relative dither: `signoff run signoff/emip.toml --only design,bench -j 3` | 4c61bfa | fn13 | design passes; **bench fails**, 14 of 16 runs: strong_m10 at 3.33 LSB against 3.0 (clip run) and HOLD at the end of fast_m0 (reset_core run); every output word matches the model |
| function checks with coverage and mutants: `signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 3` | 4c61bfa | fn13m, fn13m2 | lock and design pass; bench as fn13; coverage and mutants are **not judged**, because their runs need every bench run to pass; with the pending rows the verdict is SIGNOFF PARTIAL with bench, coverage and mutants open |
| revision B's function checks: `make revb-rtl revb-cases`, `signoff run signoff/emip_revb.toml --only design,bench -j 3` | 4c61bfa | fn13b | design passes; **bench fails**, 13 of 16 runs: strong_m10 at 3.41 LSB against 1.5 (clip run), HOLD at the end of fast_m2 (restart run) and fast_m0 (reset_core run); every output word matches the model |
| function checks with the matrix read registers on their own gate: `signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 3` | 05e4dcb | fn12m | lock, design, bench (16 of 16), coverage and mutants pass (28 of 30, 17 of 20); survivors 11, 31, 92, 97 and 110, each proved (`make -j2 proofs`: 10 of 10 PASS; `make proof-cases`: 10 of 10 FAIL, as they must) |
| revision B's function checks: `make revb-rtl revb-cases`, `signoff run signoff/emip_revb.toml --only lock,design,bench -j 2` | 05e4dcb | fn12b | lock, design and bench (16 of 16) pass, echo latency 76 cycles |
| function checks of the mended RTL with the error unit's register: `signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 2` | 57694e2 | fn10 | lock, design, bench (16 of 16), coverage and mutants pass (28 of 30, 18 of 20), see the targets |
| the same on the dithered RTL before the register | 3544a07 | fn9 | the same five pass (mutants 28 of 30, 19 of 20) |
| revision B's function checks: `make revb-rtl revb-cases`, `signoff run signoff/emip_revb.toml --only lock,design,bench -j 2` | 57694e2 | fn10b | lock, design and bench (16 of 16) pass, echo latency 76 cycles |
| revision A, `make signoff` (`signoff run signoff/emip.toml -j 4`) | 3c7a8d7 | r29, in r28's clone | **SIGNOFF PASS**, 30 passed |
| revision B, the same `make signoff` (`signoff run signoff/emip_revb.toml -j 4`) | 3c7a8d7 | r29, in r28's clone | **SIGNOFF PASS**, 31 passed |
| revision A, `make signoff` from a clean checkout (`signoff run signoff/emip.toml -j 5`) | 3c7a8d7 | r28 | **SIGNOFF PASS**, 30 passed |
| revision B, the same `make signoff` (`signoff run signoff/emip_revb.toml -j 5`) | 3c7a8d7 | r28 | **SIGNOFF PASS**, 31 passed |
| revision A, `signoff run signoff/emip.toml --release -j 3` | 3c7a8d7 | r27, on r26's database | **SIGNOFF PASS**, 30 passed |
| revision B, `signoff run signoff/emip_revb.toml --release -j 4` | 3c7a8d7 | r27 | **SIGNOFF PASS**, 31 passed |

On the layout of 3c7a8d7, setup, hold, recovery and removal, slew, capacitance,
fanout, the clocks, DRC, LVS, routing, antennas, equivalence, gate-level simulation
and IR pass in both modes at every corner, and revision B's frozen check holds its
base layers, pins, placement and outline to revision A's. Every own check passes in
r28 and r29 but the own clock check, which misses the specification's skew budget
(1.964 ns against 0.50 ns at slow). Six attempts have missed it, and it stays in
signoff/pending.

On 05e4dcb with the proof of mutant 97, the ten proofs pass (`make -j2 proofs`, the
longest token_writes at 320 s and token_lane at 260 s) and `make proof-cases` fails
all ten bad cases, as it must, in 48 s. The steps of CI were run one by one on 57694e2
and 64daf77 (model tests, the four-state reset simulation, the function checks fn10
and fn10b, revision B's patches and cases, the flow through placement in r34 with its
early sign-off and floorplan check), and each passed, and the whole CI run passed on
86ccbac (1,515 s). The run records are in runs/, one for
each run that decided something, and runs/runs.csv lists every run with its commit.

Runs r16 to r27 changed the flow in seven places (all on RTL 3c7a8d7):

- The tree stage puts a buffer every 200 um on the tree's trunks and level nets,
  where r15h's put one every 100 um (about 20 `buf_16` between root and register,
  5.0 ns at slow). The latest clock pin at the tree stage moved from 3.80 to 3.32 ns.
- The repair stage adds buffers beside slow clock pins on the global route, draws the
  detailed router's global route, and repairs slew, capacitance and setup again on
  those guides (flow/grt_repair.tcl, flow/clock_sinks.tcl). r16c routed clean and
  read setup -0.62 ns and hold -0.58 ns on extraction, where r15h read -3.80 and
  -0.43 ns.
- The ECO stage repairs on extracted parasitics without drawing any old net on a new
  course (flow/eco_local.tcl, `ECO_REPAIR=2`, the default): drivers sized in place or
  given a buffer beside them for the electrical limits, cells sized for setup, hold
  delay cells in front of the capturing pins (beside the pin for a bank), shift-mode
  hold endpoints from a session of their own, and buffers beside slow stages that no
  stronger cell can drive. On r16c's route it took setup to -0.385 ns in r17.
- Ahead of those repairs the ECO works on the clock (runs r20 to r22). Clock nets
  over the fanout limit are split by a copy of their driver. Captures that miss setup
  while their own outputs have time to spare are delayed, a gated branch at a time
  and then register by register, and each delay is held to what the hold repair at
  the delayed registers' inputs can still absorb (specification, section *Clock
  tree*). In r22 this delayed 17 gated branches by up to 0.69 ns and 164 registers.
- The ECO's sizing swaps no pins (r24). A swapped input is missing from its net's
  extracted parasitics, so the session timed it without its wire: r22's ECO read
  +0.001 ns where sign-off read -0.297 ns.
- Two stages follow the ECO, each on the extraction of the reroute before it
  (runs r24 to r26, flow/eco_touchup.tcl and flow/eco_hold.tcl, sharing
  flow/eco_common.tcl). The touch-up repeats the ECO's local repair with a setup
  margin of 0.05 ns, and sizes or buffers the drivers of pins above 97% of a slew or
  capacitance limit (95% for the banks' inputs). The last hold repair puts delay
  cells at the few endpoints that the touch-up's reroute leaves under 0.02 ns. Each
  routes only what it changed, and sign-off read the same slack as their sessions to
  the ps.
- Revision B's ECO takes the sticky bit's sign from a buffer copy with setup slack
  to spare, below the fanout limit, and delays the bit's clear through a spare OR4
  (r27). The views are written without the output load, which write_timing_model
  had counted twice (runs r26 and r27 of the views).

Sign-off of revision A in r26 and of revision B in r27, against r22:

| item | r22, revision A | r26, revision A | r27, revision B |
|---|---|---|---|
| verdict | SIGNOFF OPEN, 26 passed | SIGNOFF PASS, 29 passed; release bars PASS, 30 passed | release bars PASS, 31 passed; whole run SIGNOFF PASS, 30 passed |
| setup, func slow | -0.297 ns, 25 endpoints, TNS 1.13 ns | +0.026 ns | +0.029 ns |
| hold, func and shift | -0.027 ns at fast, 1 and 8 endpoints | +0.0077 ns at fast in both modes; +0.067 at typical, +0.117 at slow | +0.0089 ns at fast in both modes; +0.067 at typical, +0.117 at slow |
| recovery and removal | pass | pass | pass |
| slew, capacitance, fanout | 5, 1 and 0 pins over at slow | pass; closest a bank's A_DIN[32] at 0.552 ns (0.595 ns) and u_hist3 A_DOUT[23] at 60.9 fF (64 fF) | pass, the same closest pins |
| clock-pin slew, typical, and port-register skew | 171.7 ps at 2 pins; skew 0.477 ns, pass | pass (13 of 13 items) | pass (13 of 13 items) |
| antennas, DRC, LVS, routing, crossings, sdc, equiv, gatesim, IR, power | pass | pass, IR 0.19% (2.26 mV) | pass, IR 0.19% (2.26 mV); frozen 11 of 11 |

The RTL was frozen at commit 3c7a8d7 and changed since only for the mends above (the
dither with its load register and its level), each with a test that failed before the change, and
for timing: the error unit's pipeline register and the matrix read registers' own clock
gate. Figures name their run; runs/runs.csv
lists every run with its commit. Layout figures are of RTL 3c7a8d7.

| target | requirement | measured | run |
|---|---|---|---|
| training step | at most 1,220 cycles | 1,216 | sign-off bench, r12 to r26, fn9 and fn10 (mended RTL) |
| prediction of four coils | at most 80 cycles | 73 (72 before the error unit's pipeline register) | sign-off bench, fn10 (r12 to r26 and fn9: 72) |
| gain turnaround | at most 48 cycles | 22 | sign-off bench, r12 to r26, fn9 and fn10 |
| echo sample to cleaned output | at most 96 cycles | 76 (75 before the error unit's pipeline register) | sign-off bench, fn10 (r12 to r26 and fn9: 75) |
| throughput | one lane trains on every second noise sample | 59 steps from 124 samples at 685 cycles | bench, workload |
| line and branch coverage | 90% | 99.6% and 98.9% on 05e4dcb (99.2% and 97.9% on 3c7a8d7); not judged on 4c61bfa while the bench fails (fn13m) | sign-off coverage, fn12m and fn10 (r12 to r26) |
| mutants caught | 26 of 30, 14 of 20 in control | not judged on 4c61bfa while the bench fails (fn13m); on 05e4dcb 28 of 30, 17 of 20 (fn12m), with survivors 11, 31, 92, 97 and 110, each proved to change no used output (fn10 on 57694e2: 28 of 30, 18 of 20) | sign-off mutants, fn12m and fn10; `make proofs` on 05e4dcb with the proof of 97 |
| standard cells | about 32,000 (the requirements' estimate); planned about 68,000 without buffers at LANES = 1 | 68,039, buffers and ties aside | sign-off size, r12 to r26 |
| utilization over the L at floorplan | 53% | 52.9% | r12 |
| die area, bounding box of the L | at most 5,402,000 um2 | 5,401,214.8 um2 (2,846.4 x 1,897.56 um) | sign-off placement figure, r12 to r26 |
| global-route overflow | none | 0 on the repair stage's route; 81 on the detailed router's guides in r16a (r16c's not counted), which the detailed router routed clean | r15e, r16c |
| clk_core setup, slow corner, extracted | WNS no worse than -0.37 ns | +0.026 ns in revision A, +0.029 ns in revision B, no endpoint misses (r22: -0.297 ns at 25) | sign-off slack, r26 (A), r27 (B) |
| hold, every mode and corner | no miss | +0.0077 ns at fast in both modes, +0.067 ns at typical, +0.117 ns at slow; revision B +0.0089 ns at fast (r22: -0.027 ns at fast) | sign-off slack, r26 (A), r27 (B) |
| recovery and removal | no miss | pass | sign-off slack, r26 |
| scan ports in the functional mode | input and output delay within [0, 3.65] ns | pass | sign-off sdc, r26 |
| port-register skew | 0.5 ns func, 1.2 ns shift | passes in both modes (r22: 0.477 ns in func) | sign-off clocks, r26 |
| clock-pin slew, typical | 150 ps | passes (r22: 171.7 ps at 2 pins) | sign-off clocks, r26 |
| slew, capacitance and fanout | no miss | pass, 19 of 19 items (r22: 5, 1 and 0 pins over at slow) | sign-off electrical, r26 |
| antennas | none | pass | sign-off antenna, r26 |
| routing and LVS | clean | clean | sign-off routing and lvs, r26 |
| DRC | clean, no waiver | clean; the deck does not check density | sign-off drc, r26 |
| static IR drop | at most 3% | 0.19% (2.26 mV) | sign-off ir, r26 |
| clock tree budgets (specification) | insertion 4.50 ns, skew 0.50 ns, slew 0.214 ns at slow | 4.471 ns (passes), 1.964 ns, 0.778 ns; at typical and fast insertion and skew miss their scaled budgets (r22: 4.460, 1.953, 0.778) | own clock check, r26 |
| spare cells | within 80 um of a cluster, at least 2% of cell area | passes, 3.55% of cell area, every row point within 75.4 um of a full cluster | own check, r26 |
| scan | 8 chains balanced within 10 flops | 8 chains of 1,080 or 1,081 flops, flush passes on the final netlist | own check, r26 |
| hand-off views | read back at every corner, within 10 ps of flat timing on constraints | both revisions read back at slow, typical and fast (shift mode at slow); without derates the constraints agree within 0.000 ns and clock-to-output within 0.011, 0.007 and 0.004 ns at slow, typical and fast, so compare-views passes (r26's first views: 0.053 ns at slow, the output load counted twice) | `make views check-views compare-views`, r27 (A on r26's database, B on r27's) |
| revision B hook slack | at least 1.3 ns with OCV | 1.583 ns (r22: 1.584 ns) | own check, r26 |
| revision B spare cells | at most 30 | 13 of 3,982 spare instances; 3.53% of cell area left unused after revision B, every row point within 155.2 um of an untouched full cluster | own check, r27 |
| revision B base layers | unchanged | XOR empty on all 10 layers below Metal1 | own check, r27 |

What is closed:

- The specification (with the floorplan and power grid as built and the clock plan
  with its budgets), the interface, the review table and the integration notes.
- The bit-exact reference model with its precision study and revision switch, and the
  cases that it generates for both revisions.
- The full-size RTL at one lane, and revision B's RTL and testbench as patches in
  eco/ that `make revb-rtl` applies to a copy. The patches apply unchanged to the
  mended RTL.
- The mend of the register port's reset and the parts of the forgetting rule's mend
  that pass, each with a test that failed before it: the payload trials of the
  bench's reset_reg run; the tracking, quiet_noise and floor_65 cases of its quiet
  run, whose rejection the bench measures against the float64 figure (at most 1 dB
  below it in revision B, 4 dB in revision A), with HOLD and NEGATIVE read clear at
  the end of the last two; weak_m6 and the rejection of fast_m2 and fast_m0. The
  overrun case drives every dither saturator of the regressor into saturation in both
  directions, and the scale case makes one weight-update product carry from below
  bit 9 through bits 9 to 24 of multiplier A's final adder, which caught fn8's
  survivors 19 and 30 in fn9. The specification, the interface, the reference model and its precision
  study describe the rule as built.
- The self-checking testbench, with coverage and mutants in CI, and twelve revision B
  runs that pass on the patched RTL.
- Proofs that r12's four mutant survivors (11, 30, 108 and 92; 11, 31, 110 and 92 in
  the function checks of the mended RTL, fn10) change no output that
  is used. Five of them follow the kept token of 92 through the sequencer, the banks,
  the lane and the gain unit (`make proofs`, see Mutant survivors).
- The flow from RTL to GDS in make stages with content stamps, with repair on the
  global route and on the detailed router's guides, a local repair with useful skew
  on the routed database, a touch-up and a last hold repair on the extraction of each
  reroute. Revision A's sign-off passes in r26 and again from a clean checkout in r28:
  setup, hold, recovery and removal in both modes at every corner, slew, capacitance
  and fanout, clock-pin slew and port-register skew, routing, LVS, antennas, DRC and
  IR. r28 rebuilt r26's final database byte for byte.
- Resets held inactive in shift, spare flops off the core reset, chains that start
  and end on ungated flops beside their scan ports, and the test-mode clock tap
  (recovery and removal pass in both modes; port-register skew passes in both modes
  in r26).
- Revision B's metal-only ECO as a script stage (`make revb`) with its own sign-off
  configuration, and the checks of its base layers, spare use and spare coverage.
  Its sign-off passes in r27, under the release bars too, and in r28 from a clean
  checkout, with 13 of 30 spares. Its
  antenna stage puts the nets that the ECO wired again without a logical change
  back on revision A's wiring where they break the antenna rule (flow/eco_revb_antenna.tcl),
  which cleared r22's two antenna nets (513.5, 517.4 and 247.9 against 200).
- The hand-off views (`make views`, `REVISION=B` for revision B), read back at every
  corner and compared with flat timing within 0.011 ns, both revisions' built again
  in r28's clean checkout (and in r27 before).
- The own checks, each also seen to fail on its bad input: floorplan, scan flush,
  spares, clock budgets (judged and failing, see below), hook slack, the four-state
  reset simulation, the views, the XOR and the spare count.

What is open (signoff/pending lists each miss with its figure and cause):

- Layout and sign-off of the mended RTL in both revisions, the open part of the
  mends. No layout of it has been routed. Run r40 runs the flow on 4c61bfa, whose RTL differs from a9db6a2 only in
  the dither offsets of m = 4 and 11 to 15. Its tree stage read -0.468 ns (r37
  -0.827 ns), its global route had no overflow, and its repair on the global route
  ended at -1.179 ns (TNS -199.5 ns; r37 -2.240 ns after its first setup pass), worst
  at the lane's `scaled_im_q`. On the detailed router's guides (2 overflows) its
  setup repair stood at -1.303 ns when this was written, and it has not been routed.
  The layout of a9db6a2 needs a run of its own.
  Revision B's ECO has not been applied to a new layout. The ECO stages of revision A (flow/eco_local.tcl,
  flow/eco_touchup.tcl, flow/eco_hold.tcl) and revision B's (flow/eco_revb.tcl,
  flow/eco_revb_antenna.tcl) last ran at 5955f78, on RTL 3c7a8d7; whether the new
  layout needs each of them is not known yet.
- Timing of the mended RTL on the global route. r35 ended its repair on the global
  route at -1.618 ns (TNS -143.6 ns) in the lane's `t` stage, and its guides for the
  detailed router had 550 overflows (run record *r35 to r37: the clock of the matrix
  read bus*). r37's first setup pass on its global route (12 overflows) ended at
  -2.240 ns (TNS -751.7 ns) and its hold pass at -0.101 ns, its worst endpoint in
  multiplier A's product register, where r35's had been in the `t` stage: the lane's stages all sit within a
  few tenths of a ns of zero at placement, and the global route decides which one
  misses. Three causes found in r35 are not fixed: the tree stage's setup repair put a
  chain of 21 `sg13g2_buf_1` (2.6 ns at slow) on the path from the sweep's shift to
  the lane's range check; the slow-load split of the global route stage puts a copy
  among its far loads and delays them by up to 0.8 ns (`q_im_q[27]` at 3.70 ns against
  2.53 ns at the `t` registers); and the read bus runs about 1 mm from the banks to
  the lane. Taking the shift by the matrix scale out of the `t` stage (branch
  probe-r36) grows the cells by 31,088 um2 and the die over its goal, and is not in the
  RTL. Shifting `k` at multiplier A's operand instead of the product gains 0.57 ns at
  the lane's registers with ideal wires and costs 3,783 cells; a pipeline stage is the
  other way. Neither is in the RTL.
- The forgetting rule, in both revisions (run record *fn13: the dither follows the
  regressor's level*; reference model document, section *Precision study*):
  - At m of 3 and below the hold engages in 57 to 94% of the steps of the precision
    study's -65 dBFS scene, because the forgetting memory is shorter than the 32 steps
    in which the dither visits every element. The block then pauses its forgetting and
    does not run exponentially weighted RLS with the programmed lambda. It cancels more
    than float64 RLS in fast_m2 and fast_m0, but HOLD reads 1 at their end, so the
    bench fails them (fast_m0 in both revisions, fast_m2 in revision B).
  - strong_m10 departs 3.33 and 3.41 LSB RMS from float64 RLS, over its bounds of 3.0
    and 1.5 LSB. A weaker dither above m = 6 keeps it within 0.6 LSB, but then the
    long scene lost positive definiteness in revision B at m = 10 after 7,200 steps.
  - At m = 4 the dither's ridge holds the -65 dBFS scene to 29.8 dB where float64 RLS
    reaches 47.8 dB, and a weak interferer beside a strong one over a low floor has not
    been studied.
  - Revision B stays positive definite at m = 12 in the long scene only for 9,650
    steps (26,925 with the fixed dither), and at m = 15 for 9,600 steps (12,300). In
    the quiet-antenna tracking scene at m = 12 it turns indefinite after 18,190 to
    20,120 steps at three of six floors.
  - Revision A's truncated write-back loses positive definiteness after 425 to 650
    steps in the long scene, and after 1,030 to 2,490 steps of the tracking scene at
    m of 7 and above.
- Coverage and mutants of the RTL with the level-relative dither are not judged,
  because the sign-off tool runs them only on a bench whose every run passes, and the
  clip and reset_core runs fail on the listed misses above (fn13m). The regressor's
  level logic is covered by no proof, and whether a mutant of it survives is not
  known. The last figures are of 05e4dcb (fn12m).
- Revision B's tracking_m6 clears its bound by 0.1 dB (21.7 against 21.6 dB).
- The bench's twelve runs take 134 s and 158 s together (fn13 and fn13b), over the
  40 s that the sign-off tool asks for, because the tracking, quiet_noise and floor_65
  cases are 1.8 to 1.9 million cycles each and the four newer cases 0.3 to 0.7
  million. Gate-level
  simulation and mutants take longer for it, and CI with them.
- The specification's clock tree budgets (own clock check, see the table): skew
  1.964 ns at slow against 0.50 ns, clock-tree slew up to 0.778 ns against 0.214 ns,
  and insertion at typical and fast over their scaled budgets. The spread is 0.843 ns
  at the tree stage and 1.865 ns on the routed database before the ECO, whose useful
  skew adds 0.099 ns (run record *r26: where the clock spread comes from*). Four tree
  changes (r14, r15c, r15d, r16b) missed the budget; the best final figure is r22's
  1.953 ns. A fifth, a probe on r26's tree (scripts/clock_balance_probe.tcl), balanced
  the gated branches to 0.484 ns at the tree stage, but read 1.143 ns on global route
  (r26's tree: 1.500 ns), now inside the branches. A sixth, a probe on the detailed
  router's guides, padded the tree by level with 1,999 buffers to 0.451 ns there, but
  the latest register moved from 4.469 to 4.835 ns, over the insertion budget at slow,
  and padding can't bring insertion at typical and fast within budget. A fix needs the
  late branches made earlier in a new tree stage (the lane's pipeline gate reaches its
  latest registers through 17 buffer levels), the rest padded on the guides, and a
  whole new run. Sign-off's own clock checks (clock-pin slew and port-register skew)
  pass.
- The proofs of mutant 92 rest on a composition of five proofs that is argued and not
  checked by a tool, their new bad cases fail within a few cycles of reset without a
  kept token, and the bank proof (token_writes) took 309 and 485 s of its 900 s
  time-out on the mended RTL's wrappers (fab69ba, two runs on a loaded machine), so
  `make proofs` can fail on a heavily loaded machine (see Mutant survivors).
- The views leave out the 5% derates, which at the slow corner makes the Liberty
  model up to 0.25 ns optimistic on input setup and hold (integration notes, section
  *Liberty model against flat timing*; r26's views read 0.248 ns). The views' latest
  flop at slow (4.189 ns in r26) lies 0.282 ns before the own clock check's (4.471
  ns). All of that is the SDC's buf_4 on clk_core, because the two read the same SPEF
  and netlist. About 0.10 ns of it is the root buffer's slower input, which the
  model's single clock-tree value can't carry.
- Review rows DR-14 to DR-16 and DR-20 (the tree stage's own measurements), and
  DR-22 in part (design review). Each needs a change to the tree or global-route
  stage and a whole new run. DR-21 and DR-24 are fixed in 9501203 and 8d480e5, and
  r26's whole run meets DR-17 (the gate enables' setup) and DR-18 (shift-mode hold
  across gate domains).
- Code repeated across stages, left so that the ECO and revision B's ECO keep their
  inputs (each change to them reruns an hour's stage): the touch-up's buffering of
  drivers near a limit repeats that of eco_local.tcl, and revision B's antenna stage
  repeats the held wiring of eco_revb.tcl (`duplicates --change`, rows D1 and D4).
  Since 4a2af97 the mends add two pairs of the same shape only (`duplicates --change
  --base 4a2af97`): the error unit's gated register against the sample input's, and
  the regressor's saturator instances against the lane's, the usual form of each.
- The free-value models of formal/models repeat the ports of the modules that they
  stand for and parts of formal/models/sram_free.v, and the wrappers of the bank and
  lane proofs repeat the sequencer's input ports (`duplicates --change --base 5955f78`,
  43 pairs, most of them such interfaces). The sequencer wrappers share
  formal/sequencer_inputs.svh and formal/sequencer_pair.svh.
- Yosys 0.69 stopped once in CI with a segmentation fault in synthesis: a worker
  thread of its opt_clean pool failed an assertion, seen in a core dump once in 32
  runs here. The Makefile and CI run Yosys with `YOSYS_MAX_THREADS=1`, which gives
  the same netlist byte for byte in the same time; the crash itself is the tool's.

Flat timing across a hierarchy is not needed, because the block is one flat level.

## Release 1.0

Release 1.0 is of RTL 3c7a8d7, whose layout and sign-off are described here (the
section as of c0de3f8). That RTL carries the bugs mended since (see Status), so a
release of the mended RTL needs its own layout and `make signoff`. At release 1.0 the
block was **not signed off**: one miss remained, the own clock check's skew budget, which six attempts have left
(run record *r26: where the clock spread comes from*) and which stays in
signoff/pending with its figures and cause. Everything else passes in one `make
signoff` on a build from a clean checkout. Run r28 rebuilt revision A to GDS in a
fresh clone with an empty build folder (`make THREADS=8 final`), with the same final
database, DEF and netlist as r26, byte for byte, and applied revision B's ECO with the
same result as r27 (run record *r28: make signoff from a clean checkout*). Run r29
then ran the whole sign-off recipe once in that clone, brought to 5955f78, whose flow,
sign-off recipe, scripts and tests are this commit's but for the proofs of mutant 92
and the clock probes, which `make signoff` does not run. make rebuilt nothing, ran
both configurations and every own check, built and compared both revisions' views,
and ended with status 2 for the clock check alone (same record, section *r29*):

    git clone <repository> emip && cd emip && ln -s /var/cache/<empty folder> build
    make THREADS=8 final
    make -j2 signoff THREADS=4

The release bars ran in r27 on those same databases (run record *r27: revision B's
own paths, and the release bars*):

    signoff run signoff/emip.toml --release -j 3 --out /var/cache/emip-r27/release_a
    signoff run signoff/emip_revb.toml --release -j 4 --out /var/cache/emip-r27/release_b

| | revision A | revision B |
|---|---|---|
| `make signoff` on the clean checkout's build (r28, r29) | **SIGNOFF PASS**, 30 passed; not applicable: frozen, rebuilt, levels, faults | **SIGNOFF PASS**, 31 passed; not applicable: rebuilt, levels, faults |
| `signoff run --release` (r27) | **SIGNOFF PASS**, 30 passed; not applicable: frozen, rebuilt, levels, faults | **SIGNOFF PASS**, 31 passed; not applicable: rebuilt, levels, faults |
| setup, func slow | +0.026 ns | +0.029 ns |
| hold, fast, func and shift | +0.0077 ns | +0.0089 ns |
| slew, capacitance and fanout | pass, 19 of 19 items | pass, 19 of 19 items |
| clock-pin slew and port-register skew | pass | pass |
| DRC, LVS, routing, antennas, IR, equivalence, gate-level simulation | pass; IR 0.19% (2.26 mV) | pass; IR 0.19% (2.26 mV) |
| frozen base layers, pins, placement and outline | | pass, 11 of 11 items |
| XOR below Metal1 (own check) | | empty on all 10 layers |
| spare instances used (own check) | | 13 of 30 |
| spare cells (own check) | 3.55% of cell area, every row point within 75.4 um of a full cluster | 3.53% unused, within 155.2 um of an untouched full cluster |
| four-state reset, floorplan, scan flush, hook slack (own checks) | pass; hook slack 1.583 ns | |
| views read back and compared with flat timing (own checks) | pass; clock-to-output within 0.011, 0.007 and 0.004 ns at slow, typical and fast (r28), and within the check's bounds again in r29 | pass, the same figures (r28, r29) |
| clock tree budgets (own check) | skew 1.964 ns against 0.50 ns at slow, **miss** | revision A's tree, unchanged |
| each own check on its bad input | fails as it must | fails as it must |

The targets of both revisions are the table under Status; revision B meets every
target of revision A with the figures above. Closed and open are listed under Status.

## Mutant survivors

The sign-off mutants check of r12 left four survivors and set aside two more mutants
(24 and 101). The check sets a mutant aside, without a proof, when all it changes is a
RAM's pins while idle, reads that no output uses or one address bit at every access,
or when it shows only while a clock gate's test pin is high. The help asks the project
to answer survivors only, so 24 and 101 are left as they are.

`make proofs` runs an SBY proof for each survivor, five for 92 (the sequencer, its
states, the bank writes, the bank read paths and the lane), and one for the sequencer
timing that the proofs of 108 and 11 need. The function checks of 05e4dcb (fn12m)
drew survivors 11, 31, 92 and 110 as before and one new one, 97, whose error-unit
register final_clean_q loses its reset. final_clean_q is read only together with a
bit of final_coil_q, which is reset, so its value from a reset cycle is never seen,
and formal/final_clean.sby proves it. That proof reduces the carry-save trees and the
resolving adders to free words tied between the copies (formal/models/arith_free.v), as
the lane proof does, and its bad case (tests/cases/proof_stale_finish_coil.patch)
drops the reset of final_coil_q too and fails in 3 s. Since 05e4dcb the matrix read
registers have a gate of their own, and the matrix proof asserts that in the original
its latch follows the banks' gate and that both copies are busy at every stage of a
watched read.
Each proof reads rtl/ and a copy of the mutated module under build/formal/rtl, which
the patch in formal/mutants makes from the original. All of them use smtbmc with z3
and k-induction, and `make proofs` fails on anything but PASS, a time-out after 900 s
included. `make proof-cases` runs every proof on a bad copy made by a patch in
tests/cases, where it must end in FAIL. The weight, matrix, bank-write, read-path and
lane proofs model their gated clocks (SBY multiclock), which takes two solver steps a
clock cycle. The times below are wall-clock times from one `make proofs` run on this
machine, which took 2 min 39 s in all on a shared load before the bank proof of 92
joined it. That
proof was timed in `make proof-token-writes`, and a whole `make proofs` run with it
took 15 min 31 s, of which the bank proof took 12 min 26 s. The three later proofs of
92 were timed in one `make -j2 proofs` run of all nine proofs, which took 16 min 46 s.

| mutant | change | proof | compared in both copies | induction depth | time | verdict |
|---|---|---|---|---|---|---|
| 30 | turn_value_q never reset | formal/turn_value.sby on the sequencer | every output and register | 12 cycles | 8 s | equivalent |
| 108 | W0's ren_q stuck at 1 | formal/weight_read.sby on the weight banks | the host answer, and each word of any address in the cycle its user takes it | 8 cycles | 26 s | equivalent |
| 11 | the matrix's busy_q[1] stuck at 1 | formal/matrix_busy.sby on the matrix banks | each group word of any address in the cycle the lane takes it | 4 cycles | 48 s | equivalent |
| 92 | '!kill' stuck at 1 for stage 5 of the token line | formal/token_kill.sby on the sequencer only | every output and register but the controls of the lane, the gain unit and the bank writes | 14 cycles | 71 s | sequencer |
| 92 | the same | formal/token_steps.sby on both sequencers | the original's reachable states, the stage of each token and its lane controls, and the counts of the kept token | 12 cycles | 61 s | sequencer |
| 92 | the same | formal/token_writes.sby on both sequencers with the matrix and vector banks | each watched bank word in the cycle it is read | 6 cycles (12 steps) | 10 min 38 s | banks dead |
| 92 | the same | formal/token_reads.sby on both sequencers with the read paths of the banks | the vector words in every cycle, the matrix group words when a sweep token adds them | 1.5 cycles (3 steps) | 17 s | read paths |
| 92 | the same | formal/token_lane.sby on both sequencers with a lane and a gain unit each | every bank write word of the original, the hold decision and every product a coil sum takes | 1 cycle (2 steps) | 9 min 6 s | equivalent, with the four above |
| 97 | the error unit's final_clean_q never reset | formal/final_clean.sby on the error unit | both outputs, every register and every gate latch, and final_clean_q whenever final_coil_q is not zero | 3 cycles (6 steps) | 41 s | equivalent |

The weight and matrix proofs compare a word only in the cycle in which its user takes
it, and formal/sequencer_reads.sby (16 cycles, 2 s) shows from any inputs when that
is. The lane loads W0's word with y three cycles after wgt_read_both and the
weight-pass word four cycles after wgt_read_pass. It adds a matrix word four cycles
after the read of the group that matrix_group names, and mat_copy does not change
between that read and the load of the group register. The sequencer also raises no
matrix request during reset.

The proofs rest on these assumptions, which each wrapper states where it makes them:

| assumption | proofs | ground |
|---|---|---|
| reset in the first cycle, free afterwards | 30, 92, 108, timing | the most general case |
| reset in the first cycle only | 11 | a reset just after a request can leave a launch flop set in a stopped bank, which its invariants do not cover |
| registers without reset start from zeros, the same in both copies (turn_value_q of mutant 30 starts free) | all | the sign-off's own proofs start from zeros |
| macro contents start equal in both copies and are otherwise free | 108, 11, 92 banks | the most general start that two copies of one block can share |
| each macro holds only the word at the watched address, one free address for every macro of both copies, and a read of any other address returns a free word | 108, 11, 92 banks | a proof for a free address holds for every address, and a word read elsewhere is never compared |
| scan_en is low | 108, 11, 92 reads, 92 lane | [[inserted]] holds it at 0 in function mode |
| no bank is read and written in one cycle | 108, 11, 92 banks | the port-use assertion of the SRAM wrappers, which every bench run checks |
| the register map holds wt_rd_req and wt_rd_addr until wt_rd_ack and takes wt_rd_data with wt_rd_ack | 108 | read from emip_regmap, not proved |
| the lane takes W0's word only with y_load and Y_WEIGHT, the weight-pass word only under source_weight and a matrix word only under source_matrix | 108, 11 | read from emip_lane and emip_cmul_32x32, not proved |
| the token line and every control outside the skip list agree, as formal/token_kill.sby proves | 92 banks, steps, reads, lane | taken as given |
| within a step the staged hold and halving flags and pi_wide_seen_q agree, as formal/token_kill.sby proves | 92 reads, lane | taken as given |
| the original's states, token stages and lane controls and the counts of the kept token, as formal/token_steps.sby proves | 92 reads, lane | taken as given |
| the lanes of both copies present the same write word whenever both copies write | 92 banks | formal/token_lane.sby proves it for every write of the original, and the mutant makes every write of the original |
| both sequencers take one diag_high | 92, 92 banks, steps, reads | formal/token_lane.sby proves that the two lanes' diag_high agree whenever the original checks a diagonal, the only time a sequencer reads it |
| both sequencers take one vec_pi_wide | 30, 92, 92 banks, steps, reads, lane | a sequencer reads it only while it writes pi, and formal/token_lane.sby proves that both copies write the same pi whenever the original writes one. A write of the mutant alone leaves the original's value unread |
| both copies read each macro in the same cycles and get the same word, as formal/token_writes.sby proves | 92 reads | a macro holds its output between reads, as formal/models/sram_free.v does |
| the lane's bank words agree as formal/token_reads.sby proves | 92 lane | taken as given |
| the sample port accepts only while the engine is ready and not locked | 92 banks, steps, reads, lane | read from emip_sample_in, not proved |
| reset in the first cycle only, and one clock edge in every solver step | 92 banks, reads, lane (steps: reset only) | as for 11, and so that the induction depth counts cycles |
| one lane (LANES = 1) | 92 steps, reads, lane | the configuration that is built |

The macros follow the kit's behavioural model with the byte mask at ones and BIST off,
which formal/models/sram_free.v asserts. Each macro there keeps one word, at a free
address that the proof ties to a single free value for all macros, so a proof covers
every address in turn. The clock gate cell follows its Liberty function
(latch_posedge_precontrol).

The free values (the watched address, the start words and the words read elsewhere)
come from formal/models/free_values.v, read with read_verilog -formal. An earlier
version of the proofs of 108 and 11 declared them as registers with the anyconst or
anyseq attribute, which read_slang leaves undriven and the later passes tie to zero, so
both proofs covered address 0 with zero start words only. The proofs of 30, of the
sequencer part of 92 and of the sequencer timing declare no such register, and their
only free values are the inputs of their wrappers.

`make proof-reach` shows by cover traces that the cycles in which the weight and
matrix proofs compare words are reached at a watched address other than zero and with
words other than zero, and that a free start word and a free word read elsewhere come
through. It then runs the same covers on the earlier macro model
(tests/cases/proof_tied_free_values.v), where none of them is reached and the run
must end in FAIL. One run took 1 min 42 s:

| proof | macro model | covers reached | watched addresses in the traces | time |
|---|---|---|---|---|
| weight_read | formal/models/sram_free.v | 5 of 5 | 0x00, 0x01, 0x20 | 4 s |
| weight_read | tests/cases/proof_tied_free_values.v | 0 of 5 (FAIL) | none | 13 s |
| matrix_busy | formal/models/sram_free.v | 4 of 4 | 0x00, 0x40, 0x80, 0x82 | 18 s |
| matrix_busy | tests/cases/proof_tied_free_values.v | 0 of 4 (FAIL) | none | 62 s |

For mutant 92 the sequencer proof shows that the kept token is the only difference in
the token line, that it belongs to the sweep, the gain or the Newton steps (never to
the weight pass or a prediction) and that it only runs during the initialization or
the prediction that abandoned the step. Every request to the weight banks, the coil-
sum controls, cln_valid and the status and measurement outputs agree with the
original, turnaround_cycles included. The lane controls (lane_enable, conj, diag,
scale_enable, align, source_matrix, matrix_group, wb_load, wb_select, pi_add and
pi_finish), the matrix and vector writes, gain_capture_u, gain_row_done and gain_hold
can differ, and so can upper_conj and upper_diag, which only a second lane reads. The
bank proof below shows that the matrix and vector writes land only in dead words, and
the lane proof at the end of this section shows what the other controls do. No test
was added for any survivor, since no proof found a counterexample.

A step is abandoned in two ways, and only after its weight pass (from cycle 136 of
the step, when the step has stopped locking the sample port). An echo sample accepted
during the sweep, the Newton steps or the gain pass starts a prediction, and a restart
command waits for that window and then starts the initialization. The cycle in which
either starts is the kill, and in the mutant the token in stage 4 at that moment runs
on to stage 12. For a sweep token it writes one matrix word, and at a row end it
finishes pi, writes it to the vector bank and starts a row of the gain unit's serial
sum, or at element (31, 31) the whole reciprocal sequence. A gain token writes one k
word. All of this lands in places that nothing reads before a later step rewrites
them:

| what the kept token changes | why nothing reads it first |
|---|---|
| a matrix word | it is in the copy the sweep writes; the abandoned step never swaps the copies, and the next whole step writes every word of that copy before the swap. After a restart it lands in copy B, and the initialization sets copy A and reads from it |
| pi in the other vector bank | the next sweep writes pi of each row before the gain pass reads it; during an initialization the clear wins over the write |
| k in the step's own bank | read only after the swap of banks at the end of a whole step, whose gain pass writes all 32 words first |
| the lane pipeline, wb and pi registers | every later token loads its own operands and write-back word, and each pipeline register is written by the token that reads it |
| u, x and the reciprocal sequence of the gain unit | the next step captures u of each row before its serial sum starts, clears x at row 0, and runs the whole reciprocal sequence again |
| hold_staged_q, scale_up_staged_q and pi_wide_seen_q | cleared when the next step starts, and taken into hold_q, halve_q, matrix_scale_q and pi_wide_q only when a step ends |

The token sweep (scripts/token_sweep.sh, with the testbench scripts/token_sweep_tb.sv)
simulates the original RTL and a copy under build/token_sweep that carries the patch
of formal/mutants side by side in Verilator, and compares cln_data, cln_valid,
reg_ack, reg_rdata and scan_out in every cycle. It starts a step, abandons it d cycles
later by an echo sample (followed by an echo, a noise sample or nothing in the first
cycle the prediction allows) or by a restart, then runs two whole steps with a
prediction after each and reads every counter, for each d from 128 to 1,240, and
reads all 256 weight words at the end. One run of `make token-sweep` on one thread
took 10 min 25 s:

| figure | value |
|---|---|
| steps abandoned | 2,162 |
| kept tokens | 2,114: 2,043 sweep (63 on the diagonal, 61 at a row end, 1 at element (31, 31)), 65 gain, 1 dot, 3 Newton p, 2 Newton y |
| whole steps and cleaned outputs | 4,517 and 14,814 |
| cycles simulated | 21,433,737 |
| cycles with an output difference | 0 (SWEEP PASS) |

`make token-sweep-case` runs the sweep on a copy that also swaps the matrix copies on
an abandon (tests/cases/token_sweep_swapped_copy.patch), and there it ends in SWEEP
FAIL with 2,795 cycles of difference after six abandoned steps. Both ran again on the
mended RTL (0591eff) with the same figures: SWEEP PASS over 21,433,737 cycles, and
SWEEP FAIL on the bad copy. Because the sign-off
compares only these outputs, no bench case of this kind can catch mutant 92, so none
was added to design.json, and the bench already has the twelve runs the sign-off
allows.

formal/token_writes.sby proves the bank part. It puts the matrix and vector banks of
both copies behind the two sequencers, with the lane's write words as shared inputs,
and asserts that a watched word may differ only where the table above says and is
equal whenever it is read. It takes the token-line facts of formal/token_kill.sby as
given, accepts samples only while the engine is ready and not locked (as
emip_sample_in does), resets in the first cycle only and moves the clock on every
solver step. Its bad case (tests/cases/proof_init_wrong_copy.patch, an initialization
of copy B) must fail, and fails in 14 s.

The first version of the proof passed its base case at 12 steps but ended UNKNOWN in
induction after 10 min 54 s (13 min 57 s when we ran it again). Its induction trace
starts in a prediction at count 2 with vector select 1, where the kept sweep token of
element (0, 31) writes pi[0] to V0 at count 7, as it does after an abandon at a row
end. The assertion on a write of the mutant alone took bit 5 of the address from the
original's launch flops, which held 0x20 because the original's bank clock was off.
That state can't be reached from reset. The vector clock runs for two cycles past the
last request, and an edge without a request loads the other bank's launch flops with a
pi address (bit 5 at 0) and those of the step's own bank with a k address (bit 5 at
1). The trace also starts with the mutant's vector banks busy from a request at count
1, which no prediction makes. We did not check this with a bounded run from reset,
because the first abandon at a row end comes more than 400 cycles after reset. The
claim was right and only the assertion was misstated, so it now takes the address from
the mutant's launch flops, which are the ones that write. The proof then passes:

| run | engine | base case | induction | time | result |
|---|---|---|---|---|---|
| before | smtbmc z3 | pass, 12 steps | fails at u_vec0_write_own | 13 min 57 s | UNKNOWN |
| after | smtbmc z3 | pass, 12 steps | pass, 12 steps | 11 min 49 s | PASS |
| after, `make proof-token-writes` | smtbmc z3 | pass, 12 steps | pass, 12 steps | 10 min 38 s, bad case 14 s | PASS, bad case FAIL |

No other invariant had to be added, and abc pdr was not tried, because the proof holds
no 64-bit sum. The proof is part of `make proofs` because it finishes within the 900 s
time-out, though with little margin on a loaded machine (its three passing runs took
638 to 746 s, and 13 min 0 s in the `make -j2 proofs` run that timed the later proofs).

Three further proofs close what the kept token does to the lane and the gain unit.
formal/token_lane.sby puts a lane and a gain unit behind each of the two sequencers and
proves that every word the original writes to the matrix, vector and weight banks
equals the mutant's in the same cycle, that the hold decision sees the same diagonal
in both copies and that every product a coil sum takes agrees. The engine's outputs
are the sequencer's, which formal/token_kill.sby compares, the cleaned samples of the
coil sums and the answers of the weight banks, and the last two units hold the same
state in both copies. With the bank proof this shows that mutant 92 changes no
output, so 92 is equivalent under the assumptions in the table above.

The lane proof reduces the datapath in five ways. Each reduction lets the model do
everything the RTL can, so a pass holds for the RTL:

| reduction | model | ground |
|---|---|---|
| multipliers A and B | each keeps the operands that it registers, and its product register loads a free word (formal/models/cmul_free.v) | the product is a function of the registered operands, and the proof ties the free words of the two copies together only in a cycle in which their operands agree |
| adders, range checks and carry-save trees of the lane and the gain unit | each returns a free word (formal/models/arith_free.v), tied between the copies in the same way | as for the multipliers. The selects, shifts, tables and saturations around them are the RTL's |
| regressor, coil sums and weight banks | one free value for both copies (u_word, reg_quiet, xi_word, w0_word, w1_word and pass_word) | their controls agree in both copies (formal/token_kill.sby), and the proof asserts that the coil sums and the weight banks take the same word in both copies whenever they take one, so each of them holds the same state in both copies |
| range check of the pi word written to the vector bank (vec_pi_wide) | one free value for both copies | the sequencer reads it only while it writes pi, and the proof asserts that both copies write the same pi whenever the original writes one |
| matrix and vector banks | the vector words are one free word for both copies, and the matrix group words of the two copies agree whenever an original sweep token adds them | formal/token_reads.sby proves both |

formal/token_reads.sby puts the read paths of the banks of both copies behind the two
sequencers and leaves the macro contents out. Each macro's output holds between reads
and takes a free word at a read, the same in both copies (formal/models/sram_read_free.v),
because formal/token_writes.sby proves that both copies read each macro in the same
cycles at the same address and get the same word. The proof shows that the mutant's
bank clocks run whenever the original's do, that each capture flop follows its macro
and that the matrix group words agree in the cycle a sweep token adds them.
formal/token_steps.sby proves the sequencer facts that both need: the reachable states
of the original, the stage of every sweep, gain, dot, Newton and prediction token at
each count, the lane controls that each token raises at its stage, and the count at
which the kept token reaches each stage.

The lane proof holds by k-induction at 2 solver steps with these invariants:

| state | agrees in both copies |
|---|---|
| operands of multiplier A | always |
| each lane pipeline register (the products, q, t, the scaled words and fit flags, wb, the operands of multiplier B) | while an original token is at the stage that reads it |
| row sum and pi | in a step, from the first row of the sweep on (from counts 139 and 171) |
| skipped lane controls (conj, diag, scale_enable, align, source_matrix, matrix_group, wb_load, wb_select, pi_add, pi_finish) | outside an initialization or prediction, and in one wherever an original token reads them |
| serial sum and reciprocal sequence of the gain unit | except from count 8 to count 24 of an initialization or prediction, where the mutant runs the sum or the sequence that a kept row end starts |
| u, x and the reciprocal words of the gain unit | in a step, from the count after their first write in the step |

The five proofs of 92 take each other's claims as given. This is sound because each
claim about a cycle rests on the others only in earlier cycles. The banks return words
written in earlier cycles, the lane's registers hold words taken in earlier cycles,
and the sequencer reads the diagonal only for its next hold flag. Consider the first
cycle in which any of the claims fails. Up to that cycle every proof sees a faithful
copy of both engines, so the claim would fail in its own proof. Only the lane proof
gives each sequencer its own diag_high. The others give both sequencers one input, and
the lane proof shows that the two agree whenever the original checks a diagonal, the
only time a sequencer reads it. Every proof gives both sequencers one vec_pi_wide, which
a sequencer reads only into pi_wide_seen_q and only while it writes pi, and the lane
proof shows that both copies write the same pi whenever the original writes one.
This composition is argued here in prose and is not itself checked by a tool.

The lane proof took these runs. Counterexamples to induction were found with smtbmc
yices, which is faster on this model, and every verdict here is z3's.

| run | model | depth | result | time |
|---|---|---|---|---|
| 1 | both engines with lanes, gain units and bank read paths, the shared regressor, weight banks and coil sums, the multipliers reduced, the sequencer facts asserted | 8 steps | TIMEOUT in induction | 15 min 1 s |
| 2 | run 1 | 4 steps | TIMEOUT in induction | 15 min 1 s |
| 3 | the regressor, weight banks and coil sums as shared free words, the sequencer facts from formal/token_steps.sby, the adders, range checks and carry-save trees reduced | 3 steps | stopped in induction | about 4 min |
| 4 | run 3 with the read paths in formal/token_reads.sby | 3 steps | PASS | 14 min 1 s |
| 5 | run 4 with the lock, the lane controls and the prediction tokens added to formal/token_steps.sby | 3 steps | PASS | 7 min 23 s |
| 6 | run 5 | 2 steps | PASS | 7 min 0 s |
| 7 | run 6 in `make -j2 proofs` | 2 steps | PASS | 9 min 6 s |

Two runs stopped by hand between runs 2 and 3 are left out. abc pdr, with every
assertion folded into one output, was tried on the model of run 4 and stopped after
6 min in its second frame.

Each new proof ends in FAIL on its bad case in `make proof-cases`, which ran all nine
bad cases in 1 min 8 s:

| proof | bad case | result |
|---|---|---|
| formal/token_steps.sby | tests/cases/proof_late_count.patch, both sequencers count from 2 | FAIL in 4 s |
| formal/token_reads.sby | tests/cases/proof_vector_clock_short.patch, the mutant's vector clock stops a cycle after a request | FAIL in 12 s |
| formal/token_lane.sby | tests/cases/proof_kill_runs_reciprocal.patch, a kill starts the reciprocal sequence of the mutant's gain unit | FAIL in 15 s |

Each fails in its base case within a few cycles of reset. None of them shows a kept
token, because the first abandon comes more than 400 cycles after reset.

A second `make -j2 proofs` run, in a separate checkout of the same commit with an
empty build folder, passed all nine proofs in 15 min 5 s. In it token_lane took
8 min 55 s, token_steps 70 s, token_reads 19 s and token_writes 13 min 15 s, which is
105 s short of the time-out. `make proof-cases` then failed all nine bad cases, as
they must, in 63 s.
After the sequencer wrappers were given shared includes (18193ad), `make -j2 proofs`
on a fresh clone with an empty build folder, on a lighter load, passed all nine in
8 min 49 s (token_lane 317 s, token_writes 459 s), and `make proof-cases` failed all
nine bad cases in 39 s.

## Tools

The project needs the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
numpy and pytest, GNU make, and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2` with the ORFS platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration run, and the project's test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off on the placed database, the floorplan check and the four-state reset simulation |
| `make place` | synthesis, floorplan, scan replacement, power grid and global placement into build/emip |
| `make final` | every stage to the final database, netlist and GDS; the Makefile sets `ROUTE_ALLOW_OVERFLOW=1` (go on past a global route with a few overflows) and `ECO_REPAIR=2` (the ECO's local repair on the routed database, then the touch-up and the last hold repair, as in r26; `ECO_REPAIR=0` keeps the routed database as it is, as in r15h, and `ECO_REPAIR=1` repairs on extracted parasitics with new routes, as in r15g, and leaves the touch-up and the last hold repair out) |
| `make signoff` | revision A: `signoff run signoff/emip.toml` on build/emip, the four-state simulation, its views, the own checks, the views' checks and the bad cases; then revision B: `make revb-synth revb`, `signoff run signoff/emip_revb.toml`, the XOR, spare-use and spare-coverage checks with their bad cases, and its views with their checks. The own checks run with `-k`, so one miss does not hide the others, and the target fails if any check does |
| `make revb` | revision B's metal-only ECO on build/emip/6_final.odb into build/revb, its antenna stage (unchanged nets back on revision A's wiring), and its final GDS |
| `make checks` | the own checks of the final layout: floorplan, scan flush, spare cells, clock tree, revision B hook slack |
| `make check-cases` | each own check on its bad input, where it must fail |
| `make proofs` | the proofs of the mutant survivors (SBY, under build/formal) |
| `make proof-cases` | each proof on its bad mutant copy, where it must fail |
| `make proof-reach` | cover traces of the cycles that the weight and matrix proofs compare, at a free address and with free words, and the same covers on the model with tied free values, where they must fail |
| `make token-sweep` | mutant 92 against the original in Verilator, with a step abandoned at every cycle of its window (build/token_sweep) |
| `make token-sweep-case` | the token sweep on its bad copy, where it must fail |
| `make proof-token-writes` | the proof of mutant 92's bank writes alone, and its bad case |
| `make views` | the hand-off views from build/emip/6_final.odb as it stands, into build/views: GDS, LEF of the L, Liberty and SPEF for each corner, netlist and the SDC of both modes (`REVISION=B` reads build/revb into build/views/revb) |
| `make check-views` | every view read back by OpenROAD at each corner and the GDS by KLayout |
| `make compare-views` | the Liberty model of each corner against flat timing of the netlist with that corner's SPEF |
| `python3 model/gen_cases.py` | regenerates the bench's cases in tests/cases from the model (`--revision B` writes the revb_ cases) |
| `make revb-rtl` | revision B's RTL and testbench: rtl/ and tb/ copied to build/revb with the patches of eco/ applied |
| `make revb-synth` | synthesis of revision B's RTL into build/revb, for its equivalence check |
| `make revb-rtl-case` | revb-rtl on a stale patch, where it must stop |
| `make revb-cases` | the committed revb_ cases against what the model writes for them |
| `python3 scripts/congestion_summary.py` | overflow of a global-route congestion report by direction, macro and tile |
| `scripts/clock_arrivals.tcl`, `scripts/clock_arrivals.py` | the clock arrival at every clk_core register clock pin of a database, grouped by unit (a reading, not a check; run record *r26: where the clock spread comes from*) |
| `scripts/clock_balance_probe.tcl` | the probes of a tree balanced by branch on a tree-stage database and padded by level on the repair stage's guides, in a scratch folder (same record) |

Every stage uses `THREADS` threads (4 unless set); runs repeat exactly at a
fixed count. build/ is best made a link to a cache folder (`ln -s
/var/cache/emip-build build`); it is not part of the repository.
