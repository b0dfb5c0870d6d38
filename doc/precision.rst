Cowberry-EMIP reference model
=============================

The reference model computes exactly the integer arithmetic of the
Cowberry-EMIP specification (section *Arithmetic*) and runs the engine at event
level, so the RTL can be checked against it bit for bit from the ports. It
models either revision: ``Emip(revision="B")`` jams the LSB of every stored
matrix word and keeps STATUS.NEGATIVE, and revision A, the default, is
unchanged by the switch. It has
two layers. The arithmetic core holds ``P``, ``pi``, ``k``, the weights, the
errors and the flags, and performs the weight pass, the sweep, the gain and the
prediction on signed 64-bit integers, vectorized over each step. Because every
saturation is symmetric, no product or sum leaves 64 bits, and the core asserts
the operand ranges once per step to keep that claim checked. A step takes about
0.25 ms, so 100,000 steps run in about 25 s on one core.

The engine layer takes the testbench event list and moves the core through
its activities: initialization, steps with their locked weight pass,
predictions, update-only passes and abandons. It applies the acceptance rule,
the pending rule, the forgetting hold, the clean run and the history depth, and
it keeps the registers that the testbench reads. A step computes its results
when it starts and commits them at completion, which is exact because nothing
that a step reads can change while it runs except the weights, and those are
read in its own weight pass. An abandoned step simply never commits.

Timing
------

All cycle figures sit in one table in the model (the ``Timing`` class). The
values below are those of the RTL as built, counted from the cycle in which an
activity is decided. That is the acceptance cycle of its sample for a step or a
prediction, and an idle cycle for an update-only pass or an initialization that
was waiting. A gap sample accepted while the engine is idle with an update
pending decides the update-only pass in its own acceptance cycle. The activity
itself runs from the next cycle.

========================================  ======  ===========================================
constant                                  cycles  meaning
========================================  ======  ===========================================
accept                                    1       port cycle to acceptance
reset_to_init                             3       ``rst_core_n`` release to the first
                                                  initialization cycle
init                                      256     initialization, READY rises in the cycle
                                                  after the last one
init_start                                1       idle cycle with a restart waiting to the
                                                  first initialization cycle
step                                      1,216   acceptance to completion
step_locked                               136     first cycle of a step in which an echo or a
                                                  restart abandons it
update                                    136     deciding idle cycle to the first idle cycle
                                                  after the update-only pass
update_start                              0       first idle cycle to the decision of an
                                                  update-only pass
predict_locked                            73      acceptance to the first idle cycle after a
                                                  prediction
output                                    74      acceptance to the engine's ``cln_valid``
restart_start                             3       RESTART seen by the core to the first
                                                  initialization cycle
register_to_core                          11      ``reg_req`` raised to the access
register_transfer                         28      one four-phase transfer
ready_poll                                40      READY set to the testbench resuming
dot_sign                                  1,166   acceptance of a step to the cycle in which
                                                  the gain unit loads the sign of ``x``
                                                  (revision B)
========================================  ======  ===========================================

A sample is accepted in the cycle after it is offered if the engine is not in
a locked stretch in that cycle. Cycles 1 to 135 of a step are locked, so an
echo sample accepted in cycle 136 abandons the step. A restart written during
those cycles waits for cycle 136 and then abandons the step. The completion
cycle (1,216) is still part of the step. An echo sample or a restart in it does
not abandon the step, and the engine is idle from cycle 1,217 on, so the
update-only pass that may follow is decided there. The port's ``cln_valid``
follows the engine's a cycle later, 76 cycles after the port cycle of the echo
sample. The register figures are about 4 and 10 ``clk_reg`` cycles. Register
transfers are queued in order, as the testbench runs them.

Test cases
----------

``python3 model/gen_cases.py`` writes every case folder under ``tests/cases``
in the testbench vector format and checks each folder by reading it back into
the model. It then reruns every case with each cycle constant moved by 4 cycles
(the small delays by 2), with the large ones moved together by 3, and with the
register and READY figures halved and more than doubled, and requires the same
outputs, weights, counters and read checks each time. STEP_CYCLES,
TURNAROUND_CYCLES and PREDICT_CYCLES report the moved constants themselves, so
for them only zero or not zero is compared. Only the overrun case probes a
boundary on purpose. Its echo sample arrives 680 cycles after a gap sample that
came in the sweep of a step, which is 7 cycles after the end of the update-only
pass that follows that step, so it tolerates 3 cycles on the step and the pass
together but not 4. Each case also asserts the engine responses that it is
built around (a sample that must start a step, an echo that must land in the
sweep), so a change of the case data cannot quietly move a scenario.

=============  ==============================================================================
case           what it exercises
=============  ==============================================================================
workload       124 noise samples (59 steps), two gap samples, 40 echoes at 685 cycles, with
               about 16 dB of cancellation at the output, and STEP_COUNT read back
echo_phases    echoes in the early, middle and late sweep, in the gain and just after
               completion, each with and without a gap sample first, and a window that ends
               during a step with echoes long after (PENDING read back)
clip           coil and reference clip flags on samples that would train, the clean run and
               STATUS.CLEAN, a clipped gap during a step, clipped echoes, both gates high
quiet          reference antenna 2 silent at ``m = 4`` and back, then faint (a constant 1 LSB) at
               ``m = 0`` until the matrix scale reaches its top of 4 and STATUS.HOLD reads 1,
               then a restart at ``m = 0`` in which ``pi`` reaches 32 below the top and holds
               the forgetting
restart        RESTART during an update-only pass, in the sweep and in the weight pass of a
               step, each with a new INIT_SCALE, then training with the new ``c``; last an
               INIT_SCALE of 0xC00000 (a negative ``c``), which saturates imaginary parts of
               ``P``
regs           reads of ID, CONTROL, INIT_SCALE and unused words, writes to read-only and
               unused words, CONTROL written during a step, TRAIN cleared with the update left
               pending, STATUS W1C, HISTORY words, WEIGHT reads I then Q and the Q holding
               register, a register port reset
overrun        samples dropped in a weight pass, a prediction and an update-only pass, and the
               680-cycle boundary above, then 18 training steps at references of +-32767
               that drive every dither saturator into both limits
reset_core     core resets of exactly the 21.9 ns minimum, started off the clock edges, in
               the sweep of a step and among echoes, each after a step and a prediction, with
               samples offered during each reset and the initialization after it, and
               STEP_CYCLES, TURNAROUND_CYCLES and PREDICT_CYCLES read as zero after each
               reset and with their values after the next step and prediction
scale          large operands, see below
tracking_m6    TRAIN at ``m = 6`` with ``c = 1``, seven gap samples, 600 noise samples (300
               steps) of the tracking scene below after a restart, a change of the coupling,
               400 more, one gap sample and 60 echoes
tracking_m8    the same at ``m = 8`` with ``c = 4`` and 1,000 noise samples after the change
quiet_noise    the tracking schedule at ``m = 6`` with 2,200 noise samples (1,100 steps) before
               the change, reference 3 without interferer and at its own complex noise of
               1 LSB RMS, and STATUS read at the end with HOLD (and NEGATIVE in revision B)
               clear
floor_65       the same with every channel at a -65 dBFS noise floor and interferers on all
               four references
weak_m6        ``m = 6`` and ``c = 16``, three interferers of about -50 dBFS on the references
               over a -80 dBFS floor, 800 noise samples (400 steps) without a change, one gap
               sample and 60 echoes
strong_m10     ``m = 10`` and ``c = 1``, interferers of about -20 dBFS over a -50 dBFS floor,
               300 noise samples (150 steps), one gap sample and 80 echoes
fast_m2        ``m = 2`` and ``c = 1``, interferers of about -20 dBFS over -50 dBFS, 300 steps
               (200 in revision A), a change of the coupling, 200 more, one gap sample and
               60 echoes, and STATUS read at the end with HOLD (and NEGATIVE in revision B)
               clear
fast_m0        the same at ``m = 0``
=============  ==============================================================================

The last eight cases also carry the ideal cleaned output of each echo (the
echo and the coil's own noise, quantized) and the rejection that float64 RLS,
exponentially weighted with the programmed ``lambda``, reaches on the same
plain samples. The testbench measures on the design's outputs that the cleaned
echoes remove at least that rejection less 1 dB of the coil interference in
revision B, and less 4 dB in revision A, because the truncated write-back of
revision A is not healthy for long (see *Precision study*). strong_m10
carries float64 RLS's cleaned echoes instead, and the testbench requires the
RMS difference over every part of every coil to stay within 1.5 LSB in
revision B and 3.0 LSB in revision A. For the first four cases the generator
asserts the bound on the model. For the last four it prints the verdict, so
that a miss reaches the testbench and fails there. The table gives the
generator's figures (``python3 model/gen_cases.py``, both revisions, commit
4c61bfa), which the bench reproduces because the design matches the model
word for word.

=============  ==========  ==========  ===============  =======  =============================
case           revision A  revision B  float64          steps    verdict
=============  ==========  ==========  ===============  =======  =============================
tracking_m6    21.5 dB     21.7 dB     22.6 dB          500      pass
tracking_m8    14.2 dB     17.1 dB     17.1 dB          800      pass
quiet_noise    20.8 dB     20.6 dB     19.6 dB          1,300    pass
floor_65       18.7 dB     18.9 dB     15.4 dB          1,300    pass
weak_m6        33.0 dB     33.0 dB     33.3 dB          400      pass
strong_m10     3.33 LSB    3.41 LSB    (from float64)   150      miss in both revisions
fast_m2        30.7 dB     31.2 dB     21.6, 27.6 dB    400,     HOLD reads 1 in revision B
                                                        500
fast_m0        31.2 dB     31.6 dB     22.0, 18.2 dB    400,     HOLD reads 1 in both
                                                        500
=============  ==========  ==========  ===============  =======  =============================

fast_m2 and fast_m0 cancel deeper than float64 RLS, because the hold pauses
the forgetting in most of their steps (Cowberry-EMIP specification, section
*Matrix scale and forgetting hold*), and that same hold is why HOLD reads 1
at their end. Revision B's tracking_m6 clears its bound by 0.1 dB. The nine other cases
are about 830,000 ``clk_core`` cycles long, the two tracking cases 1,880,000 and
quiet_noise and floor_65 1,830,000 each.

``python3 model/gen_cases.py --revision B`` writes the same cases for revision
B, with the model at revision B, into folders named ``revb_`` and the case
(``tests/cases/revb_workload`` and so on). Their STATUS checks also cover
NEGATIVE, and the timing margins include ``dot_sign``. The scale case finds
its rounding echoes again from revision B's weights, so its inputs differ from
revision A's there. The restart case of revision B goes on after its negative
INIT_SCALE with the cases of the flag (Cowberry-EMIP specification, section
*Revision B*) and asserts each expected flag value. The generator also checks
that the step built on a negative first row really has a negative partial sum
of ``x`` in the gain unit's order (row by row, real part first) and a positive
final sum.

Large operands
^^^^^^^^^^^^^^

The scale case sets INIT_SCALE to 0x7F0000 (31.75) and FORGET to 6, then
trains 120 noise samples (a step each, 1,230 cycles apart) with references at
-40 dBFS and coils at -3 dBFS. Each coil carries the interference of its own
reference antenna, so every coil is cancelled by one large weight. The first
sweep already finds the diagonal of ``P`` above the hold level and halves the
matrix. About a quarter of the coil samples
clip at this level and do not train. A gap sample then applies the last
update, and with the weights frozen 16 echo samples follow. Each of them puts
the exact error ``E`` of one part of one coil on a rounding tie (half an output
LSB, which rounds up) or one unit of ``E`` below it, by moving two reference
samples of the echo by at most 64 LSB each. Every coil part gets both. An
error of a single unit anywhere in a coil sum (a rounding constant, a
lost carry, a wrong bit in a partial product) moves one of these outputs. Six
echoes with references at -6 dBFS then saturate the cleaned output, and 40
noise samples with references and coils at -6 dBFS meet the weights of the
weak references, which gives large errors and large ``pi``. The last of them is
moved by a few LSB so that one product of the weight update that follows carries
from below bit 9 through bits 9 to 24 of multiplier A's final adder, which the
generator asserts on its own copy of the Booth and carry-save arithmetic. A carry
lost on that way moves the weight by 2 LSB.

The generator asserts how far the operands of the 32 by 32 multiplier reach
and prints it. The highest magnitude bits are 29 for ``pi`` and ``r``, 28 for
``xi``, 27 for the weights and 24 for ``k``. The matrix scale and the record of
``pi`` at 32 (Cowberry-EMIP specification, section *Matrix scale and
forgetting hold*) keep ``pi`` below its full scale in every case here, and
``k = pi / (lambda + x)`` is smaller still.

Readings of the specification
-----------------------------

Where the documents leave a choice, the model takes the reading below.

==========================================  =====================================================
point                                       reading in the model
==========================================  =====================================================
cleaned output with zero weights            equals the coil sample, except that -32768 leaves
                                            as -32767
RESTART during a step                       acts at the end of the weight pass, or at once in
                                            the sweep or gain, and abandons the step
RESTART during a prediction or update pass  acts when that activity ends, before any update
                                            pass, and the prediction's output still leaves
RESTART during initialization               latched, another initialization follows
RESTART waiting for an activity to end      READY is low and samples are ignored from the
                                            write on
sample in a step's completion cycle         an echo is predicted without abandoning the step,
                                            a noise sample starts nothing
INIT_SCALE of ``2^23`` or more              taken as a signed 24-bit ``P`` word
core reset and CONTROL, INIT_SCALE          both return to their reset values
negative ``x`` in the cycle of a clear      NEGATIVE stays set (revision B)
TRAIN cleared                               update-only passes still run
COMMAND read                                zero
lower triangle of ``Pnew``                  computed from the mirrored element and used in
                                            ``pi_acc``, then stored and never read
==========================================  =====================================================

Precision study
---------------

``python3 model/precision.py`` runs the fixed-point core against two float64
RLS of the same structure (deferred update, upper-triangle sweep and the
silent-antenna rule, without the matrix scale and the hold, which float64 does
not need). The plain one trains on ``u`` and is the target. The other trains on
the core's dithered regressor, so the core differs from it by rounding alone,
and it differs from the plain one by the cost of the dither. Each table of
results below names the report that made it.

Regularizing dither
^^^^^^^^^^^^^^^^^^^

Every training step adds ``2^s`` or ``-2^s`` to both parts of one element of
its regressor, stepping through the 32 elements with the signs taken from a
16-bit LFSR. The shift follows the level of the last completed step's plain
regressor, ``s = min(14, max(0, L - o))``, with an offset ``o`` of 2 to 5 that
depends on ``m``. The whole step uses the dithered
regressor, and predictions use the plain one. The exact rule is in the
Cowberry-EMIP specification, section *Regularizing dither*, and the model's
``Core.dither`` follows it. The float64 RLS with the dither replays the same
elements, signs and levels.

The dither gives every direction of ``P`` some excitation, so the noise-only
directions settle near ``(1 - lambda)`` over the larger of the noise power and
the mean dither power ``2^(2s-34)``. Because ``s`` follows the references,
the dither's amplitude stays 12 to 30 dB below the largest part of the
regressor, whatever the level of the interference. An interferer's direction has an eigenvalue of
about 32 times its power, so the ridge that the dither adds moves the weights
there by far less than an output LSB.

The ridge remains in directions whose power is below the dither: an
interferer 30 dB or more below the strongest, and the references' own noise
when the dither lies above it. With every channel at -65 dBFS and interferers
at -20 dBFS, for example, ``L = 13`` and the dither sits at -42 dBFS, 23 dB
above the floor, which is what keeps that scene's matrix positive definite in
24 bits. A scene that needs both (a weak interferer beside a strong one, over
a low floor) has not been studied.

Formats of the stored matrix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The format study builds a synthetic scene. Three narrowband interferers with a
slow phase drift and two broadband ones (15 % to 35 % of the sample rate wide)
reach the four references with delays of 0 to 0.5 samples and the four coils
with delays of 0.5 to 2 samples, each with its own random complex gain. The
interference totals -12 dBFS per channel, which puts the single interferers
between about -20 and -13 dBFS. Every channel has -50 dBFS of thermal noise,
and the coils carry an echo train with -30 dBFS peaks. The samples are rounded
to 16 bits. We train at every other sample, as at 685-cycle spacing, starting
from the reset INIT_SCALE of 1.0 and ``m = 10``, then cancel 600 echo samples
with the weights frozen.

The rejection is the coil interference power over the power of what remains of
it in the output, and the echo error is the power of the output minus the true
echo (so coil noise included) over the echo power. The RMS and maximum columns
compare the cleaned output of each format with that of the dithered float64
RLS, and that of the dithered float64 RLS with the plain one, in output LSB.
The figures are means over three scenes
(``python3 model/precision.py formats``).

========================  ==========  ========  ========  ==========  ========  ========
format of ``P``           60 steps                        1,000 steps
------------------------  ------------------------------  ------------------------------
                          rejection   RMS LSB   max LSB   rejection   RMS LSB   max LSB
========================  ==========  ========  ========  ==========  ========  ========
float64                   9.9 dB                          30.4 dB
float64 with the dither   9.9 dB      40        114       30.2 dB     16        60
16 bits, truncated        9.9 dB      7.0       20        -1.0 dB     30,900    23,000
18 bits, truncated (A)    9.9 dB      1.8       5.3       -0.9 dB     30,800    22,800
20 bits, truncated        9.9 dB      0.60      1.6       30.2 dB     11        33
16 bits, jammed           9.9 dB      1.0       2.8       30.2 dB     2.0       6.5
18 bits, jammed (B)       9.9 dB      0.49      1.1       30.2 dB     0.60      1.5
20 bits, jammed           9.9 dB      0.42      0.7       30.2 dB     0.43      0.7
========================  ==========  ========  ========  ==========  ========  ========

The echo error of float64 is 18.8 dB after 60 steps, since sixty steps are
not enough to converge from ``c = 1.0``, and -0.9 dB after 1,000 steps. With
the dither, and for every fixed-point row that still cancels, it is 18.9 and
-0.8 dB. The rows marked A and B are the design width with the write-back of
revision A and of revision B. The ridge costs 0.2 dB here and moves the output
by 16 LSB RMS after 1,000 steps, against a residual of about 250 LSB RMS.

The model uses the formats of the specification, because the RTL implements
them. The study supports 18 fraction bits for the stored matrix only together
with the jammed write-back of revision B. With it the output stays within about
half an LSB RMS of the dithered float64 RLS, 16 bits is two to four times worse
and 20 bits gains little. With the truncated write-back of revision A every
element loses half an LSB per step on average, and the factor ``1/lambda``
accumulates that bias to about ``2^(m-1)`` LSB per element. Summed over the 32
rows it outweighs the smallest eigenvalues of ``P``, which sit near
``(1 - lambda)`` over the strongest interference power. The matrix then stops
being positive definite and the canceller diverges. The dither does not help
there.

To see how long each format lasts, we trained at every sample of a scene of the
same kind without echoes (seed 4) and checked the smallest eigenvalue of the
matrix that the sweep reads every 25 steps. The table gives the first step at
which it was zero or below, within 100,000 steps
(``python3 model/precision.py breakdown``).

==========================  ===========  ===========  ===========
format of ``P``             ``m = 8``    ``m = 10``   ``m = 12``
==========================  ===========  ===========  ===========
16 bits, truncated          250          225          225
18 bits, truncated (A)      650          450          425
20 bits, truncated          1,375        1,050        900
16 bits, jammed             4,150        5,100        2,050
18 bits, jammed (B)         none         none         9,650
20 bits, jammed             none         none         none
==========================  ===========  ===========  ===========

Revision A is therefore safe only if the host restarts training within a few
hundred steps. Revision B keeps 18 fraction bits healthy through 100,000 steps
at ``m = 8`` and 10, but at ``m = 12`` only for 9,650 steps in this scene
(26,925 with the fixed dither that the block had before).
Steps accumulate over every noise window between restarts. A design that trains
at ``m = 12`` and above without restarts needs the jammed write-back and 20
fraction bits (26-bit matrix words).

Hermitian matrix and bounds
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A run of 100,000 steps at ``m = 10``, in which every sample trains, shows that
the stored matrix stays within 24 bits and that the imaginary parts of its
diagonal stay exactly zero in both revisions. The matrix that each sweep reads
is therefore exactly Hermitian and bounded. In revision B the lower triangle
that the sweep writes differs from the mirror of the upper one by at most 2 LSB
while the matrix is healthy, and that difference never accumulates because no
sweep reads it. Bounded is not the same as healthy, though
(``python3 model/precision.py long``).

===========================  ============  ======================  ===============
run                          matrix scale  first indefinite        afterwards
===========================  ============  ======================  ===============
revision A, ``m = 10``       0             by step 500             saturated words
revision B, ``m = 10``       1, no hold    none in 100,000 steps
revision B, full read        1, no hold    step 6,200              saturated words
revision B, ``m = 15``       0, no hold    step 9,600              saturated words
===========================  ============  ======================  ===============

In revision B at ``m = 10`` the largest word reaches the hold level once in the
first 10,000 steps (4,194,589), so the scale rises to 1, and then stays near
13.5 (3,592,319 at most), and the hold never engages. The smallest eigenvalue
in each stretch of 10,000 steps lies between 7.7e-4 and 1.13e-3, where the
float64 RLS that runs alongside on the plain regressor reaches 1.41e-3.

The third row reads the full stored matrix instead of the upper triangle. There
the two triangles drift apart, from 20 LSB after 1,000 steps to 1,206 LSB after
6,000, and the matrix turns indefinite at step 6,200, so the upper-triangle
rule is what keeps revision B healthy at ``m = 10``.

At ``m = 15`` revision B turns indefinite at step 9,600. Every write-back
rounds every word, and ``1/lambda`` carries those errors for about ``2^m``
steps, so they build up roughly as the square root of ``2^m``, while the
smallest eigenvalues of ``P`` shrink as ``2^-m``. Here the smallest eigenvalue
reaches 6.4e-4 in the first 4,000 steps, where float64 reaches 3.9e-4, and
5.2e-4 in steps 4,001 to 8,000, where float64 reaches 2.0e-4. Then it goes
negative. At ``m = 12`` the same happens after 9,650 steps (the table above).

Quiet reference antenna
^^^^^^^^^^^^^^^^^^^^^^^

With reference antenna 2 silent (zeros, clip flags clear) at ``m = 4``, its
rows and columns stay out of the ``1/lambda`` scaling in the three steps out of
four in which the dither lands on another antenna. We ran 1,500 steps with the
antenna silent and 1,500 with it back (``python3 model/precision.py quiet``).

=======================  =================  ===============  ==================  ==================
revision, period         steps in hold      matrix scale     largest word        matrix at the end
=======================  =================  ===============  ==================  ==================
A, antenna silent        0 of 1,500         4                4,414,291 (16.8)    positive definite
A, antenna back          0 of 1,500         4                2,959,128 (11.3)    positive definite
B, antenna silent        0 of 1,500         4                4,414,473 (16.8)    positive definite
B, antenna back          0 of 1,500         4                2,985,367 (11.4)    positive definite
=======================  =================  ===============  ==================  ==================

At ``m = 4`` the dither bounds the noise-only directions, so the scale stops at
4, half-way to its top of 8, and the hold never engages. The matrix stays positive definite through all 3,000 steps in both
revisions. Revision A survives here because at ``m = 4`` its truncation bias
builds up to only about 8 LSB per element.

Tracking and the noise floor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``python3 model/precision.py floors --jobs 3`` runs the scene of the tracking
cases: three narrowband interferers at -20 dBFS on every reference, a three-tap
coupling of the references (noise included) into each coil, and the same noise
floor on every channel. In the quiet variant reference antenna 2 receives no
interferer and only its own complex noise of 1 LSB RMS. We train at every other
sample from ``c = 1.0``, change the coupling after 1,100 steps or four
forgetting memories (``4 2^m`` steps), whichever is more, go on for 200 steps
or two memories, and cancel 60 echoes after an update-only pass. The rejection
is that of the coil interference, with the coil's own noise taken off. The
tables give revision B's rejection in dB with plain float64 in parentheses.

=======  =================  ===========  ===========  ===========  ===========  ===========  ===========
``m``    steps before and   -50 dBFS     -60 dBFS     -65 dBFS     -70 dBFS     -80 dBFS     -90 dBFS
         after the change
=======  =================  ===========  ===========  ===========  ===========  ===========  ===========
4        1,100 and 200      28.6 (32.8)  29.8 (42.7)  29.8 (47.8)  29.8 (52.7)  29.7 (61.5)  29.7 (69.4)
6        1,100 and 200      19.3 (18.9)  19.2 (18.1)  19.2 (17.7)  19.4 (17.8)  19.3 (17.5)  19.3 (17.3)
8        1,100 and 512      16.0 (16.1)  15.7 (16.1)  16.0 (16.1)  15.9 (16.1)  15.4 (16.0)  15.5 (16.0)
10       4,096 and 2,048    14.3 (15.2)  14.9 (15.3)  14.1 (15.3)  14.7 (15.3)  14.1 (15.3)  15.0 (15.3)
12       16,384 and 8,192   15.1 (14.4)  14.5 (14.4)  12.3 (14.4)  8.3 (14.4)   15.7 (14.4)  13.0 (14.4)
15       131,072 and        39.1 (14.7)  44.6 (14.7)  45.9 (14.7)  46.5 (14.7)  46.8 (14.7)  46.8 (14.7)
         65,536
=======  =================  ===========  ===========  ===========  ===========  ===========  ===========

With reference antenna 2 quiet:

=======  ===========  ===========  ===========  ===========  ===========  ===========
``m``    -50 dBFS     -60 dBFS     -65 dBFS     -70 dBFS     -80 dBFS     -90 dBFS
=======  ===========  ===========  ===========  ===========  ===========  ===========
4        27.8 (32.0)  28.5 (42.5)  28.5 (47.5)  28.5 (52.1)  28.4 (61.5)  28.4 (69.7)
6        19.3 (18.8)  19.1 (18.2)  19.2 (17.9)  19.2 (18.0)  19.1 (18.4)  19.0 (18.6)
8        15.5 (15.6)  15.3 (15.6)  14.9 (15.6)  15.4 (15.6)  15.3 (15.6)  15.4 (15.6)
10       13.9 (14.4)  14.6 (14.4)  14.5 (14.4)  12.9 (14.4)  12.4 (14.4)  13.0 (14.4)
12       14.0 (14.5)  9.6 (14.4)   -11.0 (14.4) 9.3 (14.4)   1.9 (14.4)   -10.9 (14.4)
15       38.2 (15.1)  43.8 (15.1)  45.3 (15.1)  46.0 (15.1)  46.3 (15.1)  46.4 (15.1)
=======  ===========  ===========  ===========  ===========  ===========  ===========

The figures other than the rejection hardly depend on the floor. The next table
gives their range over the six floors, every channel at the floor first and the
quiet antenna second.

=====  =============  =====  =====================  ===============  ====================
``m``  float64 with   scale  revision B first       revision A       revision A first
       the dither            indefinite             rejection        indefinite
=====  =============  =====  =====================  ===============  ====================
4      28.6 to 29.8,  5, 6   none                   the same as      none
       27.8 to 28.5                                 revision B
6      19.2 to 19.3,  3, 4   none                   18.8 to 18.9,    none
       19.2                                         18.7 to 18.9
8      15.8 to 15.9,  3 to   none                   -16.1 to -16.0,  step 1,030 to 1,060,
       15.4           4, 4                          -19.0            step 1,290 to 1,310
10     15.2 to 15.3,  2 to   none                   -20.5 to -20.3,  step 1,870 to 1,890,
       14.4           4, 4                          -21.1 to -21.0   step 2,040
12     14.3 to 14.4,  0      none,                  -17.5 to -17.4,  step 2,420 to 2,460,
       14.4                  step 18,190 to 20,120  -17.8 to -17.7   step 2,240 to 2,270
                             at -65, -80 and
                             -90 dBFS
15     14.7,          0      none                   -15.6 to -15.5,  step 1,180 to 1,290,
       15.1                                         -18.7            step 2,430 to 2,490
=====  =============  =====  =====================  ===============  ====================

No run of revision B held the forgetting, and ``u^H pi`` was negative only in two
steps of the quiet antenna's run at ``m = 12`` and -90 dBFS. The matrix is
checked every 10 steps. At ``m = 4`` the ridge holds revision B 4 to 41 dB below
plain float64 as the floor falls, at 27.8 to 29.8 dB. At ``m = 6`` the ridge
helps tracking, and the block is 0.4 to 2.0 dB ahead of plain float64. At
``m = 8`` revision B follows the dithered float64 RLS within 0.5 dB, and at
``m = 10`` it falls 0.1 to 2.0 dB below it. At ``m = 12`` the rounding of the
long memory takes over (see *Hermitian matrix and bounds*). Revision B's
rejection scatters between -11.0 and 15.7 dB against 14.4 dB, and with the
quiet antenna the matrix turns indefinite at three floors. At ``m = 15`` the
block is far ahead of float64 (38.2 to 46.8 dB against 14.7 and 15.1 dB). This
too comes from rounding and not from accuracy. The block no longer runs
exponentially weighted RLS with this ``lambda``, and in this scene it forgets
faster, which suits a change of the coupling. Revision A loses positive
definiteness within 1,030 to 2,490 steps at ``m = 8`` and above, and its
canceller is lost.

Forgetting exponents
^^^^^^^^^^^^^^^^^^^^

``python3 model/precision.py sweep`` runs the same scene at -65 dBFS
for every ``m``, with 1,100 steps before the change and 200 after, every
channel at the floor and with the quiet antenna. The rejection is in dB, and
the steps count the 1,300 steps of the run.

=======  =======  ========  ==========  ========  ==========  ==========  ===========  ========  ===========
``m``    float64  float64   revision B  steps in  steps with  first       revision B,  steps in  first
                  with the              hold      negative    indefinite  quiet        hold,     indefinite,
                  dither                          ``u^H pi``                           quiet     quiet
=======  =======  ========  ==========  ========  ==========  ==========  ===========  ========  ===========
0        35.5     12.4      38.7        1,219     0           none        36.7         1,224     none
1        37.9     17.5      37.2        1,125     0           none        35.6         1,141     none
2        40.3     22.3      35.1        893       0           none        33.1         926       none
3        44.1     34.0      40.7        744       0           none        39.7         793       none
4        47.8     29.8      29.8        0         0           none        28.5         0         none
5        39.3     37.6      37.6        0         0           none        36.8         0         none
6        17.7     19.3      19.2        0         0           none        19.2         0         none
7        7.5      7.3       6.2         0         0           none        9.0          0         none
8        1.6      1.5       1.3         0         0           none        1.5          0         none
9 to 15  -1.5 to  -1.5 to   -1.5 to     0         0           none        -1.5 to      0         none
         -3.7     -3.7      -3.8                                          -3.5
=======  =======  ========  ==========  ========  ==========  ==========  ===========  ========  ===========

No run of revision B turns indefinite or gives a negative ``u^H pi``. At
``m`` of 3 and below the hold engages in 744 to 1,224 of the 1,300 steps,
because the forgetting memory is shorter than the 32 steps in which the dither
visits every element. Those runs cancel within 0.7 to 7.7 dB of plain float64
RLS, and at ``m = 0`` more than it, but they do not run exponentially weighted
RLS with the programmed ``lambda`` (Cowberry-EMIP specification, section
*Matrix scale and forgetting hold*). At ``m = 4`` the hold does not engage,
and the ridge holds the rejection 18 to 19 dB below plain float64, which
reaches 47.5 to 47.8 dB. At ``m = 7`` the block is 1.3 dB below float64 RLS with
every channel at the floor and 1.2 dB above it with the quiet antenna. At
``m = 9`` and above 200 steps after the change are too few for any of them to
follow it, and the noise floor runs above are longer. Revision A gives the same
figures within 0.5 dB at ``m = 6`` and below, but its matrix turns indefinite
at step 1,130 at ``m = 7`` with every channel at the floor, since its
truncated write-back is not healthy that long.

Running the model
-----------------

==============================================================  ================
command                                                         time on one core
==============================================================  ================
``python3 model/gen_cases.py``                                  about 30 s
``python3 model/gen_cases.py --revision B``                     about 30 s
``python3 -m pytest -p no:cacheprovider model/test_model.py``   about 1 s
``python3 model/precision.py formats``                          about 15 s
``python3 model/precision.py breakdown``                        about 6 min
``python3 model/precision.py long``                             about 4 min
``python3 model/precision.py quiet``                            about 5 s
``python3 model/precision.py floors``                           about 75 min, 25 min with
                                                                ``--jobs 3``
``python3 model/precision.py sweep``                            about 90 s
==============================================================  ================

Every script pins numpy to one thread. The tests cover the constant tables,
saturation, a hand-worked reciprocal and first step, the upper-triangle read,
a silent antenna, the rise of the matrix scale to its top and the hold, a
halving sweep against a plain one, tracking against float64 RLS and the pending
rule cases of the specification.
