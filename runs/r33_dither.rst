r33: the regularizing dither
============================

The forgetting rule of r30 still failed below a -50 dBFS floor and with a quiet
antenna. In exponentially weighted RLS the directions of ``P`` that no interferer
excites settle near ``(1 - lambda)`` over their noise power and the excited ones near
``(1 - lambda)`` over the interference power. With a reference antenna at its own
noise of 1 LSB, or every channel at -65 dBFS, the two lie 10^6 to 10^7 apart. The
matrix scale then reached its top, the hold stopped the forgetting, and the excited
directions were only a few LSB of the stored word, so the write-back's rounding drove
the matrix indefinite (revision B's NEGATIVE).

Fix
---

Each training step now adds ``+-2^s`` to both parts of one regressor element, the
index stepping through the 32 elements and the signs taken from a 16-bit LFSR, both
advanced when a step completes (specification, section *Regularizing dither*). The
whole step uses the dithered regressor and predictions the plain one, so the block
runs ridge-regularized RLS with a floor of ``2^(2s-34)`` of full scale under the noise
that the matrix sees. ``s = 16 - m``, held to 10 to 14, keeps that floor well above
the level at which the scale's top would be reached. Two variants were tried first on
the model's core in scratch scripts that were not kept. With the element chosen at
random, some seeds of the -65 dBFS scene still went indefinite at amplitudes of 512
and 1,024, because an element could go unvisited for hundreds of steps. With the
weight pass on the plain regressor, the dither's gradient noise cost up to 13 dB at
m = 4. Taking the elements in turn and dithering the whole step removed both.

Two new bench cases follow the block owner's schedule (m = 6, 1,100 steps, a change of
the coupling, 200 more steps, one gap and 60 echoes) and measure the cleaned echoes
against float64 RLS, with STATUS read at the end (bench, quiet run)::

    case          before (RTL of 0c80117)   revision A   revision B   float64
    quiet_noise   -20.1 dB                  21.0 dB      20.8 dB      19.6 dB
    floor_65      -19.8 dB                  17.3 dB      18.9 dB      15.4 dB

Before the fix revision B also read NEGATIVE in both. The tracking cases moved from
22.0/22.5 to 21.4/21.7 dB (m = 6) and from 13.7/17.1 to 15.0/16.8 dB (m = 8), against
22.6 and 17.1 dB. The overrun case gained 18 steps at references of +-32767 that drive
every dither saturator into both limits, after the sign-off mutant check (fn6) left a
saturator that wraps instead of clamping (mutant 19) uncaught.

Layout
------

The first start of the flow on the dithered RTL read -0.718 ns at the placement
repair, at ``u_regressor.tap_slot[7].antenna[3].u_q[25]``: the adders sat behind the
history banks' late read data. Every load is now registered once before its slot
(32e69e8), each tap landing a cycle later and well before its first read, with the
bench's cycle figures unchanged. The second start (flow of b1737c7, 8 threads) gives:

================================  ======================  ======================
figure                            r30 (RTL 6674e8e)       r33 (RTL 32e69e8)
================================  ======================  ======================
cells without buffers, synthesis  63,187                  64,118
die                               2,823.36 x 1,882.44 um  2,834.88 x 1,890.00 um
placement repair, setup / TNS     -0.319 / -0.57 ns       -0.704 / -24.8 ns
tree stage, setup / TNS           -0.394 / -7.8 ns        -1.042 / -90.7 ns
global route overflow             44                      1
================================  ======================  ======================

The worst endpoints after the tree stage are the cleaned output's registers
(``engine_cln_data``), reached from the error unit over a long wire
(an ``xnor2_1`` driving 0.106 pF, 1.11 ns) with 0.59 ns of clock skew against them.
The global route ended with 1 overflow (r30: 44) and -5.383 ns before repair. The
repair on it stalled at -2.041 ns on the same endpoints (TNS -803 ns over 2,212
endpoints) and ended at -2.092 ns::

    final |  9 |  206 |  218 |  0 |  131 | +0.1% |  -2.136 |  -817.4 |  -941.4 |  2212 | engine_cln_data[7]/D
    after repair on global routing
    worst slack max -2.092

The cleaned-sample registers (``clean_q`` in the error unit, named
``engine_cln_data`` by synthesis) sit beside the east-edge output register at x
about 2,760 um in both r30 and r33, while the error unit's coil sums spread over x
25 to 1,600 um, so the finish select, the 54-bit resolving add and the saturation
shared one cycle with a wire of more than a millimetre. In r30 the same paths
passed by a small margin. The stage then stopped on two lines of its own comment
that had lost their comment mark::

    Error: grt_repair.tcl, 89 invalid command name "had"

so r33 has no repaired database (fixed in 64daf77).

The error unit now registers the finishing coil's selected sums before the add
(57694e2), which moves the cleaned output one cycle later (76 cycles from the echo,
limit 96). Run r34 on that RTL reads -0.066 ns (TNS -0.07 ns) at the placement
repair, against -0.704 ns in r33 and -0.319 ns in r30, with the worst endpoints back
in the lane.

r34's tree stage ended at -0.693 ns (TNS -7.3 ns) at the lane's ``fits_im_q``, and
its global route with 115 overflows (r30: 31 at the same point) and -7.800 ns before
the repair stage. The repair's electrical step took that to -3.616 ns and its first
setup pass to -2.674 ns (TNS -808.9 ns), the worst endpoints in the lane's ``t``
stage (``scaled_im_q``), where r30 read -1.124 ns at the same point. The lane is now
the one block of paths between the layout and sign-off.

.. image:: r34_cts.png

r34's tree-stage database (runs/layout_image.py on a DEF written from it): standard
cell density in 20 um bins, macros grey, placement blockages yellow.

Not run: the rest of r33's flow, revision B's ECO and both sign-offs.
