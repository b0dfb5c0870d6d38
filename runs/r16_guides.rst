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

The clock-pin buffers went in as planned: 96 buffers for 124 register and macro clock
pins in r16a, and 93 for 120 in r16b. The fresh route ended with 81 overflows in r16a
(r15e: 80), which the detailed router cleared in r15e.

The routing of critical nets first did not help on r15h's tree: r16a's fresh route
read -4.78 ns where r15e's, without it, read -4.26 ns. The repair on the guides does
recover most of it.
