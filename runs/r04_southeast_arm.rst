r04 to r06: Buses across group S and the second floorplan
===========================================================

In the first floorplan the southeast arm held group S under the hub and the reference
history banks H2 and H3 on the south edge. Global routing of the r03 placement (three
congestion iterations, adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) ended
with heavy overflow on Metal4::

    Metal2          237025        119368           50.36%             1 /  5 / 4215
    Metal3          413899        259261           62.64%             5 /  1 / 1073
    Metal4          585676        178830           30.53%             1 /  7 / 22675
    Metal5          697840        318638           45.66%             6 /  1 / 559
    Total          1934440        876097           45.29%            13 / 14 / 28522

Of the 28,522, 17,608 were vertical wires over macros, where the obstructions leave no
capacity on Metal2 and Metal4. They lay over group S and belonged to
``hist_wr_data``, ``hist_rd_h2``, ``hist_rd_h3`` and ``u_engine.matrix_s_word``. The
history pair sat behind group S, and group S spans 1,193 um of an arm of about
1,380 um, so every word between H2, H3 and the hub had to cross it.

Fix
---

H2 and H3 now sit under the hub against the notch's vertical edge, with the sample pins
of channels 4 to 7 beside them, and group S sits on the south edge, also against the
notch edge. The 166 um east of group S are free, so its read and write buses run north
to the hub without crossing a macro row. The vector and weight banks are centred on the
hub's height, which leaves a band under them where those buses arrive.

Both runs below use the committed RTL (a4651f8) and the same netlist.

==========================  ================  =================
figure                      first floorplan   second floorplan
                            (r05)             (r06)
==========================  ================  =================
WNS after placement         -5.60 ns          -2.36 ns
TNS after placement         -1107 ns          -661 ns
WNS when repair stalled     -3.15 ns          -1.93 ns
failing endpoints           946               679
global-route overflow       not run           15,106
==========================  ================  =================

The overflow of r06 is still mostly vertical wires over macros (13,558), now over H2
and H3, with the same nets. With only three congestion iterations the router takes
the straight way over a macro even where a corridor is free beside it, so these
figures show where demand lies and not what a full global route leaves. The full
global route belongs to the routing stage and was not finished here.

The worst paths of r06 at placement, grouped by start and end register:

========  =====  ===============================================  ===============================
slack ns  paths  from                                             to
========  =====  ===============================================  ===============================
-2.36     104    ``u_engine.u_sequencer.count_q``                 ``u_error.coil[*].sum_re_q``
-2.12     104    ``u_engine.err_b_coil``                          ``u_error.coil[*].sum_im_q``
-2.12     46     ``u_engine.a_negate``                            ``u_engine.a_im_sum``
-1.93     2      ``u_engine.u_sequencer.count_q``                 ``u_sequencer.element_q``
-1.32     6      ``u_lane0.u_multiplier_a.u_im_second.b``         ``u_engine.a_im_sum``
========  =====  ===============================================  ===============================
