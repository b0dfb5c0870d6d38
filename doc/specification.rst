Cowberry-EMIP specification
===========================

Cowberry-EMIP removes the electromagnetic interference that reaches the four
receive coils of a portable low-field MRI receiver. Four reference antennas
pick up the interference but not the MR signal. While the sequencer holds a
noise window, the block fits one 32-tap complex predictor for each coil (8 taps
on each reference antenna) by exponentially weighted recursive least squares
(RLS). During echoes the weights are frozen, and the predicted interference is
subtracted from each coil sample before it leaves on the cleaned output.

The block is one flat partition, ``emip`` (top module ``emip_top``), in IHP
SG13G2 with 16 single-port SRAM macros, clocked by ``clk_core`` at 137 MHz
(7.30 ns). A slow register port on ``clk_reg`` (50 MHz, asynchronous) configures
it. The ports and registers are specified in the interface specification
(Cowberry-EMIP interface specification); this document covers the function, the
arithmetic, the schedule and the implementation plan. The design parameter
``LANES`` is 1 (see *Size and lane count*).

Channels and samples
--------------------

A sample is one transfer on the sample port: 16-bit I and Q for each of eight
channels, a clip flag for each channel and the two sequencer gates sampled in
the same cycle. Channels 0 to 3 are coils 0 to 3, channels 4 to 7 are
reference antennas 0 to 3. The nominal rate is 200 kS/s, one sample every 685
``clk_core`` cycles.

A sample is classified by its gates:

============  ===========  ============================================
seq_echo      seq_noise    class
============  ===========  ============================================
1             any          echo sample (cancelled and sent to the output)
0             1            noise sample (may start a training step)
0             0            gap sample
============  ===========  ============================================

Every accepted sample is written into the history, whatever its class.

Algorithm
---------

The regressor ``u`` holds the newest 8 samples of every reference antenna, 32
complex values. It is the same for all coils, so there is one inverse
correlation matrix ``P`` (32x32 complex), one intermediate vector
``pi = P u`` and one gain vector ``k = pi / (lambda + u^H pi)``. The weights
``w`` are per coil (4x32). Element ``j`` of ``u`` is tap ``t`` of reference
antenna ``a`` with ``j = 4 t + a``, tap 0 being the newest sample. The same
index is used for ``P``, ``pi``, ``k`` and the weights.

The forgetting factor is programmed as an exponent ``m`` (CONTROL.FORGET,
default 10), with ``1/lambda = 1 + 2^-m``, so the lanes apply it by a shift and
an add.

One training step, started by noise sample ``n`` with regressor ``u(n)``, does:

1. Weight pass. If an update is pending, apply ``w_c += k_prev xi_prev_c*`` to
   every weight, and on the same read form the a priori error
   ``xi_c = d_c - w_c^H u`` of every coil with the updated weights. The errors
   are staged; they become ``xi_prev`` only when the step completes.
2. Matrix sweep. ``P_new = (1/lambda)(P_old - k_old pi_old^H)`` element by
   element, and on the way ``pi_new = P_new u``.
3. Gain. ``x = u^H pi_new`` (accumulated while ``pi_new`` leaves the lane),
   ``r = 1 / (lambda + x)`` and ``k_new = r pi_new``.

A step completes when the last element of ``k_new`` is written. In that cycle
the matrix copy select and the vector bank select flip together, the staged
errors become ``xi_prev``, the staged hold flag is adopted and the pending
flag is set. Until then nothing that a later step reads has changed, except
the weights, so a step can be abandoned at any point after its weight pass.

This is ordinary exponentially weighted RLS in which the weight update of step
``n`` is deferred to the weight pass of the next step, so that one read of
each weight serves both the update and the a priori error. The first sweep
after initialization starts from ``P = cI`` and ``k = pi = 0``, so it yields
``P = (c/lambda) I``.

Deferred update rule
^^^^^^^^^^^^^^^^^^^^

The pending flag is set when a step completes and cleared by the pass that
applies the update, so an update is applied exactly once.

- The weight pass of the next step applies it, if a step starts first.
- Otherwise an update-only pass applies it as soon as the engine is idle, an
  update is pending and the latest accepted sample is not a noise sample. This
  covers a gap sample at the end of a window, a step that completes after such
  a sample has already arrived, and the echo sample that follows a noise
  sample directly (the pass then runs after that sample's prediction).

Only an echo sample that directly follows the noise sample whose step set the
flag is predicted with weights one update behind. The update-only pass never
runs while the latest sample is a noise sample, because the next noise sample
may start a step whose weight pass applies the update itself.

Hermitian symmetry
^^^^^^^^^^^^^^^^^^

``P`` is Hermitian in exact arithmetic, and the update subtracts a Hermitian
term, so an anti-Hermitian error is never corrected and grows by ``1/lambda``
every step (by a factor of about 20,000 over 10,000 steps at ``m = 10``). To
keep ``P`` exactly Hermitian the sweep only ever reads the upper triangle:
element ``(i, j)`` with ``j < i`` is taken as the conjugate of the stored
element ``(j, i)`` of the same copy, and the imaginary part of each diagonal
element is read and written as zero. The sweep still writes every element,
the lower triangle included, but no later sweep reads it.

Forgetting hold
^^^^^^^^^^^^^^^

When a reference antenna is quiet its rows of ``P`` receive no correction, and
the factor ``1/lambda`` makes its diagonal elements grow without bound. The
sweep therefore compares the real part of every new diagonal element with
``HOLD_LEVEL`` (half of full scale). If any reaches it, the step's hold flag is
staged: that step's gain uses ``lambda = 1``, and once the step completes the
next sweep uses ``1/lambda = 1`` as well. Each sweep stages the flag afresh, so
forgetting resumes once every diagonal element is below the level again.
STATUS.HOLD shows the adopted flag.

Number formats
--------------

Values are two's-complement integers with a fixed number of fraction bits.

=========================  ======  ========  ================================
quantity                   bits    fraction  range
=========================  ======  ========  ================================
samples, ``u``, ``d``      16      15        [-1, 1)
``P`` (stored)             24      18        [-32, 32)
``P`` (inside the lane)    32      26        [-32, 32)
``pi``, ``k``              32      24        [-128, 128)
weights ``w``              32      24        [-128, 128)
a priori error ``xi``      32      24        [-128, 128)
``x = u^H pi``             54      39        exact sum
``alpha = lambda + x``     40      30        [0.5, 1024), unsigned
reciprocal ``r``           32      30        (0, 2), unsigned
cleaned output             16      15        [-1, 1)
=========================  ======  ========  ================================

The formats were chosen with the model's precision study (Cowberry-EMIP
reference model, section *Precision study*).

Every saturation to ``B`` bits is symmetric: results are clamped to
``[-(2^(B-1) - 1), 2^(B-1) - 1]``, so the most negative code never occurs.
This keeps every product of two saturated 32-bit values, and every sum of two
such products, inside a signed 64-bit integer. ``>>`` below is an arithmetic
shift (floor), ``sat(B, v)`` the symmetric saturation and ``conj`` the complex
conjugate.

Arithmetic
----------

The following is the exact arithmetic, written on integers. The RTL and the
reference model compute exactly this, so their results agree bit for bit.

Weight pass, element ``(c, j)``::

    # update, only if pending
    up_re = k[j].re * xi_prev[c].re + k[j].im * xi_prev[c].im
    up_im = k[j].im * xi_prev[c].re - k[j].re * xi_prev[c].im
    w[c][j].re = sat(32, w[c][j].re + ((up_re + 2^23) >> 24))
    w[c][j].im = sat(32, w[c][j].im + ((up_im + 2^23) >> 24))

    # a priori product with the updated weight, exact sum over j
    Y[c].re += w[c][j].re * u[j].re + w[c][j].im * u[j].im
    Y[c].im += w[c][j].re * u[j].im - w[c][j].im * u[j].re

    # once all 32 products of coil c are in
    E = d[c] * 2^24 - Y[c]                  # both parts
    xi_staged[c] = sat(32, E >> 15)

Prediction of an echo sample uses the same sum ``Y[c]`` over the current
weights (no update) and::

    E = d[c] * 2^24 - Y[c]
    cleaned[c] = sat(16, (E + 2^23) >> 24)  # both parts

Sweep, element ``(i, j)``, with ``Pold`` the copy being read::

    if j >= i:  p = Pold[i][j]
    else:       p = conj(Pold[j][i])
    if i == j:  p.im = 0

    q_re = k_old[i].re * pi_old[j].re + k_old[i].im * pi_old[j].im
    q_im = k_old[i].im * pi_old[j].re - k_old[i].re * pi_old[j].im
    t_re = p.re * 2^8 - (q_re >> 22)
    t_im = p.im * 2^8 - (q_im >> 22)
    if i == j:  t_im = 0

    if hold:    s = t                       # adopted flag of the last step
    else:       s = t + (t >> m)            # each part
    v = sat(32, s)                          # each part
    Pnew[i][j] = v >> 8                     # 24 bits, truncated (revision A)
    Pnew[i][j] |= (v & 0x1FF) != 0          # jammed LSB (revision B)

    pi_acc[i].re += Pnew[i][j].re * u[j].re - Pnew[i][j].im * u[j].im
    pi_acc[i].im += Pnew[i][j].re * u[j].im + Pnew[i][j].im * u[j].re
    # at the row end
    pi_new[i] = sat(32, pi_acc[i] >> 9)     # each part

    if i == j and Pnew[i][i].re >= 2^22:  hold_staged = 1

Revision B replaces the truncation by a jammed LSB: bit 0 of each part of
``Pnew[i][j]`` becomes bit 8 of ``v`` ORed with bits 7 to 0 of ``v`` (see
*Revision B*).

Gain::

    x = sum over i of (u[i].re * pi_new[i].re + u[i].im * pi_new[i].im)
    if x < 0:                               # loss of positive definiteness
        negative = 1                        # STATUS.NEGATIVE (revision B)
        x = 0
    lam = 2^30 if hold_staged else LAMBDA[m]
    A = min((x >> 9) + lam, 2^40 - 1)       # alpha, 30 fraction bits

    L = index of the highest set bit of A   # 29 <= L <= 39
    M = A << (39 - L)                       # 40 bits, bit 39 set
    m32 = M >> 8                            # mantissa, 32 fraction bits
    y = SEED[(M >> 33) & 63]
    repeat 2 times:
        p = (m32 * y) >> 32
        y = (y * (2^31 - p)) >> 30
    r = min(y >> (L - 29), 2^31 - 1)

    k_new[i] = sat(32, (r * pi_new[i]) >> 30)   # each part

The constant tables are::

    LAMBDA[m] = round(2^30 * 2^m / (2^m + 1))        for m = 0 .. 15
    SEED[s]   = round(2^31 * 128 / (129 + 2 s))      for s = 0 .. 63

where ``round`` rounds half up. ``SEED[s]`` is ``2/(1 + f)`` at the midpoint
``f`` of the seed interval, so two Newton steps give about 30 correct bits.
The sign of the final ``x`` (before the clamp) and the strobe that loads it
are kept as named nets for revision B.

Sample acceptance and the engine
--------------------------------

The engine is one sequencer that runs one activity at a time:

================  ====================================================
activity          work
================  ====================================================
init              ``P = cI`` in copy A, weights and both vector banks zero
train             regressor load, weight pass, sweep, gain
predict           regressor load and the prediction of an echo sample
update            update-only weight pass
================  ====================================================

A sample on the port is accepted when ``smp_valid`` is high, the core is out
of reset and initialized (STATUS.READY), and the engine is not in a *locked*
activity: a prediction, an update pass, or the regressor load and weight pass
of a step. A sample offered during reset or initialization, or while a restart
waits to start, is ignored and sets nothing. An accepted sample is written into the history and then:

- an echo sample abandons a step in progress (its sweep or gain) and starts a
  prediction at once;
- a noise sample starts a step if the engine is idle, training is enabled
  (CONTROL.TRAIN), none of its eight clip flags is set, and the seven samples
  accepted before it had every reference clip flag clear (the clean run, see
  below);
- any other sample only goes into the history.

A sample that arrives while the engine is locked is dropped: it is not
written into the history, it produces no output, STATUS.OVERRUN is set and
the clean run starts again from zero. The activities are sized so that this
never happens at the minimum sample spacing of 680 cycles (a 200 kS/s sample
clock 0.7% fast): the longest locked stretch after a sample is an update pass
that follows a step completing late in the second sample period.

The clean run counts consecutive accepted samples whose reference clip flags
(channels 4 to 7) are clear. It is cleared by a sample with any of them set,
by a dropped sample and by initialization, and it saturates at 8. A noise
sample can train only if the run was at least 7 before it, so every tap of
its regressor was accepted since initialization with clear flags.

The regressor of a sample takes tap 0 from the sample itself and taps 1 to 7
from the history. A tap older than every sample accepted since initialization
(or since the last dropped sample) is loaded as zero, so no prediction ever
uses history from before a reset or a never-written word.

Both gates high make an echo sample. A clipped echo sample is cancelled like
any other.

Cycle budgets
^^^^^^^^^^^^^

The cycle of acceptance is cycle 0, one cycle after the sample was offered.
The figures below are those of the RTL; the testbench measures them through
the status registers and the ports.

==========================================  =========  ======================
quantity                                    RTL        requirement
==========================================  =========  ======================
training step, acceptance to completion     1,216      at most 1,220
gain turnaround                             22         at most 48
prediction, first weight read to result     72         at most 80
offered echo sample to ``cln_valid``        75         at most 96
locked part of a step                       1 to 135
update-only pass, locked                    136
prediction, locked                          73
initialization                              256
==========================================  =========  ======================

The gain turnaround runs from the cycle in which the last ``pi_new`` element
leaves the lane to the cycle in which the first ``k_new`` element is written.
An echo sample accepted in cycle 136 or later abandons the step, except in
the completion cycle (1,216), in which the step completes and the prediction
starts. A step followed at once by an update-only pass ends by cycle 1,352,
before the next sample can arrive at the minimum spacing (cycle 1,360).

Step schedule
-------------

With one lane a step takes 128 + 1,024 + 32 = 1,184 cycles of bank traffic
(weight reads in cycles 3 to 130, matrix reads in 131 to 1,154 and ``k_new``
writes in 1,185 to 1,216) and 32 cycles of latency:

=====================================================  ======
stage                                                  cycles
=====================================================  ======
acceptance to the first weight read                    3
weight pass into the sweep                             0
sweep drain (last matrix read to ``pi[31]`` leaving)   9
gain turnaround, less the read and write it overlaps   20
=====================================================  ======

The first weight read waits for ``k_prev[0]``, which is read in cycle 1 and
needs three cycles to reach the lane. The sweep's first matrix read follows
the weight pass's last weight read directly. Every element moves through one
pipeline of twelve stages, counted from the cycle ``T`` of its vector read:

=======  ================================================================
cycle    work
=======  ================================================================
T+2      matrix or weight read
T+3      multiplier A operands loaded
T+4      multiplier A carry-save tree
T+5      product sum and shift; read word in the bus register
T+6      ``t`` and ``t >> m``
T+7      ``s`` and saturation (the revision B nets), write-back register
T+8      weight write; matrix write bus; multiplier B; hold check
T+9      matrix write; ``pi`` and coil accumulation
T+10     ``xi`` or ``pi`` saturation
T+11     ``pi_new`` written to V(1-s) and handed to the gain unit
=======  ================================================================

The gain turnaround, with ``L`` the cycle in which ``pi[31]`` leaves the lane
(cycle 1,163): the last dot term enters multiplier A in ``L``, ``x`` is complete
in ``L+2``, ``alpha`` in ``L+3``, the normalization in ``L+4`` and the seed in
``L+5``; the four Newton products take three cycles each, ``r`` and ``pi[0]``
enter the lane in ``L+17`` and the first ``k_new`` is written in ``L+22``. The
gain unit has a serial 16-cycle multiplier for the dot terms of rows 0 to 30.
The last dot term, the Newton steps and the scaling ``r pi`` run on lane
multiplier A, which is idle by then.

The regressor load overlaps the weight pass. Taps of index 0 to 3 come from
the sample register, and the history reads for taps 1 to 7 are issued in
cycles 1 to 7, well ahead of the weight pass reaching them (it walks ``j`` in
order, four coils per ``j``).

Bank port use
^^^^^^^^^^^^^

All banks are single port. In every cycle each bank is read, written or idle,
and each SRAM wrapper asserts that it never gets both requests. ``s`` is the
vector bank select and ``c`` the matrix copy select, both of the step in
progress. Rows 0 to 15 of ``P`` are in group W (banks A0, A1 of copy A and
B0, B1 of copy B), rows 16 to 31 in group S (A2, A3, B2, B3); a bank holds 8
rows, at word ``32 (i mod 8) + j``. A vector bank holds ``pi`` at words 0 to
31 and ``k`` at words 32 to 63. A weight bank holds two coils at word
``32 (c mod 2) + j``.

=================  =====================================  ==========================================
phase              bank                                   use, cycle by cycle
=================  =====================================  ==========================================
weight pass        W0, W1                                 ``j`` in order, coils 0 to 3 for each ``j``:
                                                          cycles 4j and 4j+1 read W0, 4j+2 and 4j+3
                                                          read W1; each write lands 6 cycles after
                                                          its read, in the other bank's read slots
weight pass        V(1-s) words 32..63                    read ``k_prev[j]`` in cycle 1 + 4j
sweep              copy c, one bank a cycle               read ``(i, j)`` or, for ``j < i``, ``(j, i)``
sweep              copy 1-c, bank of row i                write ``(i, j)``, a fixed latency later
sweep              Vs words 0..31                         read ``pi_old[j]`` every cycle, 129 to 1,152
sweep              V(1-s) words 32..63 and 0..31          read ``k_old[i]`` in cycle 129 + 32i,
                                                          write ``pi_new[i]`` in cycle 171 + 32i
gain               V(1-s) words 0..31                     read ``pi_new[i]`` in cycle 1,177 + i
gain               Vs words 32..63                        write ``k_new[i]`` in cycle 1,185 + i
prediction         W0, W1                                 both read every cycle for 64 cycles
                                                          (coils 0 and 2, then 1 and 3, for each j)
update pass        W0, W1, V(1-s) words 32..63            as the weight pass
init               all matrix banks of copy A             write, 256 cycles (rows 8 apart in parallel)
init               W0, W1, V0, V1                         write zeros, 64 cycles
history            H0..H3                                 write at each accepted sample; H2, H3 read
                                                          7 times after a sample that loads the
                                                          regressor; otherwise register reads
=================  =====================================  ==========================================

A step that is abandoned has written only into halves that are dead: the
other matrix copy, the ``pi`` half of V(1-s) and the ``k`` half of Vs. Because
the selects flip only at completion, ``P``, ``pi_old`` and ``k_old`` are as
before.

Initialization and restart
--------------------------

Initialization runs when ``rst_core_n`` is released and when the host writes
COMMAND.RESTART. It writes ``P = cI`` into copy A (``c`` from INIT_SCALE at the
start of initialization, off-diagonal elements zero), zeros into every weight
and every word of both vector banks, and clears the selects, the pending and
hold flags, the staged errors and the clean run. STATUS.READY is low while it
runs, and the sample port accepts nothing.

A restart written during a step's weight pass takes effect when the pass
ends, and one written during its sweep or gain at once. Either way the step is
abandoned. A restart written during a prediction or an update pass takes
effect when that activity ends, ahead of any update pass. READY is low from the
write until initialization ends. The host can therefore change
INIT_SCALE and restart at any time; the new ``c`` is used because it is
sampled when initialization starts.

FORGET and TRAIN are sampled at the start of each step, so a write during a
step takes effect from the next one.

Clocks, resets and test
-----------------------

``clk_core`` drives everything except the register port front end, which runs
on ``clk_reg``. Each unit has its own clock gate (``emip_clock_gate`` on the
kit's ``sg13g2_slgcp_1``), which ``scan_en`` forces open. The status register
and the register map are on an ungated ``clk_core`` leaf.

Register requests cross to ``clk_core`` by a four-phase handshake. The front
end captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` into holding registers
that have no reset and load only while its request and its synchronized
acknowledge are both low, then raises its request. The core synchronizes the
request (two flops), performs the access, places read data into its own
holding register (no reset) and raises its acknowledge, which the front end
synchronizes (two flops) and presents as ``reg_ack``. The front end drops its
request when ``reg_req`` falls, and the core drops its acknowledge when it
sees the request low.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The minimum length of either reset is 60 ns
(three ``clk_reg`` periods, or nine ``clk_core`` periods), which covers the
other side seeing the handshake signal of the reset side go low. The outcome
of each reset in each handshake state is given in the interface
specification.

With ``test_mode`` high the ``clk_reg`` domain is clocked from ``clk_core``
through ``emip_clock_mux`` and the reset synchronizers are bypassed, so scan
shift runs on one clock at 25 MHz without lockup latches. Full scan uses
muxed scan flops in eight chains balanced within 10 flops, and no chain ends
on the first stage of a synchronizer.

Floorplan
---------

The outline is an L. Its bounding box has an aspect of 3:2, and the southwest
quarter is notched out for the ADC deserializer and down-converter, which sit
beside the block's two inner edges. The notch is a keep-out on every layer.

We size the core from the synthesized netlist at 53% utilization over the L,
counting standard cells and macros as OpenROAD does. The macros take
1.141 mm2:

==================================  =====  ==============  ============
macro                               count  size (um)       area (mm2)
==================================  =====  ==============  ============
RM_IHPSG13_1P_256x64_c2_bm_bist     4      784 x 119       0.373
RM_IHPSG13_1P_256x48_c2_bm_bist     8      596 x 119       0.567
RM_IHPSG13_1P_64x64_c2_bm_bist      4      784 x 64        0.201
==================================  =====  ==============  ============

With about 0.55 mm2 of cells the L core is about (1.14 + 0.55) / 0.53 =
3.2 mm2, three quarters of a bounding box of 4.25 mm2, so the box is about
2,520 x 1,680 um and a quadrant about 1,260 x 840 um. The floorplan script
computes these from the real cell area. The synthesized netlist is larger
than planned, with 0.98 mm2 of cells, so the L core is 4.01 mm2 and the die
2,846 x 1,898 um at 52.9% (flow run of the CI at commit 1e4f81d).

The data flow sets the placement. Rows 0 to 15 of ``P`` (group W) sit in the
north arm above the notch, rows 16 to 31 (group S) in the east arm beside it,
each as two rows of two banks. The lane, the vector and weight banks, the
gain unit and the regressor sit in the northeast quadrant at the inner corner,
where both groups' buses meet. The register map is under the north edge and
the output register toward the east edge. The history banks of the coils
(H0, H1) sit along the notch's horizontal edge, where that sample bus enters.
Those of the references (H2, H3) sit on the east edge of the east arm, and
their channel opens west into a corridor along the notch's vertical edge,
where the other sample bus enters.

Every signal pin of these macros is on its bottom edge. Two macro rows
therefore share one pin channel only as R0 above MX, and the wrappers' launch
and capture flops are placed in that channel. A two-by-two matrix group is
1,193 um wide against an arm of about 1,260 um. Two history banks side by side
would be 1,569 um, so each pair is stacked as R0 over MX.

Only Metal5 is free over a macro, and only across it, so a vertical wire
must find its way round every bank. A channel that ends on the notch or the
die edge at both ends therefore fails. In the first arrangement group S was
such a channel, and a global route put half of its overflow (18,885 of
38,500) in the group's 360 um band. The history pair H2, H3 then stood on
the notch edge, and the reads of H3 crossed the bank on their way up to the
hub (run r10 in the run records). Group S now stands in two columns, one on
the notch edge and one on the east edge, with a corridor of about 180 um
between them that is the channel's exit. Both of its rows are MX: banks B2 and
B3 face up into the channel, and banks A2 and A3 face up into the logic under
H2, so the channel carries bank B's wiring alone. The history pair moved to
the east edge.

Size and lane count
-------------------

A MAC lane holds two complex multipliers: one of 32 by 32 bits (``k pi*``,
``k xi*``, ``r pi``, the Newton steps and one coil of a prediction) and one of
32 by 16 bits (``P_new u``, ``w^H u``). Both are radix-4 Booth arrays with
carry-save trees. The plan allows one or two lanes. The first synthesis of the
engine alone (Yosys with the kit's slow Liberty, area mapping) gave 40,129
cells at ``LANES = 1`` and 64,762 at ``LANES = 2``; the lane is 26,180 cells,
of which multiplier A is 16,352. One lane is nearest the estimate of about
32,000 cells for the block, and it is the one built and verified.

With two lanes a step would need about 700 cycles, more than a sample period,
because the weight pass stays at 128 cycles on the two single-port weight
banks, and the Hermitian rule would make the second lane read from the first
lane's matrix group. ``LANES = 2`` synthesizes, with the second lane reading
its off-diagonal block directly rather than transposed, but it is not
verified and does not agree with the model.

Revision B
----------

Revision B is a metal-only respin of revision A's final layout, made from
spare cells. It changes the rounding of the matrix write-back and adds one
status flag. Everything else, the cycle budgets included, is as in revision A.

Jammed write-back
^^^^^^^^^^^^^^^^^

Revision A stores ``v >> 8`` and so always rounds down, which biases every
element of ``P`` by half an LSB per step (Cowberry-EMIP reference model,
section *Precision study*). Revision B keeps bits 31 to 9 of ``v`` and stores
in bit 0 the OR of bits 8 to 0 of ``v``. The kept LSB is therefore ORed with
the eight discarded bits, not replaced by their OR, and only a word whose
discarded bits are all zero is stored as in revision A. This holds for both
parts of every element that the sweep writes, in every lane.

==========  ==============  ==============
``v``       revision A      revision B
==========  ==============  ==============
0x200       2               2
0x201       2               3
0x2FF       2               3
0x100       1               1
-511        -2              -1
-512        -2              -2
==========  ==============  ==============

Only the sweep's write-back is jammed. Initialization writes ``cI`` directly,
and the weights, ``pi`` and ``k`` round as before. The row sum ``pi_acc`` and
the hold check take the jammed word, as they take the stored word in
revision A. The hold check cannot change, because the jam only turns an even
word odd and ``2^22 - 1`` is odd.

Negative dot product flag
^^^^^^^^^^^^^^^^^^^^^^^^^

STATUS bit 5 (NEGATIVE) is set when the gain unit loads a final ``x`` that is
negative, before it is clamped to zero. Since ``x = u^H P u``, a negative
``x`` shows that the matrix which the sweep read is no longer positive
definite. The gain unit loads ``x`` with ``alpha`` in cycle 1,166 of a step,
and the flag reads 1 from cycle 1,167. Only the final sum counts, because a
partial sum can be negative while ``P`` is positive definite. For example
``P = [[1, -0.9], [-0.9, 1]]`` and ``u = (1, 2)`` give ``pi = (-0.8, 1.1)``,
so the first term of ``x`` is -0.8 and ``x`` is 1.4. A step abandoned before
cycle 1,166 sets nothing, and one abandoned later keeps the flag that it has
set.

The flag is sticky. A write to STATUS with bit 5 set clears it, and so does
``rst_core_n``. If a negative ``x`` is loaded in the cycle of the clearing
write, the flag stays set. COMMAND.RESTART leaves it as it is, as it leaves
OVERRUN, so the flag still records the event after the host has restarted
training. Revision A reads bit 5 as zero.

Hooks in revision A
^^^^^^^^^^^^^^^^^^^

Revision A already carries what the respin needs:

- the nets ``v[8:0]`` of each part at the stage before each lane's write-back
  register, kept by name, with at least 1.3 ns of setup slack to that register
  at the slow corner with OCV (two levels of spare OR4 gates and their wires
  cost up to about 1.1 ns);
- the sign of the final ``x`` and its load strobe, kept by name;
- STATUS bit 5, reserved, whose address select and write-one-to-clear strobe
  are kept nets, on the ungated leaf of the status register, with a spare scan
  flop reserved on that leaf.

Implementation
^^^^^^^^^^^^^^

The RTL of revision B is revision A's with the patches of ``eco/rtl`` applied
to a copy (``make revb-rtl``). The lane ORs the nine kept nets of each part
into bit 0 of the matrix word, and the gain unit's strobe and sign set one new
flop beside the status register. In the synthesized copy (``make
revb-synth``) bit 0 of each part is held in two flops, because synthesis
merges the write-back register with multiplier B's operand copies. With three
OR4 gates beside each copy (12 in all) and the flag's flop with up to five
gates for its set, clear and read path, we expect the respin to use at most
18 spare cells, against the limit of 30. No register is added beyond that
flop.

Revision B has its own testbench runs (``eco/design_revb.json``). The nine
cases are regenerated by the model at revision B under ``tests/cases/revb_*``
and compared bit for bit, and every STATUS check there covers bit 5. The
revision B restart case adds the flag's cases: set by a negative INIT_SCALE,
cleared by a core reset, not set by a step abandoned in its sweep, kept over a
restart and a write of zero, cleared by a write of one, and left clear by a
step whose ``x`` has a negative first row and a positive end. That step is
built like the example above. From ``P = 8 I`` a step with
``u = (0.5, 0.5, 0, ...)`` leaves the first two rows of ``P`` near
``[[4.8, -3.2], [-3.2, 4.8]]``, and the next step's ``u`` starts
``(0.1, 0.9)``, so the partial sum after row 0 is about -0.24 and ``x`` ends
near 7.4.
