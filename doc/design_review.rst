Cowberry-EMIP design review
===========================

The plan was reviewed against the requirements before design work started,
and again for the cases below that arrived later. Each row gives a case that
failed on the plan as it stood, how the design answers it and the test or run
that covers it. Severity is high where the block would miss a requirement or
compute wrong results, medium where a corner case misbehaves and low where
only the floorplan or a margin is affected.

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
       (1.81 ns, run r12). Revision B: setup at every corner in the slack
       check of its own sign-off (signoff/emip_revb.toml), which can run once
       the ECO database exists; the jammed words are compared bit for bit
       with the model in every case run of the revision B testbench.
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
       are in revision B's own sign-off timing, as for DR-6.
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
     - Forgetting hold: a diagonal element at half of full scale makes the
       step's gain and the next sweep use ``lambda = 1``; all results
       saturate.
     - Bench run quiet (m = 4, hold engages); model run in the precision
       study.
   * - DR-11
     - A reset of clk_reg alone while the core uses the payload can write a
       mixture of old and cleared address and data bits.
     - high
     - The payload holding registers have no reset and load only while the
       request and the synchronized acknowledge are low; the minimum reset
       length covers the core seeing the request low.
     - Bench run reset_reg (reset in each cycle of a transfer).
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
