r27: revision B's own paths, and the release bars
=================================================

Revision B's whole run on r26's database (run r26-revb) missed slack only on the
paths that its ECO had made::

    fail setup/func/slow_1p08V_125C: -0.033067 ns (at least 0), u_engine.u_gain.rb_dot_sign$_DFFE_PP_/Q to
         u_engine.u_gain.alpha_q[6]$_SDFFCE_PP1P_/D; 9 of 18018 endpoints miss, by 0.2089 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.022958 ns (at least 0), acc_wdata[5]$_DFFE_PP_/Q to spare_status_sdfrbpq_1_0/D;
         1 of 18016 endpoints miss, by 0.02296 ns in all

The setup path starts at the sign flop of the gain unit. In revision A its output
drives a ``buf_4`` copy and one scan input beside it. The ECO had hung the spare
``a21o_1`` of STATUS bit 5 on that net as well, about 110 um away, so the flop drove
32.4 fF and took 0.456 ns from clock to output. The hold path is the clear of the
sticky bit. It starts at a register write-data flop, which shift mode clocks through
the register clock's mux at 1.21 ns at fast, and reaches the reserved flop, whose leaf
arrives at 1.69 ns, through three gates, the spare ``inv_1`` and the next-state
``a21o_1``.

Fixes in the ECO
----------------

Both fixes are in flow/eco_revb.tcl, so only revision B's stages ran again, on r26's
final database as before (``make revb THREADS=6``, branch run-r27).

- The set gate takes the sign from one of the flop's buffer copies instead of its
  own net. Before any change the ECO estimates parasitics from placement and ranks
  the copies by the setup slack of their drivers, the nearest to the strobe's driver
  first among equals.
- The clear passes a spare ``or4_1`` of the reserved flop's cluster, with its other
  inputs tied low, ahead of the spare inverter. That delays only the hold path and
  leaves the set path and the register read as they were.

The ECO's report lists the copies it weighed (r27)::

    sign copy u_engine.u_gain.rb_dot_sign  driver u_engine.u_gain.rb_dot_sign$_DFFE_PP_ 2 loads, setup slack 0.747 ns,  74.8 um from the strobe's driver
    sign copy _084120_                     driver _163490_                               3 loads, setup slack 0.747 ns,  78.5 um
    sign copy net2467                      driver fanout2467                             5 loads, setup slack 1.925 ns,  48.2 um
    sign copy net2465                      driver fanout2465                             4 loads, setup slack 0.747 ns,  73.7 um
    sign copy net2466 passed over, 8 loads
    sign copy net2461 passed over, 8 loads
    sign copy net2462 passed over, 8 loads
    sign copy net2464 passed over, 8 loads
    sign copy net2463                      driver fanout2463                             4 loads, setup slack 1.432 ns, 109.9 um
    status bit 5 set takes the sign from net2467

The ``buf_4`` beside the flop (``_163490_``), which r26-revb's record had named as the
next source, lies on the worst path too, so it was not taken.

r27a: the fanout limit
----------------------

The first try (run r27a, commit c34c789) had no fanout rule and took ``net2466``,
whose ``buf_1`` already drove 8 loads. Its whole run was stopped by hand after 19
checks, once these had reported::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout2466/X 9 (at most 8)

Setup was +0.028 ns and hold +0.0089 ns at fast in both modes, so both fixes worked,
but the ninth load broke the kit's fanout limit at every corner and mode. From r27 on
the ECO passes over a copy that already drives 8 loads, and took ``net2467``.

r27
---

The ECO used 13 spare instances of 30 (one more than r26-revb, the clear's
``or4_1``), and the antenna stage met the rule after its second round with no
marker. The own checks of revision B (``make checks-revb check-cases-revb
THREADS=2``) pass. The XOR of the base layers::

    layer                      shapes A     shapes B      XOR
    Activ 1/0                   9533980      9533980        0
    GatPoly 5/0                 7508118      7508118        0
    Cont 6/0                   18867031     18867031        0
    pSD 14/0                    1941269      1941269        0
    DigiBnd 16/0                 720152       720152        0
    SRAM 25/0                    619488       619488        0
    NWell 31/0                  1522434      1522434        0
    TEXT 63/0                   6608052      6608052        0
    Recog 99/31                    1860         1860        0
    prBoundary 189/4             229453       229453        0
    10 layers, 0 differ, 556 s

Spare coverage after revision B: 351 of 360 full clusters untouched, 3.53% of the
cell area unused, every row point within 155.2 um of an untouched full cluster.

Sign-off
--------

Revision B's release bars ran on r27's final database (``signoff run
signoff/emip_revb.toml --release -j 4``, 65 minutes beside other runs)::

    SIGNOFF PASS emip_revb: 31 passed; not applicable: rebuilt, levels, faults
    setup/func/slow_1p08V_125C: 0.028798 ns (at least 0), u_engine.q_window[11]$_DFF_P_/Q to
         u_engine.u_lane0.u_multiplier_a.copy[0].im_first_q[31]$_DFF_P_/D
    hold/shift/fast_1p32V_m40C: 0.008919 ns (at least 0), u_engine.u_weights.host_data[27]$_DFFE_PP_/Q to
         u_regport.core_rdata_q[27]$_DFFE_PP_/D

Its whole run with ``--record`` (``-j 5``, 118 minutes) also runs the kit's extra
DRC rules, which the release bars leave out above 10,000 cells, and ended::

    SIGNOFF PASS emip_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision A's release bars ran on r26's final database with the same commit's
configuration (``signoff run signoff/emip.toml --release -j 3``, 68 minutes)::

    SIGNOFF PASS emip: 30 passed; not applicable: frozen, rebuilt, levels, faults

=============================  ==========================  ==========================  ==========================
item                           r26-revb                    r27a                        r27
=============================  ==========================  ==========================  ==========================
sign source                    the flop's own net          net2466 (8 loads before)    net2467 (5 loads before)
spares used                    12                          13                          13
setup, func slow               -0.033 ns, 9 endpoints      +0.028 ns                   +0.029 ns
hold, shift fast               -0.023 ns, 1 endpoint       +0.0089 ns                  +0.0089 ns
fanout                         pass                        9 against 8 at fanout2466   pass
verdict                        SIGNOFF OPEN, 29 passed     stopped after 19 checks     release bars PASS, 31
=============================  ==========================  ==========================  ==========================

The sign flop's own net keeps revision A's load, and the worst setup endpoint of
revision B is an ordinary lane path with 2.6 ps more slack than revision A's worst.
Hold at fast is set by the register port's capture, as in revision A.

Not checked
-----------

The ECO session's timing report times func mode only, so the shift-mode hold at the
reserved flop was seen first by sign-off. The views of revision B were written again
from r27's final database (``make views REVISION=B``, then check-views and
compare-views, which pass at every corner within 0.011 ns on clock-to-output).
Revision A's own checks were not run again, since its database is r26's.
