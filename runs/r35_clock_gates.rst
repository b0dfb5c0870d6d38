r35 to r37: the clock of the matrix read bus
============================================

Run r34 (run record *r33: the regularizing dither*) stopped in its repair on the global
route at -2.674 ns, the worst endpoints in the lane's ``t`` stage. Its global-route
database was timed again on the fitted wire parasitics (OpenROAD, 4 threads, scratch
scripts not kept) before the next start.

What r34's global route showed
------------------------------

The worst path ran from the matrix unit's read register ``u_engine.matrix_s_word[25]``
to ``u_engine.u_lane0.scaled_im_q[20]`` at -3.615 ns before repair. Its launch clock
arrived at 5.092 ns and its capture clock at 2.525 ns::

    clkbuf_leaf_8_clk_core/X                    0.908
    u_engine.u_matrix.u_clock_gate.u_cell/GCLK  2.560   0.345 pF, slew 2.163 ns
    clkbuf_gate_0/X                             3.267   0.812 pF
    ...  (nine more levels of the matrix tree)
    u_engine.matrix_s_word[25]/CLK              5.092

The global route stage splits a clock buffer whose loads see a slow slew, and places the
copy at the centre of the far half of its loads. Its copy takes the input net of the
buffer that it splits. For ``clkbuf_gate_0``, the buffer that the tree stage puts on the
matrix gate's output, that input net is the output of the ``sg13g2_slgcp_1`` itself, and
the copy went 1.5 mm away (750 um east, 720 um south). The gate then drove 0.345 pF in
1.65 ns. Every register on the matrix gate's tree, the read registers among them, was
clocked about 2.5 ns after the lane.

Fix (be7805a): a buffer that a clock gate drives keeps its copy beside it, so that the
gate sees two buffer inputs and the copy drives the route to its loads.

r35: the fix on r34's tree-stage database
-----------------------------------------

r34's stages up to the tree stage were taken by their content stamps (same RTL, same
scripts), and the global route stage and its repair were run again (12 threads, from
22:01). Against r34 at the same points:

=================================================  ================  ================
point (repair on the global route)                 r34               r35
=================================================  ================  ================
global route overflows                             115               126
after the electrical repair, setup / TNS           -3.616 / -1110.7  -2.885 / -1008.1
after the first setup pass, setup / TNS            -2.674 / -808.9   -1.638 / -511.7
after the hold pass, hold                          -0.554            -0.549
end of the repair on the global route, setup/TNS   (stopped)         -1.618 / -143.6
=================================================  ================  ================

The read registers were now clocked at 3.16 to 3.45 ns against 2.78 to 2.83 ns at the
lane's ``t`` registers, a skew of 0.4 to 0.7 ns that remains because the matrix tree
also spans the eight banks' launch and capture flops.

The stage then drew the guides for the detailed router: 550 overflows (Metal2 128,
Metal3 70, Metal4 263, Metal5 89), -3.480 ns before repair and -2.169 ns (TNS -633.3 ns)
after the electrical repair. Run r30 did not converge in detailed routing on guides with
515 overflows, and the timing was short of what the routed ECO has closed before
(r16c: -0.62 ns), so r35 was stopped in the setup repair on the guides at 00:27. It left
no routed database.

The worst endpoint at the end of the repair on the global route was still the lane's
``fits_im_q``. On r35's global route the worst path into it starts at
``u_engine.u_lane0.q_im_q[27]``, clocked at 3.704 ns against 2.532 ns at
``fits_im_q``, through the sweep's shift by the matrix scale and a chain of 21
``sg13g2_buf_1`` (``rebuffer38054`` to ``rebuffer38106``, 2.6 ns at slow) that the
tree stage's setup repair inserted, to -2.069 ns. The late clock of ``q_im_q[27]`` comes
from ``clkbuf_5_26_0_u_engine.u_lane0.pipe_clk_split0`` (0.805 ns), a slow-load split
placed among its far loads. Both are open (below).

r36: a probe of the lane's ``t`` stage (not carried)
----------------------------------------------------

Branch ``probe-r36`` (5eb3abc) takes the shift by the matrix scale out of the ``t``
stage: the matrix unit's read register holds each part of the word as ``p 2^e`` in 39
bits, the lane adds at the true scale of ``P`` and shifts the sum down once
(``t = t' >> e``, ``t >> m = t' >> (e + m)``), and the saturation test compares ``t'``
with its bounds shifted up by ``e``. The bench passed 16 of 16 (fn11, and fn11b without
the bound registers). Synthesis gave 1,002,879 um2 of cells without buffers against
971,791 um2, a die of 2,857.92 x 1,905.12 um (5,444,602 um2) over the outline's goal of
5,402,000 um2, and the power grid stage stopped on PSM-0069 as in r30b. It also leaves
the path from the read register, which never had the scale's shift, as long as before.
Not carried.

r37: the read registers on a gate of their own
----------------------------------------------

05e4dcb gives the matrix unit's two read registers a clock gate of their own with the
same enable, so that their tree spans only the two read buses. The bench passes 16 of 16
with unchanged cycle figures (fn12), and the sign-off mutants and coverage pass (fn12m).
r37 runs the flow on it from synthesis (12 threads, from 00:29):

=================================================  ================  ================
figure                                             r34 / r35         r37
=================================================  ================  ================
cells without buffers, floorplan                   971,791 um2       968,768 um2
placement repair, setup / TNS                      -0.066 / -0.07    -0.094 / -0.29
tree stage, setup / TNS                            -0.693 / -7.3     -0.827 / -12.9
global route overflows                             115 / 126         12
read registers' clock, global route                3.16 to 3.45 ns   3.41 to 3.71 ns
lane ``t`` registers' clock, global route          2.78 to 2.83 ns   2.94 to 2.98 ns
repair on it, after the electrical repair          -3.616 / -2.885   -4.592
=================================================  ================  ================

The gate of their own did not make the read registers earlier against the lane. The
tree stage balances the latency of every gated tree of clk_core (69 delay buffers on
the trunk in r37, 61 in r34), and the skew between the read registers and the lane
came out at 0.5 to 0.7 ns again. The first setup pass of the repair on the global
route ended at -2.240 ns (TNS -751.7 ns) with its worst endpoint in multiplier A's
product register (``u_multiplier_a.im_partial_q``), where r35's had been in the ``t``
stage, and the hold pass at -0.101 ns. The rest of the stage was still running when
this was written (runs/runs.csv, r37).

What is open
------------

- The chain of 21 ``sg13g2_buf_1`` that the tree stage's setup repair put on the
  path from the sweep's shift to the range check, and the slow-load split's delay of up
  to 0.8 ns at the far half of a branch, were not changed in r37. r37's tree stage put
  a chain of 22 on the same path (-0.827 ns at ``fits_re_q``). Its global-route
  database holds 132 chains of four or more ``sg13g2_buf_1`` with one load each (719
  buffers), most of them hold buffers. A scratch trial of removing them before the
  repair called ``remove_buffers`` in a way that removed all 16,895 buffers of the
  design instead, so no cleanup is in the flow.
- The guides for the detailed router had 550 overflows in r35. r37's global route has
  12, but its guides had not been drawn when this was written.
