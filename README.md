# Cowberry-EMIP

Cowberry-EMIP is the adaptive EMI canceller of a portable low-field MRI
receiver. During the sequencer's noise windows it fits one 32-tap complex
predictor for each of four receive coils from four reference antennas by
exponentially weighted recursive least squares, and during echoes it
subtracts the predicted interference from each coil sample. It is one flat
hard block in IHP SG13G2 with an L-shaped outline, 16 SRAM macros and
clk_core at 137 MHz (7.30 ns).

![Placed block](runs/r08_placement.png)

The design is described in doc/ (reStructuredText): the specification
(Cowberry-EMIP specification), the interface (Cowberry-EMIP interface
specification), the reference model and its precision study (Cowberry-EMIP
reference model), the review table (Cowberry-EMIP design review) and the
integration notes (Cowberry-EMIP integration notes).

## Status

Cowberry-EMIP is **not signed off**. The RTL, the testbench, the model and the
flow through placement and timing repair are in place; scan, the clock tree,
routing, the GDS and a whole `signoff` run are not yet complete. The figures
below come from commit 3c7a8d7 (the RTL) and the runs named beside them; the
continuous-integration run at commit 1e4f81d gave "7 passed, 0 failed".

| target | requirement | measured | run |
|---|---|---|---|
| training step | at most 1,220 cycles | 1,216 | bench, workload (FIGURE train_cycles) |
| prediction of four coils | at most 80 cycles | 72 | bench, workload |
| gain turnaround | at most 48 cycles | 22 | bench, workload |
| echo sample to cleaned output | at most 96 cycles | 75 | bench, workload |
| throughput | one lane trains on every second noise sample | 59 steps from 124 samples at 685 cycles | bench, workload |
| clk_core at the slow corner, placed | WNS no worse than -0.37 ns (5% of 7.30 ns) | -0.747 ns after placement, 0.000 ns after repair | runs/r09 |
| utilization over the L at floorplan | 53% | 52.9% | CI flow |
| standard cells | about 32,000 (estimate) | 68,039 without buffers | CI synthesis |
| line and branch coverage | 90% | 99.2% and 97.7% | CI sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | CI sign-off |
| revision B hook slack | at least 1.3 ns | 3.11 and 2.34 ns with placement parasitics, not yet routed | runs/r09 |
| hold, scan, spares, routing, DRC, LVS, IR drop, power | as the specification | not run | |

What is closed:

- The specification, the interface, the review table and the integration
  notes.
- The bit-exact reference model with its precision study, and the nine
  cases that it generates.
- The full-size RTL at one lane, with all 16 macros, the revision B hooks and
  the register crossing.
- The self-checking testbench, passing `signoff run signoff/emip.toml --only
  lock,design,bench,coverage,mutants`.
- The flow through placement and repair on the L floorplan, with the early
  sign-off (lock, sdc, constrained, exceptions) passing on the placed
  database.
- The four-state reset simulation and the floorplan check, each seen to fail
  on a bad input.

What is open (signoff/pending lists the rows):

- Scan insertion, spare cells, the clock tree, routing, the GDS, the hand-off
  views and the first whole `signoff` run. Scripts for these stages exist in
  flow/ but have not completed a run on the final RTL.
- Global routing overflows over the history banks H2 and H3 (runs/r08).
- Hold (-0.73 ns with ideal clocks, from the SRAM input hold) and the scan
  enable's buffering wait for the clock tree and scan stages (runs/r09).
- The cell count is about twice the estimate of 32,000 (runs/r00).
- Revision A's truncated write-back loses positive definiteness after about
  500 training steps at m = 10 (precision study); revision B's jammed LSB
  lasts much longer.
- Mutant survivors: a clock-gate enable (matrix busy_q), an unobservable reset
  of an internal counter (turn_value_q), the imaginary range check of the
  lane's saturation, which no case drives to saturation, and two control
  survivors (an abandoned step's tokens and an idle RAM read enable).
- Revision B.
- Flat timing across a hierarchy is not needed, because the block is one
  flat level.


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
| `bash .ci/run` | the continuous-integration run: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off on the placed database, the floorplan check and the four-state reset simulation |
| `make place` | synthesis, floorplan, power grid and global placement into build/emip |
| `make repair` | timing repair after placement |
| `python3 model/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |
| `signoff run signoff/emip.toml --only lock,design,bench` | the bench on the RTL |

build/ is best made a link to a cache folder (`ln -s /var/cache/emip-build
build`); it is not part of the repository.
