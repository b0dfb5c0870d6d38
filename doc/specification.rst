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

One training step, started by noise sample ``n``, uses the regressor ``u(n)``
with one element dithered (section *Regularizing dither* below) and does:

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
errors become ``xi_prev``, the staged halving and hold flags are adopted and
the pending flag is set, and the dither index, its sign register and the
regressor level step on. Until then nothing that a later step reads has changed, except
the weights, so a step can be abandoned at any point after its weight pass.

This is exponentially weighted RLS on the dithered regressor, in which the
weight update of step ``n`` is deferred to the weight pass of the next step,
so that one read of each weight serves both the update and the a priori
error. The first sweep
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

Only an echo sample that directly follows a noise sample while an update is
pending is predicted with weights one update behind. The update-only pass never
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

Matrix scale and forgetting hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The directions of ``P`` that no interferer excites settle near
``(1 - lambda)`` over the references' noise power. At ``m = 6`` and a
-50 dBFS floor that is about 1,500, far beyond the stored format, so the bank
holds ``P 2^-e`` with a matrix scale ``e`` that initialization sets to 0. The
sweep compares the real part of every new diagonal element with
``HOLD_LEVEL`` (half of full scale, 16.0 in the stored format). If any reaches
it, the step's halving flag is staged, and once the step completes ``e`` counts
up by one and the next sweep halves every element that it writes. The sweep
subtracts ``k pi*`` at the stored scale and returns ``pi`` at the true one, so
``pi``, ``k``, the gain and the weights never see ``e``, and the block runs the
same exponentially weighted RLS as before, to rounding, over a far wider range.

A larger matrix also makes a larger ``pi``, whose format ends at 128, and a
saturated ``pi`` corrupts the next update. The scale therefore stops at
``m + 4``, or 15 for ``m`` above 11: in the noise-only directions ``pi``
settles near ``2^-m`` over the noise amplitude, so a true matrix of at most
``16 2^(m+4)`` keeps that part of ``pi`` near 16 at any noise floor. Other
directions can still carry more, so the step also records whether any word
of ``pi`` that it wrote reached 32 in either part. A diagonal element at the
level stages the hold flag instead of the halving flag when the scale is at
its top or the last completed step recorded such a ``pi``. That step's gain
uses ``lambda = 1``, and once the step completes the next sweep uses
``1/lambda = 1`` as well. Each sweep stages the flags afresh, so forgetting
resumes once every diagonal element is below the level again. Without the
dither below, the hold would engage whenever the noise power on the
references fell below about ``2^-(2m+8)`` of full scale (-60 dBFS at
``m = 6``, -84 dBFS at ``m = 10``). With it, no run of the precision study
at ``m`` of 4 and above reaches the hold. At ``m`` of 3 and below the forgetting memory is shorter than the 32
steps in which the dither visits every element, so the noise-only directions
grow past the top between visits, and the hold engages in 57 to 94 % of the
steps. The block then runs RLS whose forgetting pauses while ``P`` is at its
top, which is not exponentially weighted RLS with the programmed ``lambda``. STATUS.HOLD shows the adopted hold flag, and a
restart clears the scale, the flags and the record of ``pi``.

Regularizing dither
^^^^^^^^^^^^^^^^^^^

The noise-only directions of ``P`` and the excited ones can be far apart. With
a reference antenna that carries only its own noise of about 1 LSB, or with
every channel at -65 dBFS and interferers at -20 dBFS, they differ by a
factor of 10^6 to 10^7. No single scale of a 24-bit word holds the large ones
and keeps the small ones clear of the write-back's rounding, and a matrix that
rounds through zero in an excited direction stops being positive definite.
We therefore put a floor under the noise that the matrix sees, and we tie that
floor to the level of the references, so that it stays well below any
interference that they carry.

Each training step adds a dither to one element of its regressor. Element
``j`` (the dither index) gets ``2^s`` or ``-2^s`` in each part, saturated to
16 bits, with the signs taken from bits 0 (real) and 1 (imaginary) of a 16-bit
LFSR. The index steps through the 32 elements and the LFSR
(``x^16 + x^14 + x^13 + x^11 + 1``) steps once, each time a step completes, so
an abandoned step leaves both as they were. Initialization sets the index to 0
and the LFSR to 0xACE1.

The shift ``s`` follows the regressor level ``L``, the bit length of the OR of
the magnitudes of all 64 parts of the plain regressor of the last completed
step. The magnitude of a part ``v`` is ``v``, or ``-v - 1`` when ``v`` is
negative (``v`` XOR its sign bit, 15 bits). Each completed step sets ``L``
afresh, an abandoned step leaves it, and initialization sets it to 0. Then

``s = min(14, max(0, L - o))``, with the offset ``o`` from the table below.

=========  ===  =====  ===  ========  ========  ==========
``m``      0-2  3      4    5-6       7-10      11-15
=========  ===  =====  ===  ========  ========  ==========
``o``      3    4      2    3         5         4
=========  ===  =====  ===  ========  ========  ==========

So the dither's amplitude sits 2 to 5 bits below the largest part of the
regressor. The offsets were chosen on the precision study's scenes and the
testbench's cases (Cowberry-EMIP reference model, sections *Test cases* and
*Precision study*). Between a dither that bounds
the noise-only directions on its own and one weak enough to leave them to the
hold lies a band in which the hold engages in a few steps and the matrix
turns indefinite. That band is why the table is not monotonic: at ``m = 4``
an offset of 3 fell into it with a -50 dBFS floor, and at ``m = 3`` an offset
of 3 did with a -65 dBFS floor. Above ``m = 6`` a long memory gathers more of
the dither, and an offset of 5 keeps the long scene positive definite at
``m = 10`` where 6 did not. At ``m = 15`` the quiet-antenna scene needed 4,
where 3 and 5 both lost positive definiteness, and ``m`` of 11 to 14 take the
same offset without a scene of their own.

Averaged over 32 steps every element carries ``2^(2s-34)`` of full scale. Two
examples at ``m = 6``: interferers of -20 dBFS on the references give
``L = 13`` and ``s = 10`` (-42 dBFS per element), and interferers of -50 dBFS
give ``L = 8`` and ``s = 5`` (-72 dBFS). At ``m = 10`` the first scene gets
``s = 8`` (-54 dBFS).

The whole step uses the dithered regressor: the weight pass's a priori error,
the sweep, the silent-antenna flags and the gain. Predictions use the plain
regressor, so the cleaned echoes carry no dither. The block runs exponentially
weighted RLS of the weights on a regressor with a white floor added, which
is ridge-regularized RLS with the programmed ``lambda``. In a direction that
an interferer excites, the eigenvalue of the correlation matrix is about 32
times the interferer's power, while the ridge lies about 24 dB below the
strongest reference part, so the weights shrink there by far less than the
rounding of the output. The noise-only directions settle near
``(1 - lambda)`` over the sum of the noise and the dither power, which bounds
them with a quiet antenna or a low floor. Where the dither is comparable to
the references' own noise or above it, the weights' fit of that noise carries
the ridge's bias, and so does an interferer weaker than the dither (30 dB or
more below the strongest one). The cleaned output then departs from
exponentially weighted RLS on the plain regressor by a few LSB. The
reference model's test cases and precision study give the measured figures
(Cowberry-EMIP reference model, sections *Test cases* and *Precision study*).

A silent reference antenna, whose eight taps in ``u`` are all zero, brings no
information, and ``1/lambda`` would make its rows of ``P`` grow without bound.
In such a step the sweep leaves the rows and columns of that antenna out of the
``1/lambda`` scaling, so their elements keep their values while the rest
forgets. The flags are taken from the dithered regressor, so in the eight
steps of 32 in which the dither falls on a silent antenna its rows forget and
take the dither's information. The factors (``1/lambda`` where neither index belongs to a silent
antenna, 1 elsewhere) form a positive semidefinite matrix, so the scaled
matrix stays positive semidefinite by the Schur product theorem.

Number formats
--------------

Values are two's-complement integers with a fixed number of fraction bits.

=========================  ======  ========  ================================
quantity                   bits    fraction  range
=========================  ======  ========  ================================
samples, ``u``, ``d``      16      15        [-1, 1)
``P 2^-e`` (stored)        24      18        [-32, 32)
``P 2^-e`` (inside lane)   32      26        [-32, 32)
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

Dither, once at the start of each training step, with ``m`` the step's
forgetting exponent, ``index``, ``lfsr`` and ``level`` the dither state::

    o = (3, 3, 3, 4, 2, 3, 3, 5, 5, 5, 5, 4, 4, 4, 4, 4)[m]
    s = min(14, max(0, level - o))
    u[index].re = sat(16, u[index].re + (-2^s if lfsr & 1 else 2^s))
    u[index].im = sat(16, u[index].im + (-2^s if lfsr & 2 else 2^s))

    # once the step completes, with u the plain regressor
    level = bit length of (OR over the 64 parts v of u of (v if v >= 0 else -v - 1))
    index = (index + 1) mod 32
    lfsr = (lfsr >> 1) | (((lfsr ^ (lfsr >> 2) ^ (lfsr >> 3) ^ (lfsr >> 5)) & 1) << 15)

Everything below that reads ``u`` in a step reads this dithered ``u``.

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

Sweep, element ``(i, j)``, with ``Pold`` the copy being read, ``e`` the matrix
scale, ``halve`` and ``hold`` the flags adopted by the last step, and
``silent[a]`` set when every tap ``u[4 t + a]`` of the dithered regressor is
zero in both parts::

    if j >= i:  p = Pold[i][j]
    else:       p = conj(Pold[j][i])
    if i == j:  p.im = 0

    q_re = k_old[i].re * pi_old[j].re + k_old[i].im * pi_old[j].im
    q_im = k_old[i].im * pi_old[j].re - k_old[i].re * pi_old[j].im
    b = 7 if halve else 8
    t_re = p.re * 2^b + ((-(q_re >> 22)) >> e)
    t_im = p.im * 2^b + ((-(q_im >> 22)) >> e)
    if i == j:  t_im = 0

    if hold or silent[i mod 4] or silent[j mod 4]:
                s = t
    else:       s = t + (t >> m)            # each part
    v = sat(32, s)                          # each part
    Pnew[i][j] = v >> 8                     # 24 bits, truncated (revision A)
    Pnew[i][j] |= (v & 0x1FF) != 0          # jammed LSB (revision B)

    pi_acc[i].re += Pnew[i][j].re * u[j].re - Pnew[i][j].im * u[j].im
    pi_acc[i].im += Pnew[i][j].re * u[j].im + Pnew[i][j].im * u[j].re
    # at the row end, a left shift for e above 9
    pi_new[i] = sat(32, pi_acc[i] >> (9 - e))   # each part

    if i == j and Pnew[i][i].re >= 2^22:
        if e >= min(m + 4, 15) or wide:  hold_staged = 1
        else:                            halve_staged = 1
    if any part of pi_new[i] >= 2^29 or < -2^29:  wide_staged = 1

    # once the step completes
    hold = hold_staged
    halve = halve_staged
    e = e + halve_staged
    wide = wide_staged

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
by a dropped sample and whenever READY is low, and it saturates at 8. A noise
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
prediction, first weight read to result     73         at most 80
offered echo sample to ``cln_valid``        76         at most 96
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

=======  ===========================================================================
cycle    work
=======  ===========================================================================
T+2      matrix or weight read
T+3      multiplier A operands loaded
T+4      multiplier A carry-save tree
T+5      product sum and shift; read word in the bus register
T+6      ``t``, with the product shifted by the matrix scale ``e``, and ``t >> m``
T+7      ``s`` and saturation (the revision B nets), write-back register
T+8      weight write; matrix write bus; multiplier B; hold check
T+9      matrix write; ``pi`` and coil accumulation
T+10     ``pi`` saturation; the finishing coil's sums registered
T+11     ``xi`` saturation; ``pi_new`` written to V(1-s) and handed to the gain unit
=======  ===========================================================================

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
and every word of both vector banks, and clears the selects, the matrix scale,
the pending, halving and hold flags, the staged errors and the clean run, and
sets the dither index to 0, its LFSR to 0xACE1 and the regressor level to 0.
STATUS.READY is low while it
runs, and the sample port accepts nothing.

A restart written during a step's weight pass takes effect when the pass
ends, and one written during its sweep or gain at once. Either way the step is
abandoned. A restart written during a prediction or an update pass takes
effect when that activity ends, ahead of any update pass. READY falls two
cycles after the core performs the write and stays low until initialization
ends. A sample accepted in the cycle of the write or the next is still taken,
and the restart then acts on the activity that the sample starts. The host can
change INIT_SCALE and restart at any time, and the new ``c`` is used because
it is sampled when initialization starts.

FORGET and TRAIN are sampled at the start of each step, so a write during a
step takes effect from the next one.

Clocks, resets and test
-----------------------

``clk_core`` drives everything except the register port front end, which runs
on ``clk_reg``. Each unit has its own clock gate (``emip_clock_gate`` on the
kit's ``sg13g2_slgcp_1``), which ``scan_en`` forces open. The matrix unit has
a second gate with the same enable for its two read registers, so that their
tree spans only the read buses and not the eight banks' flops, and they are
clocked about as early as the lane that they feed. The status register and the
register map are on an ungated ``clk_core`` leaf.

Register requests cross to ``clk_core`` by a four-phase handshake. The front
end captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` into holding registers
that have no reset and load only while its request and its synchronized
acknowledge are both low and its synchronized reset is released, then raises
its request. The core synchronizes the request (two flops), performs the
access, places read data into its own holding register (no reset) and raises
its acknowledge, which the front end synchronizes (two flops) and presents as
``reg_ack``. The front end drops its request when ``reg_req`` falls, and the
core drops its acknowledge when it sees the request low.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Either reset must last at least 21.9 ns (three
``clk_core`` periods) with ``clk_reg`` at 50 MHz. With a slower ``clk_reg``,
``rst_core_n`` must also last two ``clk_reg`` periods.

The register reset sets this minimum. Its front end's request falls at once,
but the core can still start that request at any ``clk_core`` edge up to two
periods after the fall, whichever way the first synchronizer flop resolves,
and the fall lags the pin by well under a period. The holding registers keep
the old payload until the synchronizer releases, and the host's new address and
data enter at the next ``clk_reg`` edge, so three periods keep the core from
starting the old request on the new payload.

A core reset clears the front end's acknowledge side at once, through its own
synchronizer on ``clk_reg``, but not the front end's request. That request
falls at the first ``clk_reg`` edge after ``reg_req`` falls, up to one
``clk_reg`` period later. If the host lowers ``reg_req`` on seeing ``reg_ack``
and resets the core at once, the core must not find the request still high
after its reset, because it would perform the completed access again. Its
request synchronizer samples at the earliest five ``clk_core`` periods
(36.5 ns) after the start of a 21.9 ns reset. With ``clk_reg`` at 50 MHz the
request has fallen within 20 ns of ``reg_req``, and a reset of two ``clk_reg``
periods contains that edge at any rate. The outcome of each reset in each
handshake state is given in the interface specification.

With ``test_mode`` high the ``clk_reg`` domain is clocked from ``clk_core``
through ``emip_clock_mux`` and the reset synchronizers are bypassed, so scan
shift runs on one clock at 25 MHz without lockup latches. The tester holds both
resets inactive (high) for the whole of shift, and the shift constraints set
them so by case analysis, so no reset edge is timed in shift. Full scan uses
muxed scan flops in eight chains balanced within 10 flops, and no chain ends
on the first stage of a synchronizer.

Clock tree
^^^^^^^^^^

``clk_core`` enters on the notch's vertical edge next to the inner corner of
the L, which is also the centre of the die's bounding box, so the root stands
where the hub and both arms meet. The tree stage builds the tree with
OpenROAD's tree builder from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with a ``sg13g2_buf_16`` at the root. A leaf takes at most 8
sinks within 60 um, because the kit's fanout limit of 8 binds clock nets too,
and long wires get a buffer every 200 um (run r16b: a buffer every 100 um put
about 20 ``sg13g2_buf_16`` between root and register in r15h, 5.0 ns at slow,
and every 200 um took the latest clock pin at the tree stage from 3.80 to
3.32 ns). The trunk is the builder's balanced
tree over all sinks, not a route that the flow draws. Clock nets use Metal2 to
Metal5, like signals, and only Metal5 crosses a bank, so the router takes most
of the trunk through the corridors beside the hub's macro column and through
the pin channels, and a trunk net that must get round a bank detours.

The tree's nets carry no non-default rule. Under congestion the global router
dropped such nets one or two at a time, each time only after a full round of
its iterations, so the trunk has the same spacing as signal wires and the
extracted timing includes its coupling. After global routing the flow runs
``repair_clock_nets`` once more, on the routed lengths, to buffer the clock
wires that came out longer than placement assumed. A detour round a bank
would otherwise slow the edge at every cell below it.

Every unit's ``emip_clock_gate`` is one ``sg13g2_slgcp_1``, placed by the
global placer at the centre of its loads. The builder treats the gate's clock
pin as a sink of the parent tree, builds a subtree on its output and balances
the two, so the gate is clocked earlier than its flops by the depth of its
subtree. The flow does not clone gates. A gate whose loads lie in more than
one region, such as the matrix unit's gate with flops in the pin channels of
both groups, stays one instance, and its subtree carries the gated clock to
the far region. Where a gate's own output also clocks macros (the vector and
weight banks), a ``sg13g2_buf_16`` is placed at the output first and
everything else hangs on its net, because the ``slgcp_1`` cannot drive the
route to the taps beside the banks.

The gate's enable must arrive before the edge at the gate. Its launching flops
are clocked at the insertion delay ``L`` and the gate at ``L - d``, where
``d`` is the depth of the gated subtree, so the enable path has
``T - d - 0.22`` ns less the latch's setup and the OCV on the unshared part
of the two clock paths. For example, a gate with up to 512 sinks drives a
root buffer and three levels of cluster buffers. With the ``slgcp_1`` at about
0.25 ns and each buffer stage at about 0.15 ns at the slow corner, ``d`` is
about 0.85 ns, and the enable has 7.30 - 0.85 - 0.22 - 0.2 = 6.0 ns. We hold
``d`` to 1.0 ns. The enables are ORs of a few request strobes from the units'
control. A gate clocked near the root while its loads sit several nanoseconds
lower breaks this first (run r12 missed setup by 6.52 ns at the weight banks'
gate enable).

The SRAM clock pins are clocked ahead of their flops. A read takes 5.15 to
5.5 ns at the slow corner and the macro inputs need up to 1.38 ns of hold,
while the address and write data have about 5 ns to spare. Before the tree is
built, every macro's ``A_CLK`` is taken off its net, so that the builder
neither balances the macros against the flops with delay buffers nor pushes
the flops late. Afterwards each macro gets a tap buffer (``sg13g2_buf_8``)
beside its clock pin, fed from a net of its own branch, which is the net the
macro had and every net that the tree's buffers drive below it. The target is
the branch's mean flop arrival less the advance of 1.0 ns and the tap
buffer's estimated 0.15 ns. The tap is the branch net nearest the macro that
arrives within 0.4 ns before the target, or else the latest one before it, so
a macro's clock leads its flops by 1.0 to 1.4 ns. At 1.0 ns a read leaves
7.30 + 1.0 - 0.22 - 5.5 = 2.58 ns for the wire and the capture flop's setup,
and the inputs' hold needs only 1.38 + 0.05 - 1.0 = 0.43 ns of clock-to-Q
and wire from the launching flop beside the pins.

In functional mode ``u_reg_clock_mux`` (a ``sg13g2_mux2_1``) passes
``clk_reg`` from the north edge to the register port's front end, which has a
small tree of its own. With ``test_mode`` high it passes ``clk_core``, and the
front end's flops join ``clk_core``'s tree and the scan chains. The mux's
``clk_core`` input is therefore tapped from the ``clk_core`` tree net whose
arrival, plus the mux and the front end's subtree, lands on the mean arrival
of ``clk_core``'s registers, so the chains cross into that domain without
lockup latches. Every chain starts and ends on the ungated flop nearest its
``scan_in`` and ``scan_out`` pins, so the scan port registers sit at the mean as
well. Spare flops sit on existing ungated leaves
with their resets tied inactive, so they add no load to the core reset's
tree, except the flop reserved for STATUS bit 5, which keeps the core reset
that revision B's sticky bit needs and sits on the status register's leaf;
the own spare check confirms that leaf on the final database.

The tree is held to three budgets, derived from the period, the uncertainty
(0.22 ns setup and 0.05 ns hold in both modes), the 5% derates and the port
limits. They apply to the registers of every clock in a mode, which in shift
mode include the front end's flops. The SRAM clock pins are early on purpose
and are judged by neither insertion nor skew.

=====================================================  =====  =======  =====
budget (ns)                                            slow   typical  fast
=====================================================  =====  =======  =====
insertion, latest register clock pin                   4.50   2.835    1.935
skew, latest less earliest register clock pin          0.50   0.315    0.215
slew at every pin of the tree                          0.214  0.150    0.107
=====================================================  =====  =======  =====

The skew budget comes from the ports and from hold. The port limits hold every
register on a port path within 0.5 ns of the registers' mean arrival in
functional mode (1.2 ns in shift mode). A spread of 0.5 ns over all registers
keeps every one inside, whichever register a port reaches, and a launch 0.5 ns
late still leaves a path 7.30 - 0.22 - 0.50 = 6.58 ns. On hold, a scan link
(``Q`` straight to ``SCD`` of ``sg13g2_sdfrbpq_1``) covers a late capture by
its clock-to-Q, less the ``SCD`` hold time (negative in this cell) and the
uncertainty, which the kit's Liberty puts at about 0.35 + 0.22 - 0.05 = 0.52
ns at slow and 0.16 + 0.09 - 0.05 = 0.20 ns at fast (150 ps clock edge, early
derate). At the budgets above a link needs no hold buffer at slow and at most
one ``sg13g2_buf_1`` at typical or fast. Shift mode keeps 0.5 ns, because its
port limit is looser but the hold of the chain links does not depend on the
period.

The insertion budget comes from OCV. The derates give a register pair whose
clock paths part at the root up to 10% of the insertion as extra skew on setup
and on hold, since path pessimism removal credits only the shared part. At 4.5
ns that is 0.45 ns, and the clock then takes 0.22 + 0.50 + 0.45 = 1.17 ns
(16%) of the period, leaving 6.13 ns for the logic. The tree cannot be much
shorter. The far ends of both arms are about 2.4 mm from the root (half the
bounding box's width plus half its height). A ``sg13g2_buf_16`` stage every
100 um costs about 0.11 ns at slow, which makes about 2.7 ns for the trunk,
and a gate with its buffers adds about 0.85 ns, about 3.5 ns in all. The
budget leaves about 1 ns for detours round the banks and the spread of the
leaves.

The slew budget is sign-off's limit of 150 ps at the clock pins at the typical
corner, held at every pin from the clock ports through buffers, gates and the
mux to the register and macro clock pins. At slow and fast it scales with the
stage delay, as below. A tighter clock-path limit in a mode's SDC would take
its place.

Insertion and skew scale across corners with the delay of a clock buffer
stage, which the kit's Liberty gives at 0.63 of the slow figure at typical and
0.43 at fast. In a chain of ``sg13g2_buf_16``, each driving 100 um of clock
wire (44 fF) and the next buffer, a stage takes 0.119, 0.076 and 0.051 ns at
slow, typical and fast once the input edge has settled, and a ``sg13g2_buf_8``
stage 0.63 and 0.41 of its slow delay. The typical and fast budgets are the
slow ones times 0.63 and 0.43. A tree whose delay lies more in wire than in
cells, as on a detour, scales less and is caught at the fast corner, where
hold is tightest. The project's own clock check measures all three budgets on
the final layout in both modes at all three corners, on sign-off's extracted
parasitics where a sign-off run left them, and ``make signoff`` fails on any
miss.

The ECO on the routed database uses skew on purpose where a register captures
a late path while its own outputs have time to spare. A clock gate whose
registers are such captures gets a short chain of ``sg13g2_buf_8`` in front of
its clock pin, which delays its whole branch. Single registers get the same
chain in front of their clock pins, shared by neighbours on one leaf net within
40 um. Branches and registers with a macro or a port register are left alone,
so the SRAM advance and the port-register skew keep their own budgets. Each
delay is held to what the registers' launches can give up and to what the hold
repair at their inputs can still absorb. In run r22, for example, the error
unit's result gates, which then captured words that the finish strobe selected
late in the cycle and fed the output stage with 4 to 6 ns to spare, waited up
to 0.69 ns. The delayed registers count in the skew budget above like any other.

Floorplan
---------

The outline is an L. Its bounding box has an aspect of 3:2, and the southwest
quarter is notched out for the ADC deserializer and down-converter, which sit
beside the block's two inner edges. The notch is a keep-out on every layer, so
it has no rows, cells, wires or grid. The figures in this section are those
of run r12, whose floorplan is that of commit 7e646ab.

.. image:: floorplan.png

The picture is r12's global placement, drawn by doc/floorplan_image.py from
build/emip/3_place.odb. Banks are grey with their pin edge dark, ports are
red, and the soft blockages over the channel mouths and in group S's corridor
are hatched. Standard cells are shown as their density in 20 um bins, from
light (above 20%) to dark (above 70%).

Die and core
^^^^^^^^^^^^

The floorplan script sizes the die from the synthesized netlist at 53%
utilization over the L-shaped core, counting standard cells and macros as
OpenROAD does. The synthesis buffers are removed before the count, because the
resizer buffers again from the placement. The core is inset from the die by
4.80 um (ten sites) on the west and east and by 3.78 um (one row) on the south
and north. For a die of W by H with W = 1.5 H the L core is therefore
(W - 9.60)(H - 7.56) - WH/4. The script solves this for H, rounds H to two
rows and W to two sites, and the rows are made only inside the L.

================================================  ======================
quantity                                          run r12
================================================  ======================
standard cells after buffer removal               979,310 um2
macros                                            1,141,478 um2
core needed at 53%                                4,001,487 um2
die (bounding box)                                2,846.40 x 1,897.56 um
die area of the bounding box                      5,401,214.8 um2
notch                                             1,423.20 x 948.78 um
L core                                            4,011,248 um2
utilization over the L core at the floorplan      52.9%
================================================  ======================

The die area of the bounding box is the sign-off placement figure of r12 and
is held to the specification's goal of at most 5,402,000 um2. The netlist is
larger than the first estimate of about 0.55 mm2 of cells, which would have
given a die of about 2,520 x 1,680 um (see *Size and lane count*).

Placement, buffering, spares and the clock tree add cells. On r12's final
layout the sign-off placement check counts 1,512,928 um2 of cells, which with
the macros fills 66.2% of the L core. The check's own utilization figure
(49.5%) is taken over the core's bounding box, notch included, so it is not
comparable with the 53%.

Macros
^^^^^^

==================================  =====  ================  ============
macro                               count  size (um)         area (mm2)
==================================  =====  ================  ============
RM_IHPSG13_1P_256x64_c2_bm_bist     4      784.48 x 118.78   0.373
RM_IHPSG13_1P_256x48_c2_bm_bist     8      596.48 x 118.78   0.567
RM_IHPSG13_1P_64x64_c2_bm_bist      4      784.48 x 64.36    0.202
==================================  =====  ================  ============

Every signal pin of these macros is on its bottom edge, so a bank in R0 faces
down and a bank in MX faces up. Over a bank only Metal5 is free, and only across it,
because Metal2 and Metal4 are blocked. No vertical wire can cross a bank, so
every wire that leaves a pin edge must find its way round the end of a row.
The arrangement follows from this.

- **Back-to-back pairs.** The history pairs H0/H1 and H2/H3, the vector pair
  V1/V0 and the weight pair W1/W0 each stand as a lower bank in R0 and an
  upper bank in MX, 20 um apart. Both banks of a pair face open logic, so a
  pair needs no pin channel.
- **Matrix groups.** Group W (rows 0 to 15 of ``P``) sits under the north
  edge. A0 and A1 in R0 face B0 and B1 in MX across one pin channel of 80 um.
  Group S (rows 16 to 31) sits on the south edge in two columns with both of
  its rows in MX, so bank B's channel lies between the rows and banks A2 and
  A3 face up into the logic below H2. Within a group only one bank is read and
  one written in a cycle, so each group exchanges one read bus and one write
  bus with the lane.
- **Middle column.** H2/H3, V1/V0 and W1/W0 stand in one column centred
  across the east arm. The column leaves corridors of about 315 um on both
  sides, which run unbroken from group S to the north edge. The vector and
  weight pairs are centred on the hub's height, 200 um apart, and H3 ends
  100 um below the notch line.
- **Corridors at every row end.** Group W and H0/H1 start 100 um from the
  west edge, and group W ends 110 um short of the notch line. Group S keeps
  60 um to the notch edge and to the east edge, and 101 um between its
  columns. Every pin channel that remains opens at both ends.

H0 faces down into a band of 120 um above the notch edge, where the coils'
sample pins enter, and H1 faces up into the logic under group W. H2 faces down
to the logic above group S, and H3 faces up into the hub. No unit has a
placement region of its own, and the placer (timing- and routability-driven,
at a target density of 0.60) places all of the logic. In r12 it spread the
lane over both sides of the column. Multiplier A's registers lie along the
east side of the column (median position 2,549, 1,017 um), and multiplier B's
in the north arm west of the hub (median 1,226, 1,414 um).

This arrangement replaced one in which the pairs faced each other round pin
channels that ended on the die edge or the notch. There every wire between a
channel and the rest of the block had to leave by one mouth, and the global
route of r11 overflowed by 5,057, nearly all of it vertical and over the
banks. With the arrangement in the table, r12's global route has no overflow
(run r12 in the run records).

====  ====================================  ======  ==================  ========
bank  instance                              orient  lower left (um)     pins
====  ====================================  ======  ==================  ========
A0    u_engine.u_matrix.u_mat_a0.u_macro    R0      105.12, 1,755.18    down
A1    u_engine.u_matrix.u_mat_a1.u_macro    R0      721.92, 1,755.18    down
B0    u_engine.u_matrix.u_mat_b0.u_macro    MX      105.12, 1,556.52    up
B1    u_engine.u_matrix.u_mat_b1.u_macro    MX      721.92, 1,556.52    up
H1    u_history.u_hist1.u_macro             MX      105.12, 1,211.70    up
H0    u_history.u_hist0.u_macro             R0      105.12, 1,072.68    down
W0    u_engine.u_weights.u_wgt0.u_macro     MX      1,742.88, 1,608.18  up
W1    u_engine.u_weights.u_wgt1.u_macro     R0      1,742.88, 1,523.76  down
V0    u_engine.u_vectors.u_vec0.u_macro     MX      1,742.88, 1,259.16  up
V1    u_engine.u_vectors.u_vec1.u_macro     R0      1,742.88, 1,174.74  down
H3    u_history.u_hist3.u_macro             MX      1,742.88, 734.16    up
H2    u_history.u_hist2.u_macro             R0      1,742.88, 595.14    down
A2    u_engine.u_matrix.u_mat_a2.u_macro    MX      1,488.00, 222.60    up
A3    u_engine.u_matrix.u_mat_a3.u_macro    MX      2,185.44, 222.60    up
B2    u_engine.u_matrix.u_mat_b2.u_macro    MX      1,488.00, 23.94     up
B3    u_engine.u_matrix.u_mat_b3.u_macro    MX      2,185.44, 23.94     up
====  ====================================  ======  ==================  ========

Blockages
^^^^^^^^^

Every bank has a hard placement blockage of 20 um round it, narrowed to 4 um
on its pin edge so that cells can sit close to the pins, and the
rows under the banks are cut with a margin of 1 um. The mouths of the two
matrix channels are kept free for their wiring by soft blockages at both
ends. Each reaches from 20 um outside the row end to 30 um into the channel
(the mouth depth) and fills the channel's height less 4 um on each side. The
corridor between group S's columns is kept free of cells by a soft blockage
from the floor of bank B's channel to the top of bank A.

The floorplan script stops with an error when a bank leaves the L core, when
two banks are closer than the 20 um halo, when a row end is closer than 60 um
to the core edge beside it, and when a group, a pair or the room for the lane
does not fit.

Pins
^^^^

Signal pins are placed by position, each interface spread evenly over its
span of an edge on the layer's tracks. Pins on the north and horizontal notch
edges are on Metal2, those on the east and vertical notch edges on Metal3.

==========================================  ================  =====  ========================
pins                                        edge              count  span (um)
==========================================  ================  =====  ========================
smp_data[127:0], smp_clip[3:0] (channels    notch,            132    x = 589.6 to 1,403.2
0 to 3, each channel's 32 bits and clip     horizontal
flag together)
smp_data[255:128], smp_clip[7:4]            notch, vertical   132    y = 361.4 to 878.8
(channels 4 to 7)
smp_valid, seq_noise, seq_echo,             notch, vertical   5      y = 888.8 to 943.8
rst_core_n, clk_core
cln_data[127:0], cln_valid                  east              129    y = 972.6 to 1,873.8
test_mode, scan_en, scan_in[7:0],           north             18     x = 1,443.2 to 1,623.2
scan_out[7:0]
clk_reg, rst_reg_n, reg_*                   north             81     x = 1,643.2 to 2,641.6
==========================================  ================  =====  ========================

The channels on the horizontal notch edge start 300 um west of H0's east end
and end 20 um short of the inner corner. Those on the vertical edge start
20 um above group S, so the sample bus of the references enters beside H2
and H3 and clear of group S. The clock, the core reset and the gates sit in
the last 60 um next to the inner corner.

Power grid
^^^^^^^^^^

The grid has Metal1 rails on the rows, straps on TopMetal1 and TopMetal2 over
the whole L, and Metal5 straps over each bank. The core grid follows the L
polygon, so its straps, rails and vias stop at the notch.

=========  ==========  =====  =========  ===================================
layer      direction   width  pitch      use
=========  ==========  =====  =========  ===================================
Metal1     horizontal  0.44   7.56       rails on the row edges, VDD and
                                         VSS on alternate edges
TopMetal1  vertical    2.2    75.6       VSS from x = 18.4 um, VDD 37.8 um
                                         east of each VSS strap
TopMetal2  horizontal  2.2    75.6       VSS from y = 17.4 um, VDD 37.8 um
                                         north of each VSS strap, 25 of
                                         each; every strap is a supply pin
Metal5     horizontal  2.0    12.0       over every bank only, VSS from
                                         4 um above the bank's bottom edge,
                                         VDD 6 um above each VSS strap
=========  ==========  =====  =========  ===================================

Widths and pitches are in um, and a pitch is the distance between two straps
of the same net. The rails are tied to TopMetal1 by via stacks at every
crossing, and TopMetal1 to TopMetal2 at every crossing.

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4. The
Metal5 straps run across each bank over its full width and cross every one of
those pins, with vias down to Metal4 and up to TopMetal1. A 119 um bank gets
ten straps of each net, a 64 um bank five of VDD and six of VSS. VDDARRAY!
is joined to VDD, since the block has a single supply.

The block's supply pins are the TopMetal2 straps themselves: 25 pin shapes
for VDD and 25 for VSS, each along its whole strap. Above the notch they run
from the west to the east edge, beside the notch from the notch edge to the
east edge. TopMetal1 and TopMetal2 carry nothing but the grid, and each
takes 5.8% of its layer.

The limit is 3% static drop on each rail. In the sign-off IR check of run
r12 the block's own static drop, with the sources that the sign-off
configuration gives (ideal supplies on the 25 TopMetal2 pin shapes of each
net) and the power of the functional workload, is:

====  ==================  ================================================
rail  worst drop          where
====  ==================  ================================================
VDD   0.235% (2.82 mV)    clkbuf_7_72_0_clk_core_regs at (1,971.1, 861.3) um
VSS   0.210% (2.52 mV)    clkbuf_4_8_0_u_engine.u_lane0.pipe_clk at
                          (2,020.1, 858.4) um
====  ==================  ================================================

The drop in the parent's grid down to these pins adds to this figure, so the
3% is shared between the chip's levels. The block takes less than a tenth of
it.

Size and lane count
-------------------

A MAC lane holds two complex multipliers. Multiplier A is 32 by 32 bits
(``k pi*``, ``k xi*``, ``r pi``, the Newton steps and one coil of a
prediction), and multiplier B is 32 by 16 bits (``P_new u``, ``w^H u``). Both
are radix-4 Booth arrays with carry-save trees. Each part of multiplier A
reduces 34 rows (32 partial products, a constant and an addend) to two, and
each part of multiplier B reduces 17. The kit has no full-adder cell, so
every carry-save adder takes several cells. The plan allows one or two lanes,
and one is built and verified.

The requirements estimated the block at about 32,000 standard cells. The
frozen RTL synthesizes to 68,039 logic cells at ``LANES = 1`` (run r12,
sign-off size check, buffers and ties aside), so the planned size is about
68,000 cells without buffers. Synthesis reports 68,055 for the same netlist,
because its count includes the 16 macros. The table splits the 68,039 cells
by unit. Each logic cell is counted with the unit whose registers, clock
gates or macros it feeds, and a cell that feeds several units is shared
equally between them (scripts/cell_units.py on r12's synthesized netlist).

=====================================  ======  =====  =====
unit                                   cells   flops  share
=====================================  ======  =====  =====
lane, multiplier A                     23,254  1,165  34.2%
lane, multiplier B                     12,377  506    18.2%
lane, operand selection, adders,       8,272   509    12.2%
saturation and ``pi`` sums
**lane in total**                      43,903  2,180  64.5%
coil sums, errors, cleaned output      10,105  1,312  14.9%
gain unit                              4,576   374    6.7%
matrix wrappers and read buses         2,120   922    3.1%
regressor                              1,564   1,024  2.3%
sequencer                              1,202   445    1.8%
register port and register map         1,791   313    2.6%
history, sample input and output       1,319   1,203  1.9%
vector and weight wrappers             1,451   501    2.1%
reset synchronizers, unread            8       6      0.0%
**block**                              68,039  8,280  100%
=====================================  ======  =====  =====

The planned size therefore follows from one lane of about 44,000 cells (its
two multipliers of about 23,300 and 12,400 cells and 8,300 cells round them)
and about 24,000 cells for the rest of the block. Multiplier A alone is a
third of the block, and the estimate of about 32,000 cells is less than the
lane by itself. The
specification's size limit plans 64,000 cells, twice that estimate, and the
sign-off size check allows at most 96,000, which r12's 68,039 meets.

With two lanes a step would need about 700 cycles, more than a sample period,
because the weight pass stays at 128 cycles on the two single-port weight
banks, and the Hermitian rule would make the second lane read from the first
lane's matrix group. ``LANES = 2`` synthesizes, with the second lane reading
its off-diagonal block directly rather than transposed, but it is not
verified and does not agree with the model. A second lane would add a lane's
count (38,439 cells in the first synthesis of both lane counts, run r00) and
could still train on only every second sample, so nothing is gained for the
cost.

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
cycle 1,166 sets nothing, and one abandoned in cycle 1,166 or later keeps the
flag that it has set.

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

Revision B has its own testbench runs (``eco/design_revb.json``). The eleven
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
