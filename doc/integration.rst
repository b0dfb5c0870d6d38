Cowberry-EMIP integration notes
===============================

Cowberry-EMIP is delivered as one flat hard block, ``emip_top``, with an
L-shaped outline of 2,846.4 x 1,897.56 um. This note is for the team that
places it in the receive processor. Unless a figure names another run, it
comes from the views of revision A of run r26, written by the views stage of run
r27. Both revisions pass sign-off under the release bars (revision A on r26's
database, revision B on r27's), but the block as a whole is not signed off (see
the README's status). Revision B's views come from run r27's final database and
give figures within 1 ps of these in every comparison below.

These layouts and views are of RTL 3c7a8d7. The RTL was mended since, in the
register port's reset and in the forgetting rule (interface specification,
section *Resets*; specification, sections *Matrix scale and forgetting hold*
and *Regularizing dither*), and the mended RTL has not been laid out and signed
off yet, so its views, timing and spare figures may differ from those below.
The pins, the outline and the register map stay as described.

Outline and pins
----------------

The bounding box has an aspect of 3:2, and its southwest quarter (x below
1,423.2 um, y below 948.78 um) is notched out for the ADC deserializer and
down-converter. The LEF abstract shows the L by obstructions on every layer
that cover everything but the notch, so the neighbour may use the notch on
every layer.

Signal pins are 0.2 um wide and reach 0.72 um into the block. Their positions
below are the centres, from the LEF abstract.

========================================================  ===================================  =========  ===================
pins                                                      edge                                 layer      position (um)
========================================================  ===================================  =========  ===================
smp_data[127:0], smp_clip[3:0]                            notch, horizontal inner edge         Metal2     x 592.8 to 1,400.2
smp_data[255:128], smp_clip[7:4]                          notch, vertical inner edge           Metal3     y 363.3 to 877.0
smp_valid, seq_noise, seq_echo, rst_core_n, clk_core      notch, vertical edge, at the corner  Metal3     y 894.2 to 938.3
cln_data[127:0], cln_valid                                east                                 Metal3     y 976.1 to 1,870.3
test_mode, scan_en, scan_in[7:0], scan_out[7:0]           north                                Metal2     x 1,448.2 to 1,618.1
clk_reg, rst_reg_n, reg_req, reg_we, reg_addr, reg_wdata  north                                Metal2     x 1,649.3 to 2,228.6
reg_ack, reg_rdata                                        north                                Metal2     x 2,241.1 to 2,635.2
VDD, VSS                                                  25 straps each over the whole L      TopMetal2
========================================================  ===================================  =========  ===================

Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 above the block carry
only its grid.

Timing at the ports
-------------------

The port budgets are the specification's. They count from the mean clock
arrival at the block's registers, and the block was timed with every input
driven by an ``sg13g2_buf_4`` and every output loaded with 10 fF, because no
drivers or loads were given. A neighbour with a weaker driver or a longer
wire must recheck the budget.

==============================  ===========  ==========  ===========================
ports                           mode         clock       budget, from the mean arrival
==============================  ===========  ==========  ===========================
smp_*                           functional   clk_core    input 2.6 ns
seq_*                           functional   clk_core    input 2.9 ns
cln_*                           functional   clk_core    output 3.65 ns
reg_*                           functional   clk_reg     input and output 9 ns
scan_in, scan_out               functional   clk_core    input and output 3.65 ns
every port                      scan shift   clk_core    input and output 20 ns
==============================  ===========  ==========  ===========================

The minimum delays are 0 ns, so a parent's data must not change before the
mean clock arrival at the block's registers. ``clk_reg`` is
asynchronous to ``clk_core``, and the register port crosses by a four-phase
handshake (Cowberry-EMIP interface specification, section *Register port*).

Clock insertion
---------------

The parent must balance its own registers on a port path against the block's
register arrivals below. They were measured by flat timing of the netlist view
with the view's SPEF at each corner, the functional SDC without input drivers,
and propagated clocks (``make compare-views``, views of r26's revision A, whose SPEF
carries sign-off's capacitance scale of each corner). The SRAMs are
clocked about 1 ns ahead of the flops of their bank on purpose, so they are
listed apart. The parent's driver on each clock pin comes on top of these
figures (section *Liberty model against flat timing*).

The figures are the latest arrivals at the clock pins, in ns, with the SDC's
5% late derate.

==================  =====  =====================  =====================  =====================
registers           count  slow, min/mean/max     typical                fast
==================  =====  =====================  =====================  =====================
flops on clk_core   8,564  2.225 / 2.930 / 4.189  1.435 / 1.895 / 2.852  0.997 / 1.322 / 2.099
SRAMs on clk_core   16     1.732 / 2.109 / 3.092  1.106 / 1.378 / 2.041  0.757 / 0.967 / 1.449
flops on clk_reg    77     0.740 / 0.745 / 0.748  0.483 / 0.487 / 0.490  0.328 / 0.332 / 0.335
==================  =====  =====================  =====================  =====================

The Liberty model gives the same insertion without the derate, as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (1.650 and 3.989 ns
for ``clk_core`` at the slow corner, rising). The ECO on the routed database
delays some registers that capture late paths (specification, section *Clock
tree*), but none that a port drives or that drives a port through at most one
buffer.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through two-flop synchronizers in the block, so a parent may release
them at any time. Each must be held low for at least 21.9 ns (three
``clk_core`` periods) with ``clk_reg`` at 50 MHz. With a slower ``clk_reg``,
``rst_core_n`` must also last two ``clk_reg`` periods. A reset of one domain
leaves the other running. Inside the block the wire from each reset pin to its
synchronizer is bounded to 3.65 ns, which the Liberty model can carry only as a
recovery arc.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are high and ``clk_core`` runs
at 25 MHz (40 ns). ``test_mode`` also clocks the ``clk_reg`` domain from
``clk_core`` and bypasses the reset synchronizers, so the tester must hold
``rst_core_n`` and ``rst_reg_n`` high (inactive) during shift. The tester
drives and strobes every port at half the shift period.

Data moves from ``scan_in[n]`` to ``scan_out[n]`` through chain ``n``. There
are eight chains of muxed scan flops, 8,641 flops in all (run r15c):

==============  ======
chain           flops
==============  ======
0 to 2, 4 to 7  1,080
3               1,081
==============  ======

Each chain starts and ends on an ungated ``clk_core`` flop beside its ports.

``test_mode`` and ``scan_en`` must be tied low in operation or driven by the
chip's test controller.

Power
-----

The supply pins are VDD and VSS, each 25 straps on TopMetal2 that cover the
whole L. The specification's limit of static IR drop is 3%. The block's own
drop in run r12 is 0.235% on VDD and 0.210% on VSS. Because the drops of the
block and its parent add, the parent's grid may drop at most 2.765% on VDD
and 2.790% on VSS up to the block's pins.

Revision B
----------

Revision B is a metal-only change of revision A made from its spare cells. It
has the same outline, pins and timing budgets, and its views are written by
the same target. Its function differs in two ways:

- The matrix write-back rounds by a jammed LSB instead of truncating: the
  LSB of each part is ORed with the eight bits that the shift drops. This
  keeps the inverse correlation matrix positive definite much longer
  (Cowberry-EMIP specification, section *Revision B*).
- STATUS bit 5, which reads zero in revision A, becomes a sticky flag that is
  set when the final dot product of a gain step is negative and is cleared by
  writing 1.

Revision B's ECO (run r27) connects 13 of the 3,982 spare instances: six
``or4_1`` for the jammed LSBs, and for STATUS bit 5 two ``a21o_1``, one
``a22oi_1``, two ``inv_1``, one ``or4_1`` that delays the clear for hold in shift
mode, and one spare flop for its state. The set gate takes the sign from a
buffer copy of the sign flop with setup slack to spare (``net2467``), so the
flop's own net on the gain unit's worst path keeps revision A's load. After
the ECO 351 of the 360 full spare clusters are untouched, 3.53% of the cell
area is left in unused spares, and every row point lies within 155.2 um of an
untouched full cluster (75.4 um of any full cluster, as in revision A).

Views
-----

``make views`` writes the views of revision A from ``build/emip`` into
``build/views``, and ``make views REVISION=B`` those of revision B from
``build/revb`` into ``build/views/revb``. Each timing view is written in an
OpenROAD session of its own corner, because with several corners loaded
every view gets the slow corner's clock-to-output. ``make check-views`` reads
every view back with the tool that consumes it, and ``make compare-views``
compares the Liberty model with flat timing of the netlist. The Liberty models
are written from the functional SDC without its input drivers and output load,
because the parent brings its own.

================  ================================  ======================================================
view              files                             read back by ``make check-views``
================  ================================  ======================================================
GDS               emip_top.gds                      KLayout: one top cell, ``emip_top``, whose bounding
                                                    box equals the LEF's
LEF abstract      emip_top.lef                      OpenROAD ``read_lef``: a BLOCK macro of the outline's
                                                    size, every signal pin with a shape and the netlist's
                                                    direction
Liberty           emip_top.{slow,typ,fast}.lib      OpenSTA ``read_liberty``: one cell whose pins are the
                                                    netlist's ports; compared with flat timing below
netlist           emip_top.v                        ``read_verilog`` and ``link_design`` on the corner's
                                                    cell and SRAM Liberty
SPEF              emip_top.{slow,typ,fast}.spef     ``read_spef`` onto the netlist: every driver of a net
                                                    with a load is annotated
SDC               emip_top.{func,shift}.sdc         ``read_sdc`` on the netlist, and written again without
                                                    a lost command
================  ================================  ======================================================

The GDS is a copy of the final GDS. The SDC views are written by
``write_sdc`` from the mode's SDC with its drivers and loads, so the mean
clock arrivals appear as reference pins chosen at the slow corner. The SPEF
views are extracted with the platform's rules at the capacitance scale of
their corner (1.12 at slow, 0.88 at fast), so in r26 each equals sign-off's
SPEF of its corner but for the date line. The views have not been read by a
parent's flow: no parent has placed or routed against the LEF, merged the
GDS or simulated the netlist view, and the Liberty was timed only in a parent
netlist that holds nothing but the model (see below).

Liberty model against flat timing
---------------------------------

The Liberty model was compared arc by arc with flat timing of the netlist view
at each corner, with that corner's SPEF and the functional SDC without input
drivers. Each port was given a zero delay on the clock of its arcs, and the
clock uncertainty was set to zero, because the model leaves it to the parent.
For a setup arc the flat figure is the clock period less the worst slack from
the port, for a hold arc the negated worst hold slack, and for a
clock-to-output arc the latest arrival at the port at the 10 fF load.

Differences are the model's value less the flat one, in ns, over 626 setup
arcs, 626 hold arcs and 340 clock-to-output arcs at each corner (views of r26's
revision A, written again by the views stage of run r27).

========  =======================  =======================  =======================
corner    setup and hold           setup and hold           clock-to-output
          with the SDC's derates   without derates          without derates
========  =======================  =======================  =======================
slow      -0.248 (smp_data[179])   below 0.001              -0.011 (reg_rdata[0])
typical   -0.159 (smp_data[179])   below 0.001              -0.007 (reg_rdata[0])
fast      -0.109 (smp_data[179])   below 0.001              -0.004 (reg_rdata[0])
========  =======================  =======================  =======================

Without derates the constraint arcs equal flat timing, and the clock-to-output
arcs come within 11 ps. Two details of the output tables matter here. First,
``write_timing_model`` starts each output's table from the flat arrival at the
port with the SDC's load in place, and then adds the driver cell's delay from
the port net's own wire capacitance up to each index load. With the load in the
SDC it is counted twice, so the views stage writes the model from a copy of the
SDC without ``set_load``. Second, a parent reads each table at the total
capacitance of its net, which includes the model's output pin capacitance (the
block's own wire from the driver to the pin, 0.6 fF at ``cln_data[118]`` and
18.0 fF at ``cln_data[61]``). ``make compare-views`` reads the table the same
way, at the 10 fF load plus that pin capacitance.

The first views of r26 had neither change. There the model read 12 to 56 ps late
at slow, 10 fF times the delay slope of the cell that drives the port, and
``cln_data[118]``, driven by a hold delay cell (``eco_hold42378``,
``sg13g2_dlygate4sd3_1``, 5.6 ps per fF at slow), came out 53 ps late, so
compare-views failed at slow. A parent netlist that holds only the model, timed
in OpenSTA with 10 fF on every output, read those views 11 to 57 ps late at
slow, and a model written without the load within 1 ps (run record *r26: the
views against flat timing*). The tables are read linearly between the driver's
own index points, exactly as flat timing reads the cell's table, so
interpolation adds nothing, and the transition tables equal the flat slews from
1 to 108 fF.

``write_timing_model`` leaves the SDC's 5% derates out of every arc, the
block's own clock insertion included. A parent that derates the model's
clock-to-output arcs by the same 5% gets close to the flat figures (r12
views: -0.313 ns at scan_out[4] at the slow corner, against 0.33 ns of derate
on 6.6 ns; r15h views without the parent's derate: -0.213 ns at
cln_data[125]).
OpenSTA does not derate setup and hold constraints, so at the inputs the
model stays optimistic by the figures of the first column. A parent must
leave that margin on the block's input setup and hold, or time the block
flat.

The model's clock-tree arcs are single values, timed from an ideal edge at
each clock pin with no slew. With the SDC's ``sg13g2_buf_4`` on every input,
as the own clock check times the block, the latest flop on ``clk_core`` at
slow comes 0.282 ns later (4.471 against 4.189 ns, both with the 5% derate),
and the latest on ``clk_reg`` 0.277 ns later (1.025 against 0.748 ns). The
views' SPEF and netlist are sign-off's, byte for byte but the SPEF's date
line, so the whole gap comes from the driver. Along the clock path of
``u_engine.u_vectors.u_vec1.wdata_q[42]`` it splits as follows.

==============================================================  ======
part of the gap at slow, with the 5% derate                     ns
==============================================================  ======
``buf_4`` into 148.5 fF, up to the root buffer's input          0.1809
``clkbuf_0_clk_core``, 0.254 ns input slew instead of 0.042 ns  0.0956
``delaybuf_50_clk_core`` (0.060 instead of 0.051 ns) and later  0.0058
total                                                           0.2823
==============================================================  ======

A parent times its own driver into the clock pin's capacitance of 148.5 fF,
which gives it the first part. The second part can't be carried by a single
value, because the root buffer's delay grows with the slew that the parent
brings to ``clk_core``. A parent must add it to the model's insertion, about
0.1 ns at slow for a ``buf_4`` edge.

The paths from ``rst_core_n`` and ``rst_reg_n`` are bounded by
``set_max_delay``, which no Liberty arc carries, so their arcs were not
compared.
