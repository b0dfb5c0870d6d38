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
output                                    73      acceptance to the engine's ``cln_valid``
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
follows the engine's a cycle later, 75 cycles after the port cycle of the echo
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
               ``m = 0`` until the matrix scale reaches its top of 6 and STATUS.HOLD reads 1,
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
               680-cycle boundary above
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
=============  ==============================================================================

The tracking cases also carry the ideal cleaned output of each echo (the echo
and the coil's own noise, quantized) and the rejection that float64 RLS reaches
on the same samples. The generator asserts, and the testbench measures on the
design's outputs, that the cleaned echoes remove at least that rejection less
1 dB of the coil interference in revision B, and less 4 dB in revision A,
because tracking_m8 trains 800 steps and the truncated write-back of revision
A stays healthy for about 650 at ``m = 8`` (see *Precision study*). The model
gives 22.0 and 13.7 dB in revision A and 22.5 and 17.1 dB in revision B,
against 22.6 and 17.1 dB for float64. The nine other cases are about 830,000
``clk_core`` cycles long and the two tracking cases 1,880,000.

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
weak references, which gives large errors and large ``pi``.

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

``python3 model/precision.py`` builds a synthetic scene and runs the
fixed-point core against a float64 RLS of the same structure (deferred update,
upper-triangle sweep and the silent-antenna rule, without the matrix scale and
the hold, which float64 does not need). Three narrowband interferers
with a slow phase drift and two broadband ones (15 % to 35 % of the sample rate
wide) reach the four references with delays of 0 to 0.5 samples and the four
coils with delays of 0.5 to 2 samples, each with its own random complex gain.
The interference totals -12 dBFS per channel, which puts the single interferers
between about -20 and -13 dBFS. Every channel has -50 dBFS of thermal noise,
and the coils carry an echo train with -30 dBFS peaks. The samples are rounded
to 16 bits. We train at every other sample, as at 685-cycle spacing, starting
from the reset INIT_SCALE of 1.0 and ``m = 10``, then cancel 600 echo samples
with the weights frozen.

The rejection is the coil interference power over the power of what remains
of it in the output, and the echo error is the power of the output minus the
true echo (so coil noise included) over the echo power. The RMS and maximum
columns compare the cleaned output with the float64 one, in output LSB. The
figures are means over three scenes.

========================  ==========  ========  ========  ==========  ========  ========
format of ``P``           60 steps                        1,000 steps
------------------------  ------------------------------  ------------------------------
                          rejection   RMS LSB   max LSB   rejection   RMS LSB   max LSB
========================  ==========  ========  ========  ==========  ========  ========
float64                   9.9 dB                          30.4 dB
16 bits, truncated        9.9 dB      7.0       20        -0.9 dB     30,800    22,700
18 bits, truncated (A)    9.9 dB      1.8       5.2       -0.8 dB     30,900    23,000
20 bits, truncated        9.9 dB      0.61      1.7       30.4 dB     9.4       30
16 bits, jammed           9.9 dB      1.2       3.0       30.4 dB     2.0       5.6
18 bits, jammed (B)       9.9 dB      0.47      1.0       30.4 dB     0.62      1.6
20 bits, jammed           9.9 dB      0.41      0.6       30.4 dB     0.42      0.8
========================  ==========  ========  ========  ==========  ========  ========

The echo error is 18.8 dB after 60 steps and -0.9 dB after 1,000 steps for
float64 and for every fixed-point row that still cancels, since sixty steps
are not enough to converge from ``c = 1.0``. The rows marked A and B are the
design width with the write-back of revision A and of revision B.

The model uses the formats of the specification, because the RTL implements
them. The study supports 18 fraction bits for the stored matrix only together
with the jammed write-back of revision B. With it the output stays within about
half an LSB RMS of float64, 16 bits is about three times worse and 20 bits
gains little. With the truncated write-back of revision A every element loses
half an LSB per step on average, and the factor ``1/lambda`` accumulates that
bias to about ``2^(m-1)`` LSB per element. Summed over the 32 rows it
outweighs the smallest eigenvalues of ``P``, which sit near ``(1 - lambda)``
over the strongest interference power. The matrix then stops being positive
definite and the canceller diverges.

To see how long each format lasts, we trained at every sample and checked the
smallest eigenvalue of the matrix that the sweep reads every 25 steps. The
table gives the first step at which it was zero or below, within 30,000 steps.

==========================  ===========  ===========  ===========
format of ``P``             ``m = 8``    ``m = 10``   ``m = 12``
==========================  ===========  ===========  ===========
16 bits, truncated          250          225          225
18 bits, truncated (A)      650          450          425
20 bits, truncated          1,275        1,050        900
16 bits, jammed             1,650        4,250        1,525
18 bits, jammed (B)         5,750        6,700        9,175
20 bits, jammed             none         none         none
==========================  ===========  ===========  ===========

Revision A is therefore safe only if the host restarts training within a few
hundred steps, and revision B keeps 18 fraction bits healthy for 5,750 to
9,175 steps in this scene, depending on ``m``. Steps accumulate over every
noise window between restarts. A design that trains without restarts needs the
jammed write-back and 20 fraction bits (26-bit matrix words).

Hermitian matrix and bounds
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A run of 100,000 steps at ``m = 10``, in which every sample trains, shows that
the stored matrix stays within 24 bits and that the imaginary parts of its
diagonal stay exactly zero in both revisions. The matrix that each sweep reads
is therefore exactly Hermitian and bounded. In revision B the lower triangle
that the sweep writes differs from the mirror of the upper one by at most 2 LSB
while the matrix is healthy, and that difference never accumulates because no
sweep reads it. Bounded is not the same as healthy, though.

=======================  ===================  ===================  =====================
run (``m = 10``)         matrix scale         first indefinite     afterwards
=======================  ===================  ===================  =====================
revision A               0                    by step 500          saturated words
revision B               3, no hold           step 6,700           saturated words
revision B, full read    3, no hold           step 5,900           not run further
=======================  ===================  ===================  =====================

In revision B the noise-only directions of ``P`` settle near 98, so the
matrix scale rises to 3 and the hold never engages. The smallest eigenvalue of
the float64 RLS that runs alongside stays near 1.4e-3, while revision B's
matrix turns indefinite at step 6,700, after which its words run into
saturation and the canceller is lost.

The third row reads the full stored matrix instead of the upper triangle.
There the two triangles drift apart, from 16 LSB after 1,000 steps to 328 LSB
after 5,000, and the matrix turns indefinite at step 5,900, so the
upper-triangle rule gains 800 steps here.

Quiet reference antenna
^^^^^^^^^^^^^^^^^^^^^^^

With reference antenna 2 silent (zeros, clip flags clear) at ``m = 4``, its
rows and columns stay out of the ``1/lambda`` scaling, so its diagonal
elements keep the 1.0 of initialization through every halving. We ran 1,500
steps with the antenna silent and 1,500 with it back.

=======================  =================  ===============  ==================  =====================
revision, period         steps in hold      matrix scale     largest word        matrix at the end
=======================  =================  ===============  ==================  =====================
A, antenna silent        15 of 1,500        8                saturated           indefinite (step 170)
B, antenna silent        461 of 1,500       8                4,450,775 (17.0)    positive definite
B, antenna back          705 of 1,500       8                4,446,271 (17.0)    positive definite
=======================  =================  ===============  ==================  =====================

At ``m = 4`` the noise-only directions of the other antennas settle near
``(1 - lambda)`` over the noise power, about 5,900, which is above the top
of the scale (``16 2^8 = 4,096``), so the forgetting holds whenever they reach
it, in about a third of the steps while the antenna is silent and half once it
is back. In revision B the matrix stays inside 24 bits and positive definite.
Revision A's truncation bias makes its matrix indefinite within 170 steps, for
the reason given above.

Tracking and the noise floor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``python3 model/precision.py floors`` runs the scene of the tracking cases:
three narrowband interferers at -20 dBFS on every reference, a three-tap
coupling of the references (noise included) into each coil, and the same
noise floor on every channel. The coupling changes after 300 steps at
``m = 6`` (3,000 at ``m = 10``), training goes on for 200 (2,000) more, and
60 echoes are cancelled after an update-only pass. The rejection is that of
the coil interference, with the coil's own noise taken off.

===========  ===  =======  ==========  ==========  ============  =============
noise floor  m    float64  revision A  revision B  scale (A, B)  steps in hold
===========  ===  =======  ==========  ==========  ============  =============
-40 dBFS     6    20.8     20.6        20.8        4, 4          0
-50 dBFS     6    22.6     22.0        22.5        6, 6          0
-60 dBFS     6    23.9     22.8        23.9        7, 7          0
-70 dBFS     6    24.1     23.0        24.3        8, 8          0
-80 dBFS     6    24.2     23.1        24.6        8, 8          0
-90 dBFS     6    24.2     23.2        23.9        8, 8          0
-40 dBFS     10   15.8     -18.5       15.0        0, 0          0
-50 dBFS     10   15.8     -18.6       14.5        0, 2          0
-60 dBFS     10   15.8     -18.6       14.3        0, 3          0
-70 dBFS     10   15.8     -18.6       12.1        0, 3          0
-80 dBFS     10   15.8     -18.6       14.6        0, 3          0
-90 dBFS     10   15.8     -18.6       15.8        0, 3          0
===========  ===  =======  ==========  ==========  ============  =============

The rejection is in dB. At ``m = 6`` 500 steps are too few for the matrix to
settle below -60 dBFS, so the scale stops at 8, below its top of 10, and
both revisions follow float64 within 1.4 dB at every floor. At ``m = 10``
the 5,000 steps lie beyond revision A's healthy life, and its canceller is lost.
Revision B stays within 1.3 dB of float64 but at -70 dBFS, where it is 3.7 dB
short. The tracking cases are the ``m = 6`` run at -50 dBFS and an ``m = 8``
run with ``c = 4`` and 500 steps after the change (``tests/cases/tracking_m6``
and ``tracking_m8``).

Running the model
-----------------

==============================================================  ================
command                                                         time on one core
==============================================================  ================
``python3 model/gen_cases.py``                                  about 30 s
``python3 model/gen_cases.py --revision B``                     about 30 s
``python3 -m pytest -p no:cacheprovider model/test_model.py``   about 1 s
``python3 model/precision.py formats``                          about 10 s
``python3 model/precision.py breakdown``                        about 1 min
``python3 model/precision.py long``                             about 2 min
``python3 model/precision.py quiet``                            about 3 s
``python3 model/precision.py floors``                           about 1 min
==============================================================  ================

Every script pins numpy to one thread. The tests cover the constant tables,
saturation, a hand-worked reciprocal and first step, the upper-triangle read,
a silent antenna, the rise of the matrix scale to its top and the hold, a
halving sweep against a plain one, tracking against float64 RLS and the pending
rule cases of the specification.
