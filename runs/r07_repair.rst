r07: Placement and setup repair with the reworked lane
=======================================================

This is the run in ``build/emip``. Its RTL is a4651f8 with the working tree's rework of
the multipliers (the CSA trees now end in registered partial sums), synthesized at
06:10. The floorplan is the second one (r04 to r06). Timing is at the slow corner with
5% OCV, 0.22 ns of setup uncertainty and ideal clocks, at 7.30 ns.

.. image:: r07_placement.png

Macros are grey and cells are shown as density in 20 um bins. Group W is under the
north edge with H0 and H1 on the notch's horizontal edge. H2 and H3 are under the hub on
the vertical edge, and group S is on the south edge with its corridor to the east.

Figures
-------

===============================  ===================  ===================
figure                           after placement      after repair
===============================  ===================  ===================
WNS                              -0.751 ns            -0.026 ns
TNS                              -146.2 ns            -0.026 ns
failing endpoints                385                  1
hold WNS, ideal clocks           -0.829 ns            -0.829 ns
cell area                        1,086,263 um2        1,086,682 um2
cells                            82,576               82,587
buffers                          8,432                8,443
tie cells                        10,083               10,083
slew, capacitance, fanout        not reported         no violations
===============================  ===================  ===================

The netlist has 64,061 cells without buffers and 7,942 flops, and the die is 2,813 x
1,875 um at 53.0% over the L. Placement and repair took 13 minutes on four threads.
Repair worked on the worst tenth of the endpoints (38 of 385) and left one::

    [INFO RSZ-0099] Repairing 38 out of 385 (10.00%) violating endpoints...
        final |       1 |      49 |       12 |      0 |    11 |    +0.0% |   -0.026 |     -101.3 |       -0.0 |      1 | u_engine.u_la...
    [WARNING RSZ-0062] Unable to repair all setup violations.

Paths near the limit
--------------------

513 endpoints are within 0.5 ns of failing. Setup reads about 0.6 ns worse at global
route than after the tree on this kit, so these are the paths that the RTL should
shorten first (grouped by start and end register):

========  =====  ===================================================  ======================================
slack ns  paths  from                                                 to
========  =====  ===================================================  ======================================
-0.026    10     ``u_lane0.u_multiplier_a.re_partial_q``              ``u_lane0.q_re_q``
0.004     127    ``u_engine.err_finish``                              ``engine_cln_data``
0.015     32     ``u_lane0.u_multiplier_a.im_partial_q``              ``u_lane0.q_im_q``
0.019     12     ``u_engine.q_word``                                  ``u_multiplier_a.copy[*].re_first_q``
0.029     248    ``u_engine.err_finish``                              ``u_error.result[*].xi_q``
0.097     29     ``u_lane0.u_multiplier_a.re_partial_q``              ``u_engine.q_word``
0.143     3      ``u_engine.u_gain.normal_q``                         ``u_multiplier_a.copy[*].re_first_q``
0.202     1      ``u_lane0.u_multiplier_a.re_partial_q``              ``u_engine.u_gain.rb_dot_sign``
0.224     6      ``u_engine.u_gain.phase_q``                          ``u_multiplier_a.copy[*].re_first_q``
========  =====  ===================================================  ======================================

Revision B nets
---------------

The kept nets of each lane's write-back need 1.3 ns of setup slack at the slow corner
with OCV. At this stage they have less:

==================================  ====  ===================
net                                 bits  worst setup slack
==================================  ====  ===================
``u_engine.u_lane0.rb_jam_re``      9     0.625 ns
``u_engine.u_lane0.rb_jam_im``      9     0.787 ns
``u_engine.u_gain.rb_dot_sign``     1     1.408 ns
``u_engine.u_gain.rb_dot_strobe``   1     3.404 ns
==================================  ====  ===================

``u_regmap.rb_status_select`` and ``u_regmap.rb_status_clear`` are kept in the netlist
but no timed path runs through them.

Global route
------------

A global route of this placement (the layer adjustments of the settings, outside the
flow's stages) left overflow after both 3 and 15 congestion iterations::

    Metal2          247986        130913           52.79%             1 /  2 / 1454
    Metal3          434260        298418           68.72%             3 /  1 / 413
    Metal4          612234        165105           26.97%             1 /  3 / 3103
    Metal5          731920        323539           44.20%             3 /  1 / 370
    Total          2026400        917975           45.30%             8 /  7 / 5340

==============================  =============  ==============
congestion iterations           3              15
==============================  =============  ==============
total overflow                  13,510         5,340
of it over macros               12,745         4,769
WNS with global-route RC        not read       -2.95 ns
TNS with global-route RC        not read       -1178 ns
==============================  =============  ==============

The wires left over the macros belong to the history pair H2 and H3
(``hist_rd_h3``, ``hist_wr_data``, ``u_history.u_hist3.dout``) and to the weight pair
(``u_engine.u_weights.u_wgt1.dout``). Each pair sends about 270 wires out of one mouth
of its channel, since the other mouth faces the notch or the core edge. The 60 um
history channel has about 190 horizontal tracks on Metal3 and Metal5 after the
adjustments (60 / 0.42 x (0.5 + 0.85)), and the 50 um vector channel about 160, so the
router takes the rest over the macros. The history and vector channels were widened
to 100 um for the next run (r08). The matrix channels carry one read and one write bus
for each group and stay at 80 um.

The slack at global route is far below the placement estimate, partly from those
detours. It has to be judged again after the tree and routing.

Not checked
-----------

Hold waits for the clock tree. The -0.83 ns with ideal clocks is the SRAM input hold
(up to 1.38 ns on the address at the slow corner), which the tree stage must absorb.
Detailed routing and DRC are open, and the figures above the global route rest on
placement parasitics.
