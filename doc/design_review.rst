Cowberry-EMIP design review
===========================

The plan was reviewed against the requirements before design work started,
and again for the cases below that arrived later. Each row gives a case that
failed on the plan as it stood, how the design answers it and the test or run
that covers it. Severity is high where the block would miss a requirement or
compute wrong results, medium where a corner case misbehaves and low where
only the floorplan or a margin is affected.

Rows DR-14 to DR-24 come from a review of the clock tree plan against the tree
that run r12 built, timed at the slow corner on its placement and global-route
parasitics. A row marked open has no test or run that covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With pi and k of one step in one single-port bank, the sweep needs
       1,056 reads in 1,024 cycles and the gain phase 64 accesses for 32
       elements, so a step takes at least 1,248 cycles.
     - high
     - The vector banks cross their ping-pong: one streams ``pi_old``, the
       other gives ``k_old`` and takes ``pi_new``, and the gain phase reads
       ``pi_new`` from the second and writes ``k_new`` into the first.
     - Port table in the specification (*Bank port use*); the read/write
       assertion in every SRAM wrapper; FIGURE train_cycles in the workload
       run.
   * - DR-2
     - The phases take 1,184 cycles and leave 36 for every latency, so a gain
       turnaround of 48 cycles (or a radix-2 reciprocal of 32) misses 1,220.
     - high
     - The latency cycles are listed stage by stage in the specification, and
       the reciprocal is a seed table and two Newton steps, about 22 cycles.
     - FIGURE gain_turnaround_cycles and FIGURE train_cycles, both held by
       goals.
   * - DR-3
     - A step cut short after its weight pass leaves no record, so the next
       window applies the same update again, and the last update of a window
       stays pending through the echoes.
     - high
     - A pending flag, set at completion and cleared by the pass that applies
       the update; staged errors adopted only at completion; an update-only
       pass when the engine is idle and the latest sample is not a noise
       sample.
     - Bench runs echo_phases (echo in each phase, with and without a gap
       sample), compared with the model bit for bit.
   * - DR-4
     - Two lanes cannot train on every sample: the weight pass stays at 128
       cycles, so a two-lane step is about 700 cycles against a sample period
       of 685.
     - medium
     - One lane is built (its cell count is nearest the estimate), so one
       lane trains on every second sample as planned.
     - Cell counts for both lane counts in the run records; FIGURE
       train_cycles at one lane.
   * - DR-5
     - With pins on the bottom edge, "MX above, R0 below" turns both pin rows
       away from the shared channel; two history banks do not fit side by
       side along the notch edge.
     - low
     - Only R0 above MX shares a channel; history pairs are stacked; sample
       pins stay clear of the matrix groups; the floorplan script checks
       every fit.
     - The project's floorplan check in CI, seen to fail on a bad input.
   * - DR-6
     - The jammed LSB of revision B is the OR of nine nets, two levels of
       spare OR4 gates and up to 80 um of wire, 0.8 to 1.1 ns at the slow
       corner, more than a 0.5 ns reserve.
     - high
     - The kept nets keep at least 1.3 ns of setup slack to the write-back
       register, and a cluster with three OR4 gates for each part sits beside
       each lane's write-back register.
     - Revision A: the project's hook slack check on its sign-off timing
       (1.81 ns in run r12, 1.583 ns in r26). Revision B: setup at every
       corner in the slack check of its own sign-off, which passes in run
       r27 (worst +0.029 ns at slow, on a lane path away from the jam); the
       jammed words are compared bit for bit with the model in every case
       run of the revision B testbench.
   * - DR-7
     - A sticky bit on a gated leaf loses its set or clear pulse; a sign taken
       from the running dot product sets falsely (P = [[1, -0.9], [-0.9, 1]]
       with u = (1, 2) has a partial sum of -0.8 and a final value of 1.4).
     - medium
     - The status register is on an ungated leaf with a reserved spare flop,
       and the kept nets are the final sign and its load strobe.
     - Revision B testbench run restart: a negative INIT_SCALE sets the flag,
       a write of one and a core reset clear it, a restart and a write of zero
       keep it, a step abandoned in its sweep and a step built on this case
       (first-row term about -0.24, final x about 7.4) leave it clear; every
       other revision B run checks it clear. The status flop's setup and hold
       are in revision B's own sign-off timing, as for DR-6, and pass in run
       r27, where the clear passes a spare OR4 as a delay (run r26-revb had
       missed shift-mode hold there by 0.023 ns).
   * - DR-8
     - The first clean noise sample after reset takes 28 taps from history
       written before the reset or never written; a clipped reference sample
       blocks only its own step.
     - medium
     - A step starts only after seven clean samples since initialization;
       older taps of a prediction's regressor load as zero.
     - Bench runs reset_core and clip; the four-state reset simulation.
   * - DR-9
     - Rounding breaks the Hermitian symmetry of P; the anti-Hermitian part
       is never corrected and grows by ``1/lambda`` a step, past 24 bits
       within 10,000 steps.
     - high
     - The sweep reads only the upper triangle and conjugates it for the
       lower, and the diagonal's imaginary part is zero, so P stays exactly
       Hermitian.
     - Model run of 100,000 steps (precision study); every bench run
       compares with the model.
   * - DR-10
     - A quiet reference antenna leaves its diagonal elements of P growing by
       ``1/lambda`` a step, past full scale in about 2,800 steps at m = 10.
     - high
     - Each training step dithers one regressor element in turn, 2 to 5
       bits below the level of the references, which puts a floor under the
       noise that the matrix sees, so an antenna at its own noise of 1 LSB
       keeps its directions of P within the format (specification, section
       *Regularizing dither*). The sweep leaves the
       rows and columns of an antenna whose eight taps are zero out of the
       ``1/lambda`` scaling. A diagonal element at half of full scale halves
       the stored matrix (matrix scale) up to its top, and only there, or
       with ``pi`` at 32, holds the forgetting (section *Matrix scale and
       forgetting hold*). Open: at m of 3 and below the hold engages in
       most steps, so the block does not run exponentially weighted RLS
       with the programmed lambda there, and at m = 10 the dither's ridge
       moves the output 3.3 to 3.4 LSB RMS from float64 RLS (bench case
       strong_m10, a listed miss).
     - Bench run quiet (silent antenna at m = 4, a faint one driving the
       scale to its top and the hold at m = 0, ``pi`` at 32 after a
       restart); quiet_noise (an antenna at its own 1 LSB, m = 6) and
       floor_65 (-65 dBFS) in the same run, measured against float64 RLS
       with HOLD and NEGATIVE read clear; weak_m6, strong_m10, fast_m2 and
       fast_m0 against float64 RLS; model runs in the precision study.
   * - DR-11
     - A reset of clk_reg alone while the core uses the payload can write a
       mixture of old and cleared address and data bits.
     - high
     - The payload holding registers have no reset and load only while the
       request and the synchronized acknowledge are low and the synchronized
       register reset is released; the minimum reset length covers the core
       seeing the request low.
     - Bench run reset_reg (reset in each cycle of a transfer, and between
       capture and start with the host's payload changed during the reset).
   * - DR-12
     - A window that ends while a step is running leaves its last update
       pending through the whole echo, because the gap sample came before the
       update was pending.
     - medium
     - The update-only pass also starts when a step completes and the latest
       sample is not a noise sample.
     - Bench run echo_phases (window ending during a step) against the model.
   * - DR-13
     - Initialization left old pi and k in the vector banks, so the first
       step corrupted the fresh P; the programmable scale could not be used
       because initialization ran only at reset.
     - medium
     - Initialization clears both vector banks, and COMMAND.RESTART reruns
       it with the scale written before.
     - Bench run restart against the model.
   * - DR-14
     - On r12's tree with placement parasitics the ``clk_core`` registers
       arrive between 3.15 ns (``u_engine.u_matrix.bank_wdata[125]``) and
       4.02 ns (``u_engine.u_error.carry_re[102]``), a spread of 0.87 ns
       against the skew budget of 0.50 ns, before any wire detours round the
       banks. The builder does not bring the gated subtrees to one latency
       (sample word gate 3.29 ns, vector gate 3.91 ns on average), and no
       stage measures or corrects this before the final check.
     - high
     - After the tree, each gate's clock pin is hung on the ungated net that
       lands its domain's mean on the ``clk_core`` mean, as is done for the
       clock mux. The stage stops when the spread on placement parasitics is
       above 0.35 ns, which leaves room for routing.
     - Open. The own clock check sees the spread only on the final layout.
   * - DR-15
     - The SRAM tap is the net whose bounding-box centre lies nearest the
       clock pin, timed at its driver. In r12, A0 and B0 hang on
       ``clknet_2_1_0`` of the matrix gate, whose driver stands at
       (1,167, 1,285) um while the tap buffers stand at (397, 1,690) and
       (397, 1,746) um, about 1.2 mm of new wire on a trunk net. The tap
       inputs see 0.57 ns of slew at slow against 0.214 ns and arrive 0.30 ns
       after the driver, and the tap buffers take 0.28 ns instead of 0.15 ns.
       A_CLK then leads the branch by 0.71 ns (A1 and B1 0.83 ns, A3 and B3
       0.89 ns) instead of 1.0 to 1.4 ns, while the stage's tap report still
       shows the estimate. The clock mux's test-mode tap is chosen the same
       way.
     - high
     - Candidate nets are ranked by the distance from the clock pin to their
       driver and taken only within one buffer distance (100 um). The arrival
       at the tap is estimated with the wire and the tap buffer's input slew,
       and the report gives the advance that results. The stage stops when an
       advance falls outside 1.0 to 1.4 ns or a tap input is over the slew
       budget.
     - Open.
   * - DR-16
     - A gated branch can have no net in the tap window. The window ends
       1.15 ns before the branch mean, but the vector gate's output arrives
       only 0.95 ns before its flops (2.97 against 3.91 ns), so the fallback
       takes the branch root, which is later than the target. V0, V1, W0 and
       W1 lead their flops by 0.68 to 0.69 ns, and by 0.57 to 0.79 ns on
       global route. The buffer now placed at these gate outputs makes the
       root later still. The read budget is also smaller than stated, because
       the access time reaches 5.57 ns in the kit's Liberty and takes the 5%
       late derate (5.85 ns), which leaves 7.30 + 1.0 - 0.22 - 5.85 = 2.23 ns
       at an advance of 1.0 ns rather than 2.58 ns.
     - medium
     - When the branch cannot give the advance, the tap is taken from the
       gate's input net at the target. The bank's ``A_MEN`` already stops an
       access, so only the idle clock's power is lost. An empty window stops
       the stage instead of falling back, and the read budget in the
       specification is restated with the derate.
     - Open.
   * - DR-17
     - On r12's tree with placement parasitics, the enables of the weight and
       vector bank gates have -0.004 and +0.050 ns of slack at slow, and those
       of the matrix, coil sum and sample word gates 0.41 to 0.51 ns. The
       weight gate's enable is decoded from ``u_engine.u_sequencer.count_q``
       through about 5 ns of logic, not an OR of a few strobes. The depth
       ``d`` also grows with the span of a gate's loads rather than with their
       number. In 14 of the 35 gates it is over 1.0 ns, and it reaches 2.42 ns
       at the matrix gate (922 sinks in both arms) and 2.48 ns at the lane's
       pipe gate (839 sinks over the whole die). At 2.48 ns an enable has
       7.30 - 2.48 - 0.22 - 0.21 - 0.23 = 4.2 ns (latch setup and the OCV of
       the unshared clock paths), not 6.0 ns. Run r12 then missed setup by
       6.52 ns at the weight gate's enable.
     - high
     - Every enable is computed one cycle ahead and registered in a flop
       beside its gate, as the lane's x, y and write-back gates and the
       result gates already are, so an enable path is a clock-to-Q and a
       wire. The matrix gate and the lane's pipe gate are cloned, one for
       each region of their loads. The tree stage reports ``d`` and the
       enable slack of every gate.
     - Sign-off's setup check, which includes the gating checks. Met in run
       r26, whose whole run passes setup at +0.026 ns at slow. The kit's Liberty
       gives each gate's ``GATE`` pin a setup check, so the enables are among
       the endpoints.
   * - DR-18
     - The skew budget assumes that a scan link keeps 0.52 ns (slow) and
       0.20 ns (fast) of hold margin. With the kit's Liberty and the early
       derate, ``Q`` to ``SCD`` of ``sg13g2_sdfrbpq_1`` gives
       0.276 + 0.248 - 0.05 = 0.47 ns at slow and 0.119 + 0.097 - 0.05 =
       0.17 ns at fast. A link between domains whose clock paths part near
       the root also carries the OCV that the insertion budget counts, 10% of
       the insertion. At the fast skew budget such a link lacks
       0.25 + 0.23 - 0.17 = 0.31 ns, about seven ``sg13g2_buf_1`` at 0.043 ns
       each rather than one, and at slow 0.50 + 0.45 - 0.47 = 0.48 ns. The
       chains cross domains at about 36 links, and at up to eight more into
       their end flops, all without lockup latches.
     - medium
     - A lockup latch at each domain crossing and before each end flop, or
       the hold buffers of those links counted in the plan. The skew
       derivation in the specification includes the OCV term.
     - Sign-off's hold check in shift mode at the fast corner. Met in run
       r26, whose whole run passes shift-mode hold at fast at +0.0077 ns, with
       the hold cells that the routed ECO put on the links (no lockup
       latches).
   * - DR-19
     - Every chain ends on an ungated flop near its ``scan_out`` pin, but
       chains 1 to 7 start wherever the previous chain's share ran out, in
       any gate domain. In r12, chain 5 started on
       ``u_engine.u_error.result[1].xi_q[38]``, whose domain arrived at 4.23
       to 4.27 ns on global route against a mean of 3.74 ns. That flop
       captures ``scan_in``, which has a budget in both modes, and sign-off
       holds it within 0.5 ns of the mean in functional mode.
     - high
     - Each chain also starts on an ungated ``clk_core`` flop, the one
       nearest its ``scan_in`` pin, chosen in the same way as the end flops.
     - Fixed in the scan stage (run r15c, whose chains start on sequencer
       flops beside their ``scan_in`` pins). Sign-off's port-register skew
       passes in both modes on r15e's and r15h's routed layout.
   * - DR-20
     - The specification has ``repair_clock_nets`` run again on the routed
       lengths, but the global-route stage instead splits clock buffers once,
       where a load sees more than 0.22 ns at slow. That is above the slow
       budget of 0.214 ns, and the typical corner, where sign-off's 150 ps
       applies, is never loaded in the flow. A detoured net's slew is mostly
       wire, which scales with the extraction corner (about 11%) rather than
       with the cells (0.65 from slow to typical for ``sg13g2_buf_16``), so a
       net at 0.20 ns at slow can be over 150 ps at typical. Only drivers
       named ``clkbuf_*`` are split, so gate outputs, the mux output and the
       tap nets stay as routed. Each copy adds a load and a wire to its
       original's input net, and the taps, the mux branch and the status leaf
       are not checked again.
     - medium
     - The global-route stage loads the typical views and splits against
       150 ps there as well as against the slow budget, takes every clock
       driver, and reports the SRAM advances and the mux branch after the
       split. The specification describes the repair that the flow runs.
     - Open. The own clock check sees the result at three corners on the
       final layout.
   * - DR-21
     - The typical and fast budgets scale the slow ones by 0.7 and 0.5. In
       the kit's Liberty a ``sg13g2_buf_16`` driving 100 um of clock wire
       takes 0.101, 0.064 and 0.044 ns at slow, typical and fast (0.63 and
       0.44), ``sg13g2_buf_8`` 0.63 and 0.43, and only ``sg13g2_slgcp_1``
       reaches 0.69 and 0.48. The faster corners are 11 to 14% looser than
       the slow budgets imply (fast insertion 2.25 against 1.98 ns, fast skew
       0.25 against 0.22 ns), and the fast skew budget is larger than a
       link's fast hold margin of 0.17 ns.
     - low
     - Scale by 0.63 and 0.44, which gives 2.84 and 0.32 ns at typical and
       1.98 and 0.22 ns at fast, in the budgets and the specification.
     - Fixed with 0.63 and 0.43: a chain of ``sg13g2_buf_16`` stages, each
       driving 100 um of clock wire and the next buffer, takes 0.119, 0.076
       and 0.051 ns once its input edge has settled (``sg13g2_buf_8`` 0.63
       and 0.41), and 0.44 holds only for the Liberty's smallest input slew.
       Insertion is 2.835 and 1.935 ns and skew 0.315 and 0.215 ns at typical
       and fast (scripts/clock_budgets.tcl and the specification, section
       *Clock tree*). On r15h's final layout in functional mode the own clock
       check misses them as it missed the old ones: insertion 3.374 ns and
       skew 1.427 ns at typical, 2.432 and 1.097 ns at fast. Its three bad
       cases still fail with status 1 there.
   * - DR-22
     - The tree stage puts the reserved spare flop on the status register's
       leaf, but the later split moves the farther half of a leaf's loads to
       a copy without keeping the two together, so ``u_regmap.overrun_q`` and
       ``spare_status_sdfrbpq_1_0`` can end on different leaves, and nothing
       checks the leaf after the tree. The specification also says that
       every spare flop has its reset tied inactive, while the reserved flop
       keeps the core reset that revision B's sticky bit needs.
     - low
     - The split keeps both flops in one half, the spare check confirms the
       shared leaf on the final database, and the specification names the
       reserved flop's reset.
     - Partly fixed. The specification names the reserved flop's reset
       (section *Clock tree*), and the own spare check confirms the shared
       leaf on the final database (r15h: pass). The split in the
       global-route stage still does not keep the two flops together, so a
       split that parted them would fail that check rather than be
       avoided.
   * - DR-23
     - Where no sign-off SPEF exists for a corner, the own clock check
       extracts with the platform's single RC model and uses it at every
       corner. Sign-off times slow with maximum and fast with minimum RC,
       about 11% from nominal, so the fallback reads the slow insertion and
       slew of wire-heavy nets low and still passes.
     - low
     - The check fails with status 2 when sign-off's SPEF of the corner is
       missing, or scales the extracted RC to the corner.
     - Fixed: the fallback scales the extracted capacitance to the corner
       (layer_rc.tcl's 1.12 and 0.88). On r15h's final layout at slow, with
       sign-off's SPEF withheld, the check reads insertion 5.007 ns, skew
       1.944 ns and clock-tree slew up to 1.189 ns at 209 pins, the same as
       on sign-off's SPEF.
   * - DR-24
     - The specification gives the minimum reset as 60 ns, three ``clk_reg``
       periods or nine ``clk_core`` periods, but nine ``clk_core`` periods are
       65.7 ns and 60 ns holds only eight. The bench's reset_core run holds
       the core reset for nine cycles (65.7 ns), so no run resets at the
       stated minimum.
     - low
     - The specification states the length that the handshake needs in both
       periods, and the bench holds each reset for exactly that length,
       independent of the clock edges.
     - Fixed: the register reset sets the minimum at 21.9 ns, three
       ``clk_core`` periods, with ``clk_reg`` at 50 MHz, and with a slower
       ``clk_reg`` the core reset must also last two ``clk_reg`` periods
       (specification, section *Clocks, resets and test*). The interface, the
       integration notes and the precision study give the same. The resets of the cases
       and of the reset trials last exactly 21.9 ns from a point off both
       clocks' edges. ``signoff run signoff/emip.toml --only bench`` passed 16
       of 16 items, and revision B's (``signoff/emip_revb.toml``) 16 of 16.
       The power-up resets and the protocol run's reset, which spans four
       samples, stay longer.
