# Cowberry-EMIP

Cowberry-EMIP is the adaptive EMI canceller of a portable low-field MRI
receiver. During the sequencer's noise windows it fits one 32-tap complex
predictor for each of four receive coils from four reference antennas by
exponentially weighted recursive least squares, and during echoes it
subtracts the predicted interference from each coil sample. It is one flat
hard block in IHP SG13G2 with an L-shaped outline, 16 SRAM macros and
clk_core at 137 MHz (7.30 ns).

![Placed block](runs/r11_placement.png)

The design is described in doc/ (reStructuredText): the specification
(Cowberry-EMIP specification), the interface (Cowberry-EMIP interface
specification), the reference model and its precision study (Cowberry-EMIP
reference model), the review table (Cowberry-EMIP design review) and the
integration notes (Cowberry-EMIP integration notes).

## Status

Cowberry-EMIP is **not signed off**. The RTL, the testbench, the model and the whole flow
from RTL to GDS are in place, and the design has gone through every stage to
detailed routing once (runs/r11). That pass misses setup by 9.3 ns on
global-route parasitics, because nets routed round the SRAM banks are long,
and global routing still overflows over the banks, so the layout is not yet
fit for a whole `signoff` run. The own checks that can run before routing and
the function levels of `signoff` pass (see below).

The RTL is frozen at commit 3c7a8d7: every later commit leaves rtl/
unchanged, and a change there now needs a reason from a report, a review or
a failing test. The figures below come from that RTL, the flow of commit
196cbc3 (run r11) and the runs named
beside them (runs/runs.csv lists every run with its commit).

| target | requirement | measured | run |
|---|---|---|---|
| training step | at most 1,220 cycles | 1,216 | bench, workload (FIGURE train_cycles) |
| prediction of four coils | at most 80 cycles | 72 | bench, workload |
| gain turnaround | at most 48 cycles | 22 | bench, workload |
| echo sample to cleaned output | at most 96 cycles | 75 | bench, workload |
| throughput | one lane trains on every second noise sample | 59 steps from 124 samples at 685 cycles | bench, workload |
| line and branch coverage | 90% | 99.2% and 97.9% | sign-off coverage, at eb71264 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants, at eb71264 |
| standard cells | about 32,000 (estimate) | 68,055 without buffers | synthesis, r11 |
| utilization over the L at floorplan | 53% | 52.9% | r11 |
| clk_core at the slow corner, after the clock tree | WNS no worse than -0.37 ns (5% of 7.30 ns) | -0.053 ns setup, +0.028 ns hold | r11 |
| clk_core on global-route parasitics | as above | -9.27 ns setup | r11 |
| global-route overflow | none | 5,057 (38,500 before the macros were rearranged) | r10, r11 |
| spare cells | every row point within 80 um of a cluster, at least 2% of cell area | 73.6 um, 3.88% | r11 |
| scan | 8 chains balanced within 10 flops | 8 chains of 1,078 or 1,079 flops, flush passes | r11 |
| revision B hook slack | at least 1.3 ns with OCV | 3.11 and 2.34 ns with placement parasitics (r09); not yet measured on a routed database | r09 |
| antennas, routing, DRC, LVS, IR drop, power | as the specification | not judged; the whole sign-off run has not completed | |

What is closed:

- The specification, the interface, the review table and the integration
  notes.
- The bit-exact reference model with its precision study, and the nine
  cases that it generates.
- The full-size RTL at one lane, with all 16 macros, the revision B hooks and
  the register crossing.
- The self-checking testbench (12 runs), with coverage and mutants in CI.
- The flow from RTL to GDS in make stages with content stamps: synthesis,
  floorplan on the L, scan replacement, power grid, placement, repair,
  spare cells, scan stitching, clock tree, global route with repair,
  antennas and fill, detailed route, an ECO stage on the routed database,
  and the final database and GDS.
- `signoff run signoff/emip.toml --only lock,design,bench,coverage,mutants`
  passes (PARTIAL, at eb71264), and size, structure, equivalence, crossings
  and gate-level simulation pass on the clock-tree database of r11 (PARTIAL
  runs with that database in place of the final one, runs/r11).
- The own checks each fail on their bad input: the floorplan check, the scan
  flush (on the clock-tree netlist), the spare-cell check and the four-state
  reset simulation.

What is open (signoff/pending lists each miss with its figure and cause):

- The first whole `signoff run` on a routed GDS in both modes. Detailed
  routing of r11 was in its second of 16 rounds (16,667 markers after the
  first) when these figures were taken; the ECO, the GDS, the hand-off views
  and the whole run have not run on it.
- Setup on routed parasitics: long nets round the banks (up to 0.66 pF behind
  one flop) miss by up to 9.3 ns. Repair on global-route parasitics stalled,
  and the ECO stage only reports beyond 1 ns, so the cure is upstream: buffer
  or relocate the matrix and history buses before routing.
- Global routing overflows by 5,057, mostly over the banks H2, H0, V1 and H3,
  where only Metal5 is free and only across.
- Diode repair is held back while global routing overflows; 539 nets break
  the antenna rule after global routing.
- The clock-tree and hook-slack checks have not yet run on a routed database,
  so they have not been seen to fail on their bad inputs.
- The cell count is about twice the estimate of 32,000 (runs/r00).
- Revision A's truncated write-back loses positive definiteness after about
  500 training steps at m = 10 (precision study); revision B's jammed LSB
  lasts much longer.
- Mutant survivors, each judged equivalent by reading the RTL, without a
  proof: matrix busy_q[1] stuck at 1 only keeps the matrix unit's gated clock
  running, and the group read registers are used only in the cycle after the
  load that belongs to each sweep read; turn_value_q's reset is never seen,
  since every completed step has loaded it at its first k write before
  TURNAROUND_CYCLES takes it; '!kill' stuck at 1 leaves one token of an
  abandoned step, which can only write what the next step or the
  initialization rewrites before reading; W0's read enable stuck at 1 adds
  reads whose data no user takes, since every user reads the capture register
  right after its own read.
- Revision B.

Flat timing across a hierarchy is not needed, because the block is one flat
level.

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
| `make final` | every stage to the final database, netlist and GDS (`ROUTE_ALLOW_OVERFLOW=1` lets a run go on past an overflowing global route) |
| `make signoff` | `signoff run signoff/emip.toml` on build/emip, then the four-state simulation and the project's own checks |
| `make checks` | the own checks of the final layout: floorplan, scan flush, spare cells, clock tree, revision B hook slack |
| `make check-cases` | each own check on its bad input, where it must fail |
| `make views` | the hand-off views: Liberty and SPEF for each corner, LEF of the L, netlist and SDC |
| `python3 model/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |
| `python3 scripts/congestion_summary.py` | overflow of a global-route congestion report by direction, macro and tile |

Every stage uses `THREADS` threads (4 unless set); runs repeat exactly at a
fixed count. build/ is best made a link to a cache folder (`ln -s
/var/cache/emip-build build`); it is not part of the repository.
