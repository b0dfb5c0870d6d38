r08: Wider history and vector channels
======================================

This run repeats r07 with the history and vector channels widened from 60 and 50 um
to 100 um. Its RTL is the working tree of 06:55 on f740087 (63,450 cells without
buffers, 7,959 flops), so the netlist differs a little from r07's and the two runs
compare only roughly. Timing is at the slow corner with 5% OCV, 0.22 ns of setup
uncertainty and ideal clocks, at 7.30 ns.

.. image:: r08_placement.png

===============================  ==============  ==============
figure                           r07             r08
===============================  ==============  ==============
WNS after placement              -0.751 ns       -0.360 ns
TNS after placement              -146.2 ns       -44.6 ns
WNS after repair                 -0.026 ns       +0.035 ns
TNS after repair                 -0.026 ns       0.000 ns
cells after repair               82,587          81,785
cell area after repair           1,086,682 um2   1,079,969 um2
global-route overflow, 15 iter.  5,340           8,181
of it over macros                4,769           6,600
WNS with global-route RC         -2.95 ns        -4.84 ns
===============================  ==============  ==============

Setup is met at placement, and 400 endpoints lie within 0.5 ns. The worst paths after
repair (``build/emip/3_repair.paths.rpt``, group clk_core)::

    u_engine.u_gain.u_dot_tree.level.adder[0].c[50]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    6.86    6.83    0.03 (MET)
    engine_cln_data[7]$_DFF_PN0_/D (sg13g2_dfrbpq_1)                                 6.84    6.81    0.04 (MET)
    u_engine.u_lane0.q_im_q[18]$_DFF_P_/D (sg13g2_dfrbpq_1)                          6.68    6.64    0.04 (MET)
    u_engine.u_lane0.u_multiplier_a.re_partial_q[29]$_DFF_P_/D (sg13g2_dfrbpq_1)     6.86    6.79    0.07 (MET)
    u_engine.u_error.result[1].xi_q[36]$_DFF_P_/D (sg13g2_dfrbpq_1)                  6.74    6.66    0.09 (MET)

Grouped by start and end register:

========  =====  ===================================================  ==========================================
slack ns  paths  from                                                 to
========  =====  ===================================================  ==========================================
0.035     3      ``u_lane0.u_multiplier_a.re_partial_q``              ``u_gain.u_dot_tree.level.adder[*].c``
0.036     120    ``u_engine.err_finish``                              ``engine_cln_data``
0.036     6      ``u_lane0.u_multiplier_a.im_partial_q``              ``u_lane0.q_im_q``
0.070     8      ``u_lane0.u_multiplier_a.re_second_a_q``             ``u_lane0.u_multiplier_a.re_partial_q``
0.086     236    ``u_engine.err_finish``                              ``u_error.result[*].xi_q``
0.195     1      ``u_lane0.u_multiplier_b.u_im_first.last_negative``  ``u_engine.b_im_carry``
========  =====  ===================================================  ==========================================

The kept nets of revision B still have less than the 1.3 ns that the write-back nets
need: ``rb_jam_re`` 0.851 ns, ``rb_jam_im`` 0.889 ns, ``rb_dot_sign`` 0.890 ns and
``rb_dot_strobe`` 2.709 ns.

Global route
------------

The wider channels did not remove the wires over H2 and H3. Those wires are
``hist_rd_h2`` and ``hist_rd_h3`` (1,950 of the over-macro entries), from the capture
flops in the channel to the regressor in the hub, and the router still takes them
straight up over H3 instead of through the channel's east mouth. The cells east of
the mouth (around x = 1,800 to 2,000 um, y = 1,000 to 1,200 um) now carry the largest
overflow where there is capacity, so the hub is where the detour fails. The channel
width is therefore not the cause that r07 supposed. The next step is a global route
with the full number of congestion iterations in the routing stage, and a register
stage on the history read words placed east of the pair, so that those words leave the
channel on short nets.

Not checked
-----------

Hold, clock tree, detailed routing and DRC are open. The global-route figures come from
a separate session with the settings' layer adjustments, not from a flow stage.
