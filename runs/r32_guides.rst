r32: guides for the detailed router
===================================

Run r30's detailed route of the mended RTL ended its 30 iterations with 158
markers, every one at the pin edge of the history bank ``u_history.u_hist0``, on
guides whose global route had 515 overflows over the bank pair (run record *r30:
the mended RTL*). Those guides came from the fresh global route that the repair
stage draws with 0.3 on Metal3 and 0.1 on Metal5. The same database routed with the
global route stage's own adjustments (0.4, 0.25, 0.1 and 0.05 on Metal2 to Metal5)
had 39 overflows and none over the pair (probe r30-guides).

Run r32 took r30's antenna-stage database (RTL of 6674e8e) and let the route stage
draw the guides again with those adjustments, critical nets first, before the
detailed route (acda91e, 8 threads, the stages before it taken from r30 by their
content stamps)::

    Total          2612706       1048188           40.12%             4 /  2 / 42
    [INFO GRT-0018] Total wirelength: 9293983 um
    worst slack max -1.379
    tns max -298.670

The 42 overflows lie at x 842 um, y 994 um and at the die's left edge, away from the
banks. The detailed router then converged:

===========  ===========================  ===========================
iteration    r30 (repair stage's guides)  r32 (stage's adjustments)
===========  ===========================  ===========================
0            49,209                       41,617
1            17,637                       13,758
2            15,819                       11,846
3            1,117                        251
4            472                          0
last         158 after 30                 0 after 5
time         about 4 h                    57 min
===========  ===========================  ===========================

The drawn wires then broke the antenna rule on 268 nets. The stage's antenna round
placed diodes (three iterations to 0 violations), but its detailed route stopped at
once::

    [INFO DRT-0166] Complete pin access.
    [ERROR DRT-0352] Input route guides are congested.
    Error: route.tcl, 61 DRT-0352

The global route drawn in the same session had ended with overflows, and the router
refuses guides that the session's global router marked congested. In r30 the antenna
round's detailed route ran, on guides read from the database. So r32 has no routed
database, and its figures stop at the first detailed route. On RTL 3c7a8d7 the detailed route on
guides of these adjustments had stalled at 8,059 markers after five iterations (run
r15c), which is why the flow had used 0.3 and 0.1; on the mended RTL they route
clean, so the flow now draws the guides with the stage's adjustments in the repair
stage (flow/grt_repair.tcl, b1737c7), and the repair runs on the guides that the
detailed router follows. The route stage follows the database's guides again.

Timing on the fresh guides was worse than on the repair stage's own: -1.379 ns,
TNS -298.7 ns, against -1.069 ns and -291.7 ns, because the repair had sized the
drivers for the old routes. The worst paths run through a ``buf_1`` at 0.473 pF
(2.06 ns) and a ``nand3_1`` at 0.142 pF (1.92 ns slew) on nets that the new route
draws longer. With the guides drawn in the repair stage, that repair sees them.

No ECO, extraction or sign-off ran on r32. The RTL changed after it (the
regularizing dither, run r33), whose flow draws the guides in the repair stage.
