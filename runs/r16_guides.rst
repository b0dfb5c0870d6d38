r16a and r16b: repair on the detailed router's guides, clock-pin buffers before routing, a sparser tree
=====================================================================================================

Run r15h's sign-off (runs/r15g_eco.rst) left three classes open, and its reports
pointed at two causes in the flow:

- The repair on global routing sizes the design for one route (0.25 on Metal3 and 0.05
  on Metal5, no overflow), and the stage then draws a fresh global route at 0.3 and 0.1
  for the detailed router. In r15e that fresh route took setup from -0.52 to -4.26 ns,
  and r15h's worst path at sign-off (-3.80 ns) runs through a ``nand2_1`` whose net the
  fresh route detoured round a bank pair to 582 fF.
- The registers that the tree builder hangs on its long level nets read up to 569 ps
  of clock-pin slew at typical. The ECO's buffers beside them (r15g) fixed that, but
  only the ECO's reroute could draw them, round the bank pairs.

Both runs start from r15h's databases, whose stamps match main's flow, on branches
run-r16a and run-r16b (builds under /var/cache/emip-r16a and /var/cache/emip-r16b).

Changes
-------

r16a (79820fc and 9a6a3c3 on run-r16a) changes only the repair stage
(flow/grt_repair.tcl) and starts from r15h's global route:

- The buffers beside slow clock pins moved from the ECO to the start of the stage
  (flow/clock_sinks.tcl, shared by both), at 0.14 ns at slow on the global route's
  parasitics. ``insert_buffer`` stopped the first try with a floating-point exception
  in ``dpl::Opendp::pointOffMacro``; a ``detailed_placement`` ahead of it, which moves
  nothing, sets up the placer's grid.
- The fresh global route for the detailed router routes the most critical tenth of the
  nets first (``-critical_nets_percentage 10``).
- The repair runs again on that fresh route: electrical, setup at every endpoint
  (``-repair_tns 100``), hold at twice the margin (0.10 ns) and setup again, each
  followed by an incremental global route, so that the guides that the detailed router
  follows are the ones that the last repair saw.

r16b (the same, plus the tree change of 7b850cd on run-r16b) starts from r15h's scan database and
builds the tree with a buffer every 200 um instead of every 100 um. r15h's latest
register sat behind about 20 ``buf_16`` and 0.9 ns of the builder's delay buffers at
the root, each repeater driving a 20 to 60 fF segment in 0.10 to 0.13 ns.

r16c (9e0bbd1 on run-r16c) is r16b with a lighter repair on the guides, electrical
and one setup pass over the worst tenth of the endpoints, since the passes over every
endpoint in r16a and r16b had not ended after 80 minutes (see below). It starts from
r16b's global route.

Figures
-------

Slack in ns at the stage's own summaries (both corners loaded, fitted wire parasitics
on the global route):

.. list-table::
   :header-rows: 1

   * - point in the flow
     - r15c and r15e
     - r16a
     - r16b
   * - tree stage, flop latency of the matrix, vector and weight gates, and ungated
     - 3.375, 3.740, 3.425, 3.584
     - (r15h's tree)
     - 2.780, 3.206, 2.869, 3.058
   * - tree stage, latest clock pin
     - 3.800
     - (r15h's tree)
     - 3.317
   * - global route, setup / hold / TNS
     - -5.842 / -0.613 / -3,707
     - -5.842 / -0.613 / -3,707
     - -5.605 / -0.312 / -3,928
   * - after the repair on global routing
     - -0.519 / -0.208 / -56
     - -0.510 / -0.208 / -61
     - -0.503 / -0.255 / -63
   * - fresh global route for the detailed router
     - -4.26 (r15e)
     - -4.784 / -0.403 / -399
     - -2.692 / -0.602 / -350
   * - after electrical repair on those guides
     -
     - -1.938 / -0.403 / -369
     - -1.046 / -0.602 / -282
   * - after setup repair at every endpoint on those guides
     -
     - -0.852 / -0.403 / -65
     - -0.655 / -0.604 / -51

r16c, on r16b's tree with the lighter repair on the guides, read -0.655 ns during its
one setup pass, but -1.433 ns, hold -0.604 ns and TNS -162 ns after the legalization
and incremental global route that close the stage, 0.78 ns worse on the worst path
than the pass had seen. Its detailed route started at 04:34 on eight threads. r16a and
r16b end their stage with the same legalization and reroute, after their hold passes.

The clock-pin buffers went in as planned: 96 buffers for 124 register and macro clock
pins in r16a, and 93 for 120 in r16b. The fresh route ended with 81 overflows in r16a
(r15e: 80), which the detailed router cleared in r15e.

The routing of critical nets first did not help on r15h's tree: r16a's fresh route
read -4.78 ns where r15e's, without it, read -4.26 ns. The repair on the guides
recovers most of it. The electrical repair there takes minutes, but the setup pass
over every endpoint took about two hours in each run, most of it with the worst
endpoint unchanged (r16a's ``u_engine.u_error.xi_result_q[20]`` at -0.852 ns, r16b's
``engine_cln_data[42]`` at -0.655 ns) while the total fell from -369 to -65 ns and
from -282 to -51 ns.

The sparser tree (r16b) took 0.48 ns off the latest clock pin at the tree stage and
read 0.24 ns better setup on the first global route and 2.1 ns better on the fresh
one, but its hold on the guides is 0.2 ns worse (-0.60 against -0.40 ns). Clock-pin
slew and the tree's budgets on it are not known before a route.

Hold misses of r15h, traced
---------------------------

The two worst hold paths of r15h's sign-off were traced at the fast corner with
sign-off's SPEF and 5% derates in OpenSTA, which reproduces sign-off's -0.427 ns.
Both are scan links, and both miss because the capture clock arrives late on a clock
net that the router drew round a bank pair:

- ``u_engine.q_window[12]`` to ``u_engine.u_lane0.q_im_q[28]/SCD`` (-0.427 ns). Both
  flops sit on u_lane0's pipe_clk tree, which spans the die. The launch clock arrives
  at 1.318 ns, the capture clock at 2.296 ns: ``clkbuf_5_25_0`` drives 0.468 pF, and
  the split copy behind it takes 0.596 ns; earlier on the same branch
  ``clkbuf_3_6_0`` drives 0.251 pF and the next buffer takes 0.225 ns. The link has
  three hold buffers already.
- ``tap_slot[0].antenna[1].u_q[30]`` to ``tap_slot[2].antenna[1].u_q[29]/SCD``
  (-0.327 ns). The two flops sit behind different clock gates, whose clock pins
  arrive 0.62 ns apart (1.171 against 1.789 ns). The later gate hangs behind
  ``delaybuf_27``, which drives 0.314 pF, and the buffer after it takes 0.313 ns.
  The repair stage's hold pass stops on the same endpoint in r15c and r16a (-0.207
  ns after about 1,300 iterations, RSZ-0064), and in r16b, whose tree differs, on
  another scan link of the lane multiplier (-0.253 ns).

So the hold misses, like the clock-pin slew, come from the tree's nets that cross
bank pairs, and from gate domains that the builder lands up to 0.6 ns apart (review
rows DR-14 and DR-18). Hold buffers on each link cannot keep up with 0.6 to 1.0 ns of
skew; the fix belongs in the tree stage.
