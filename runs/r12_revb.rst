r12 revision B: the metal-only ECO on r12's final database
===========================================================

Revision B was built by flow/eco_revb.tcl on a copy of r12's final database
(6_final.odb, .def, .v and .gds of r12) standing in for revision A. The script finds
every net by the kept names and the netlist's structure, so it runs unchanged on a
later revision A.

Function
--------

Both write-back parts of lane 0 have one bit-0 register in two copies (multiplier B's
operand registers ``re_first_a_q[0]`` and ``im_first_a_q[0]`` for I,
``re_second_a_q[0]`` and ``im_second_a_q[0]`` for Q), and both copies of a part are
fed by one select gate in front of them, 300 to 400 um from the copies but next to the
drivers of ``v[8:0]``. So a part needs only one jam, placed at the select gate: the
input of v[8] on that gate (``_244338_/A`` for I, ``_245763_/A`` for Q) takes the OR of
v[8:0]. The script takes the nearest free OR4 gates, which are those of the grid
clusters round the lane and not the hook clusters beside the copies.

The sticky bit uses the reserved flop on the status leaf. It is set by
``rb_dot_strobe`` and ``rb_dot_sign`` and cleared by ``rb_status_clear``, and a set wins
over a clear in the same cycle. The register read of bit 5 was an OR of
select-and-data terms with no term for STATUS, so the weight window's term
(a NAND2 of its select and ``weight_q_hold_q[5]``) also takes sticky and
``rb_status_select``. ``rb_status_select`` contains ``acc_start``, which changes nothing
at ``core_rdata_q[5]``, because that register loads register data only in an access's
start cycle.

=============================  ================  ======================================
spare instance                 cell              function
=============================  ================  ======================================
spare_g13x16_or4_1_0           or4_1             I jam, OR of v[4:7]
spare_g14x16_or4_1_0           or4_1             I jam, OR of v[0:3]
spare_g14x15_or4_1_0           or4_1             I jam, second level with v[8]
spare_g13x18_or4_1_0           or4_1             Q jam, OR of v[2,4,5,6]
spare_g14x17_or4_1_0           or4_1             Q jam, OR of v[0,1,3,7]
spare_g13x17_or4_1_0           or4_1             Q jam, second level with v[8]
spare_g15x15_a21o_1_0          a21o_1            strobe and sign
spare_g24x18_inv_1_0           inv_1             clear, inverted
spare_g24x18_a21o_1_0          a21o_1            sticky next state
spare_status_sdfrbpq_1_0       sdfrbpq_1         STATUS bit 5
spare_g23x17_inv_1_0           inv_1             read term, inverted
spare_g23x17_a22oi_1_0         a22oi_1           read term with sticky and select
=============================  ================  ======================================

That is 12 spare instances, against the limit of 30. On placement parasitics the worst
setup slack through them was 1.08 ns (Q jam to ``im_second_a_q[0]``) and the worst hold
slack 0.25 ns (the sticky flop).

The three functions were checked outside the flow with Yosys SAT on their cones, taken
from both databases up to the flops: bit 0 of both parts equals revision A's with v[8]
replaced by the OR of v[8:0], the sticky next state is (strobe and sign) or (sticky and
not clear), and ``core_rdata_q[5]``'s next state equals revision A's ORed with sticky,
``rb_status_select`` and neither read pending. Each property fails with the ECO left out.

Routing
-------

Three ways of routing the changed nets failed before the one in the script:

- Rerouting the 45 changed nets in place stopped ten minutes into detailed routing with
  ``[ERROR DRT-1010] Unsupported non-orthogonal wire``. The router misreads a stored wire
  that ends on an extended point, which it writes itself at off-grid SRAM pins and
  ports; 5,255 nets have one.
- With those wires removed as well, the router laid a full track assignment over all
  nets again and counted 339,947 violations at 30% of its first pass.
- Keeping every other net's wire and taking its guides away gave the same count
  (337,304 at 30%), so the stored wires themselves read as violations.

The script therefore holds every net that keeps its wiring: its wire is detached, its
shapes become special wiring, and it gets its own wire back after routing. Held so, the
router routed the 45 changed nets and ended at 15 violations after 30 passes, every one
at a spare's or a kept net driver's pin under another net's Metal2 wire. It then stopped
with ``Signal 11 received`` in ``dbITerm::setAccessPoint`` while it wrote its access
points, so no database was written.

The script now also routes again the 366 nets whose wires on Metal1 to Metal3 cross a
changed net's cells, and it removes the first route's access points before routing. In
its last run the router routed 411 nets (85 mm of wire) and came down from 1,152
violations after the first pass to 42 on Metal2 (39 spacing, 3 short) by the seventh;
the eighth pass was still at 38 after 9 minutes when the run was stopped, so it is not
known whether the crash is gone.

=====================================  ==================  ==================  ==============
routing                                changed nets only   held nets           held, blocking
                                                                               nets rerouted
=====================================  ==================  ==================  ==============
nets routed                            45 and all others   45                  411
violations after the first pass        stopped (DRT-1010)  235                 1,152
violations at the end                  not reached         15                  42 at pass 7
database written                       no                  no (signal 11)      run stopped
=====================================  ==================  ==================  ==============

Not run on revision B, since no routed database was written: the final stage (DEF,
netlist, GDS), extraction and timing, the base-layer XOR, the spare-use count and the
spare coverage. The checks themselves ran on r12's files: the XOR of r12's GDS with
itself is empty on all 9 base layers (250 s on 4 threads) and shows 2 polygons on Activ
for the shifted-Activ case; the spare-use count gives 0 of 3,602 for r12 against itself
and 333 for the overrun case; the coverage is 75.2 um with 3.45% of the cell area for
r12, and 87.8 um with one cluster removed.
