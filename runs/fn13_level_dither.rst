fn13: the dither follows the regressor's level
===============================================

The fixed dither (``s = 16 - m`` held to 10 to 14) added the same white floor to the
regressor whatever the references carried. At ``m = 6`` that floor was -42 dBFS per
element. Interferers of -50 dBFS lie below it, so the ridge shrank their weights and the
block cancelled 12 to 14 dB of a scene where float64 RLS cancels 32 dB. With interferers
of -20 dBFS over a -50 dBFS floor at ``m = 10`` the ridge lay above the references'
noise, and the cleaned output moved 6.6 LSB RMS (per part) from float64 RLS. At ``m`` of
2 and below the dither of -18 dBFS sat at the interferers' level, the hold engaged
while the matrix lost positive definiteness, and the cleaned echoes carried more
interference than the coils.

Cause and fix
-------------

The dither only has to keep the noise-only directions of ``P`` within reach of the
excited ones, so its level belongs with the level of the references, not with ``m``.
The regressor now ORs the magnitudes of every part of a training step's plain regressor
and keeps the bit length ``L`` of the OR when the step completes. The next step's shift
is ``s = L - o``, held to 0 to 14, with an offset ``o`` of 2 to 5 from a table of ``m``
(Cowberry-EMIP specification, section *Regularizing dither*). The RTL takes the OR from
the registered load word and registers the amplitude beside the adders (5c8483f,
121f9fb, 4c61bfa, a9db6a2).

The offsets came from the model's study scenes before the cases of the bench were made
again, and each choice below is one that a figure forced:

- ``o = 4 + max(0, m - 6)`` (5c8483f) left tracking_m6 0.05 dB short of its bound in
  revision B (21.56 against 21.61 dB). At ``o = 3`` it clears it by 0.09 dB. The float64
  RLS on the dithered regressor itself sits 0.9 dB below plain float64 on that scene for
  any ``o`` from 2 to 5, and within 0.2 dB from ``o = 8`` on.
- At ``m = 3`` and ``o = 3`` the -65 dBFS scene of the precision study held the
  forgetting in 42 steps and lost positive definiteness at step 160. With ``o = 4`` it
  holds in 744 of 1,300 steps and stays positive definite (40.7 dB against float64's
  44.1 dB). ``o`` of 0 to 2 and 5 to 6 also failed or fell short there.
- ``o = m - 2`` above ``m = 6`` kept strong_m10 within 0.6 LSB of float64 RLS, but the
  long scene (interference -12 dBFS, noise -50 dBFS, a step at every sample) lost
  positive definiteness in revision B at step 7,200 at ``m = 10``, and at step 10,700
  with ``o = 6``. At ``o = 5``, the level of the fixed dither at the top level, no
  indefinite matrix came in 100,000 steps. So ``o = 5`` holds above ``m = 6``, and
  strong_m10 departs 3.3 to 3.4 LSB.
- The floors study on 4c61bfa found two more. At ``m = 4`` and ``o = 3`` the tracking
  scene at -50 dBFS held the forgetting in three steps and lost positive definiteness at
  step 720 in both revisions. ``o = 2`` gives 28.6 to 29.8 dB at every floor with no
  hold (``o = 1``: 21.6 to 23.0 dB). At ``m = 15`` and ``o = 5`` revision B lost positive
  definiteness after 81,350 to 86,110 steps of the quiet-antenna scene at -60 dBFS and
  below. ``o = 4`` kept it positive definite through all 196,608 steps at -60 and
  -90 dBFS, and with every channel at -65 dBFS, where ``o = 3`` failed too. So ``m`` of
  11 to 15 take ``o = 4`` (a9db6a2); 11 to 14 were not run on their own.

Before and after
----------------

The generator's figures (``python3 model/gen_cases.py``, both revisions) before the
change are those of the bench cases at 42adaf5, and after it those of 4c61bfa, which
a9db6a2 leaves unchanged. The bench on the RTL of 4c61bfa and a9db6a2 gives the same
words (runs fn13 and fn14).

==========  =====================  ===================  ===================  ============
case        bound (A, B)           fixed dither (A, B)  level dither (A, B)  float64
==========  =====================  ===================  ===================  ============
weak_m6     29.3, 32.3 dB          13.3, 13.3 dB        33.0, 33.0 dB        33.3 dB
strong_m10  3.0, 1.5 LSB           6.60, 6.66 LSB       3.33, 3.41 LSB       --
fast_m2     17.6, 26.6 dB          -20.4, 6.1 dB        30.7, 31.2 dB        21.6, 27.6
fast_m0     18.0, 17.2 dB          -16.0, -19.6 dB      31.2, 31.6 dB        22.0, 18.2
==========  =====================  ===================  ===================  ============

HOLD reads 1 at the end of fast_m0 in both revisions and of fast_m2 in revision B, and
NEGATIVE reads 0 in both of revision B's (it read 1 in fast_m0 before). The tracking
cases, quiet_noise and floor_65 keep their bounds (runs table, fn13).

What stays open
---------------

- At ``m`` of 3 and below the hold engages in 57 to 94% of the steps of the -65 dBFS
  scene, so the block pauses its forgetting there and does not run exponentially
  weighted RLS with the programmed ``lambda``. It cancels more than float64 RLS in
  fast_m2 and fast_m0, and HOLD reads 1 at their end. A fix needs more of the matrix
  refreshed per step than one dithered element, or ``P`` kept in a form with more
  range than 24 bits.
- strong_m10 departs 3.3 to 3.4 LSB RMS from float64 RLS, over its bounds. The ridge
  that keeps the long scene positive definite at ``m = 10`` is the one that moves the
  fit of the references' noise.
- Long memories stay short-lived in revision B, as before but shorter: the breakdown
  scene turns indefinite at ``m = 12`` after 9,650 steps (11,575 with ``o = 5``, 26,925
  with the fixed dither), and the long scene at ``m = 15`` after 9,600 steps (10,600 and
  12,300). The rounding of a memory of ``2^m`` steps outgrows the smallest eigenvalues
  whatever the dither, and a fix needs more fraction bits than the 24-bit words hold.
- Not studied: a weak interferer beside a strong one, over a low floor, where the ridge
  would shrink the weak one's weights.
- The precision study's tables were made again on the new rule (Cowberry-EMIP reference
  model, section *Precision study*), except where that section says otherwise.
