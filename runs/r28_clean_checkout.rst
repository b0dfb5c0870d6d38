r28: make signoff from a clean checkout
=======================================

Run r28 rebuilt revision A from a fresh clone with an empty build folder, applied
revision B's ECO to it, and ran ``make signoff``: both sign-off configurations and the
own checks. It used 8 threads up to the final stage and 5 threads for each of the two
sign-off halves, which ran side by side (``make -j2 signoff THREADS=5``).

Checkout and build
------------------

- A fresh clone of 5ff224e, with build/ linked to an empty folder, ran
  ``make THREADS=8 final`` from 23:31 on 26 December. A session stop ended it during
  the touch-up stage. The same command started again at 05:54 and, from the content
  stamps, redid only the touch-up, the last hold repair and the final stage.
- Before ``make signoff`` the clone was brought to d527b35. The commits between change
  none of revision A's stage inputs: they change revision B's ECO script, the views
  scripts, a proof, the Makefile's sign-off recipe (the own checks with ``-k``), the
  clock arrival scripts and documents.
- ``make -j2 signoff THREADS=5`` ran from 07:16 to 10:44 on 27 December and exited
  with status 2, for the clock check and the views' bad case below. Revision A's
  sign-off took about 120 minutes and revision B's ECO and sign-off about 205, most of
  both in the kit's extra DRC rules (DRC 7,236 s for revision A and 8,249 s for B).

Revision A reproduces r26
-------------------------

Every stage report through the global-route repair equals r26's byte for byte, and
the detailed route left the same markers after each iteration and antenna round.
The extractions that the ECO, the touch-up and the last hold repair start from equal
r26's but for the SPEF date line. The final database, DEF and netlist equal r26's
byte for byte, and the GDS equals r26's in every record but the library and structure
dates. r26's ECO ran on 6 threads and this one on 8.

Revision B's ECO (on 5 threads; r27's ran on 6) wrote the same report as r27's: the
same 13 spare instances, the sign from the buffer copy ``net2467`` and the clear
through a spare ``or4_1``. Its final DEF and netlist equal r27's byte for byte, and its
GDS equals r27's but for the dates.

Results
-------

===============================================  =============================================
item                                             result
===============================================  =============================================
revision A, ``signoff run signoff/emip.toml``    SIGNOFF PASS, 30 passed; not applicable:
                                                 frozen, rebuilt, levels, faults
setup, func slow                                 +0.026 ns (r26: +0.026)
hold, fast, func and shift                       +0.0077 ns (typical +0.067, slow +0.117)
four-state reset simulation                      pass after 628 cycles
floorplan, scan flush, spares, hook slack        pass; spares 3.55% of cell area; hook slack
                                                 1.583 ns
clock budgets                                    fail at every corner and mode: skew 1.964,
                                                 1.416 and 1.102 ns at slow, typical and fast
                                                 (the ``clock_budgets`` pending row)
bad cases                                        floorplan fails as it must; the views' case
                                                 ended with status 2, see below
revision B, ``signoff run ... emip_revb.toml``   SIGNOFF PASS, 31 passed; not applicable:
                                                 rebuilt, levels, faults
setup, func slow, revision B                     +0.029 ns (r27: +0.029)
hold, fast, revision B                           +0.0089 ns in both modes
frozen base layers, pins, placement, outline     pass, 11 of 11 items
XOR below Metal1                                 empty on all 10 layers (509 s)
spare use                                        13 of 3,982 spare instances, limit 30
spare coverage after revision B                  3.53% of cell area unused; every row point
                                                 within 155.2 um of an untouched full cluster
revision B's bad cases                           XOR, spare use and spare coverage fail as
                                                 they must
===============================================  =============================================

The views' bad case
-------------------

With ``-k``, ``check-cases`` ran for the first time after ``check-clock`` had failed.
Its first prerequisite, ``check-views-case``, reads revision A's views, which
``make signoff`` did not build, so the check could not run and ended with status 2
(a fail, as it must be when a check cannot run). Make then skipped the rest of
``check-cases``. Since 867dfce, ``make signoff`` builds each revision's views and runs
``check-views`` and ``compare-views`` on them. In r28 the same steps ran by hand in the
clone after ``make signoff``: ``make views``, ``make -k check-views compare-views
check-views-case`` and ``make check-cases`` (4 threads), with the results below.

=============================================  ===================================================
step (in the clone, 4 threads)                 result
=============================================  ===================================================
``make views``, revision A and B               built: GDS, LEF, Liberty and SPEF of each corner
                                               (one session a corner), netlist, SDC of both modes
``check-views``, both revisions                pass at slow, typical and fast in func and at slow
                                               in shift; the GDS read back by KLayout
``compare-views``, both revisions              pass; without derates the constraints agree within
                                               0.000 ns and clock-to-output within -0.011, -0.007
                                               and -0.004 ns at slow, typical and fast
``check-views-case``                           every bad case fails as it must
``make check-cases``                           every bad case fails as it must: floorplan, views,
                                               scan flush, spares, the three clock budgets and
                                               hook slack
=============================================  ===================================================

Excerpt of the make log::

    SIGNOFF PASS emip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FOURSTATE PASS after 628 cycles
    SCAN FLUSH PASS
    PASS hook slack 1.583 ns, at least 1.3 ns
      skew 1.964 ns against 0.500 ns, from u_engine.u_error.coil[0].sum_re_q[23]$_DFF_P_/CLK
    FAIL check_clock func slow: clk_core skew, slew
    SIGNOFF PASS emip_revb: 31 passed; not applicable: rebuilt, levels, faults
    13 of 3982 spare instances changed connections, limit 30
    10 layers, 0 differ, 509 s

What r28 leaves open is the clock budget miss (the ``clock_budgets`` pending row, run
record *r26: where the clock spread comes from*). The run's figures equal r26's and
r27's, which the runs table and runs/signoff.csv already carry.

r29: the sign-off recipe of the release, end to end
----------------------------------------------------

r28 ran the own checks' last steps by hand, because ``make signoff`` at d527b35 had
built no views. The recipe that builds and checks both revisions' views (867dfce) was
then run once end to end, in the same clone brought to 5955f78 and with r28's sign-off
and view folders moved aside. No stage input had changed, so make rebuilt nothing
before the sign-off::

    git pull && make -j2 signoff THREADS=4

It ran from 11:39 to 15:07 and ended with status 2, for the own clock check alone:

=============================================  ===================================================
step                                           result
=============================================  ===================================================
``signoff run signoff/emip.toml -j 4``         SIGNOFF PASS, 30 passed
``signoff run signoff/emip_revb.toml -j 4``    SIGNOFF PASS, 31 passed
four-state reset, scan flush, floorplan,       pass (hook slack 1.583 ns, spare area 3.55%)
spares, hook slack
XOR below Metal1, spare use, spare coverage    10 layers, 0 differ; 13 of 30 spares; 3.53% unused,
                                               155.2 um from an untouched full cluster
views of both revisions                        built, read back and compared at slow, typical and
                                               fast within the check's 0.010 ns on constraints
                                               and 0.050 ns on clock-to-output
every bad case                                 fails as it must (floorplan, views, XOR, spare use,
                                               spare coverage, scan flush, spares, the three
                                               clock budgets, hook slack)
own clock check                                FAIL at every corner in both modes, skew 1.964 ns
                                               at slow, as in r26 and r28
=============================================  ===================================================

Excerpt of the make log::

    SIGNOFF PASS emip_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS emip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    10 layers, 0 differ, 424 s
    13 of 3982 spare instances changed connections, limit 30
    PASS check_views.py build/views/revb
    FAIL check_clock func slow: clk_core skew, slew
    make[1]: *** [Makefile:290: check-clock] Error 1
    PASS hook slack 1.583 ns, at least 1.3 ns

With this run, one ``make signoff`` has run every step of the release recipe on a
build made from a clean checkout, and the only miss it reports is the clock budget.
