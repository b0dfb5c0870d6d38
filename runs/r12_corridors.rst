r12: Banks back to back, corridors at every row end
===================================================

In r11 the global route overflowed by 5,057, nearly all of it vertical and over the
banks. Over an SRAM only Metal5 is free and it runs across, so no vertical wire can
cross a bank. The floorplan of r11 placed the pairs face to face round a pin channel
whose far end was the die edge or the notch, and H2/H3 and the V/W pairs reached from
the middle of the block to the east edge. Every wire between such a channel and the
rest of the block had to leave by one mouth, and logic on the two sides of a 785 um
row met only round its open end. The router forced dozens of nets straight over the
banks (``hist_rd_h2``, ``hist_wr_data``, ``smp_data``, lane weight words and clock
nets), and the nets that did go round carried up to 0.66 pF.

The floorplan of 7e646ab turns the history, vector and weight pairs back to back
(lower bank R0, upper bank MX), so that their pins face open logic and need no
channel. H2/H3 and the V/W pairs form one column in the middle of the southeast arm
and the hub, with corridors of about 300 um on both sides that run from group S to the
north edge. Group W and H0/H1 leave a 100 um corridor at the west edge, and group S
keeps 60 um at both ends, so every pin channel that is left opens at both ends.
floorplan.tcl now also stops when two macros are closer than the halo or a row end
closes a corridor.

.. image:: r12_global_route.png

The same netlist went through placement, spares, scan and the tree on 3 threads, and
global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          460724        228194           49.53%             0 /  0 /  0
    Metal3          615829        378815           61.51%             0 /  0 /  0
    Metal4          674992        158205           23.44%             0 /  0 /  0
    Metal5          813913        303121           37.24%             0 /  0 /  0
    Total          2565458       1068335           41.64%             0 /  0 /  0

A second arrangement (r12b) also put group W in one row along the north edge. It
made a new face-to-face band between W0 and group W, which overflowed by 62 and
gave -6.24 ns on global-route parasitics, so it was not taken.

=============================================  ==============  ==============  ==============
figure                                         r11             r12a            r12b
=============================================  ==============  ==============  ==============
global-route overflow (horizontal / vertical)  1,148 / 3,909   0 / 0           58 / 4
overflow over macros                           4,437           0               8
setup WNS / TNS after the tree                 -0.053 / -0.21  -0.145 / -3.23  -0.156 / -1.43
hold WNS after the tree                        +0.028          +0.049          +0.048
setup WNS / TNS on global-route parasitics     -9.27 / -2,018  -2.42 / -1,415  -6.24 / -805
hold WNS on global-route parasitics            -1.73           -1.19           -2.54
largest net capacitance on global route        0.66 pF         0.25 pF         0.38 pF
spare coverage and area                        73.6 um, 3.88%  74.8 um, 3.97%
=============================================  ==============  ==============  ==============

Timing on global-route parasitics still misses without repair. The worst setup
paths are now weak drivers with 1.3 to 1.8 ns of slew on ordinary lane nets
(``u_engine.u_sequencer.select_q`` drives 0.23 pF into the multiplier), and the hold
misses are scan links between flops whose clocks differ by up to 2.4 ns.

Detailed route and the first whole sign-off run
-----------------------------------------------

Because r11 could not finish, r12a's global route went on through the flow of 24200c5
(no repair on global routing, no diode repair, 16 rounds of detailed routing) on 8
threads, to the final GDS and a whole ``signoff run`` in both modes. Detailed routing
took 53 minutes and stopped at 2 markers after round 5::

    [INFO DRT-0199]   Number of violations = 40108.   (round 0)
    [INFO DRT-0199]   Number of violations = 215.     (round 3)
    [INFO DRT-0199]   Number of violations = 2.       (rounds 5 to 15)
    Viol/Layer      Metal4
    Short                2

Both markers are one short between ``net18050`` and VSS on Metal4 and Via4 at
(2287.7, 338.9) um, just inside the top edge of bank A3, where the net drops from Metal5
to Metal4 onto the bank's VSS! pin (see the section on the short below). On extracted parasitics the ECO stage read -5.41 ns of
setup (TNS -2,457 ns) and -1.60 ns of hold, so it only reported.

The picture of r12's final layout committed with this record was a copy of the global-route
picture above, drawn from the wrong DEF, and has been removed.

The whole run (``signoff run signoff/emip.toml -j 8 --record``), in the order the tool
reported (its DRC took 113 minutes, most of it in one deck)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 100 s
    FAIL  antenna      0 of 1 items passed, 198 s
            fail nets: 520 nets break an antenna rule: _000270_ on Metal3 at place23946/A (ratio 262.11, at most 200.00), net17466 on Metal4 at u_engin...
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  crossings    6 of 6 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  grid         7 of 7 items passed, 357 s
    PASS  parasitics   3 of 3 items passed, 389 s
    FAIL  electrical   7 of 19 items passed, 394 s
            fail slew/func/slow_1p08V_125C: 538 pins over; worst u_engine.u_vectors.u_vec1.u_macro/A_DIN[29] 3.396 ns (at most 0.5952), u_engine.u_weig...
            fail capacitance/func/slow_1p08V_125C: 340 pins over; worst u_engine.u_weights.u_wgt1.u_macro/A_DOUT[18] 354.3 fF (at most 64), u_engine.u_...
            fail slew/func/typ_1p20V_25C: 181 pins over; worst u_engine.u_vectors.u_vec1.u_macro/A_DIN[29] 2.044 ns (at most 0.476), u_engine.u_weights...
            fail capacitance/func/typ_1p20V_25C: 245 pins over; worst u_engine.u_weights.u_wgt1.u_macro/A_DOUT[18] 316.8 fF (at most 64), u_engine.u_ve...
            fail slew/func/fast_1p32V_m40C: 140 pins over; worst u_engine.u_vectors.u_vec1.u_macro/A_DIN[29] 1.248 ns (at most 0.38), u_engine.u_weight...
            fail capacitance/func/fast_1p32V_m40C: 181 pins over; worst u_engine.u_weights.u_wgt1.u_macro/A_DOUT[18] 279.4 fF (at most 64), u_engine.u_...
            fail slew/shift/slow_1p08V_125C: 538 pins over; worst u_engine.u_vectors.u_vec1.u_macro/A_DIN[29] 3.396 ns (at most 0.5952), u_engine.u_wei...
            fail capacitance/shift/slow_1p08V_125C: 340 pins over; worst u_engine.u_weights.u_wgt1.u_macro/A_DOUT[18] 354.3 fF (at most 64), u_engine.u...
            fail slew/shift/typ_1p20V_25C: 181 pins over; worst u_engine.u_vectors.u_vec1.u_macro/A_DIN[29] 2.044 ns (at most 0.476), u_engine.u_weight...
            fail capacitance/shift/typ_1p20V_25C: 245 pins over; worst u_engine.u_weights.u_wgt1.u_macro/A_DOUT[18] 316.8 fF (at most 64), u_engine.u_v...
            fail slew/shift/fast_1p32V_m40C: 140 pins over; worst u_engine.u_vectors.u_vec1.u_macro/A_DIN[29] 1.248 ns (at most 0.38), u_engine.u_weigh...
            fail capacitance/shift/fast_1p32V_m40C: 181 pins over; worst u_engine.u_weights.u_wgt1.u_macro/A_DOUT[18] 279.4 fF (at most 64), u_engine.u...
    FAIL  slack        29 of 42 items passed, 407 s
            fail recovery/func/slow_1p08V_125C: -3.7277 ns (at least 0), u_core_reset.stage2_q$_DFF_PN0_/Q to spare_g20x10_sdfrbpq_1_0/RESET_B; 176 of ...
            fail setup/func/slow_1p08V_125C: -6.5219 ns (at least 0), u_engine.u_sequencer.tok_op[1][0]$_DFF_P_/Q to u_engine.u_weights.u_clock_gate.u_...
            fail output_setup/func/slow_1p08V_125C: -0.25732 ns (at least 0), u_engine.u_error.result[2].xi_q[38]$_DFF_P_/Q to scan_out[4]; 1 of 170 en...
            fail hold/func/slow_1p08V_125C: -1.7989 ns (at least 0), u_engine.u_lane0.u_multiplier_a.re_partial_q[149]$_DFF_P_/Q to u_engine.u_vectors....
            fail setup/func/typ_1p20V_25C: -0.61012 ns (at least 0), u_engine.u_sequencer.tok_op[1][0]$_DFF_P_/Q to u_engine.u_weights.u_clock_gate.u_c...
            fail hold/func/typ_1p20V_25C: -1.2386 ns (at least 0), u_engine.u_lane0.u_multiplier_a.re_partial_q[149]$_DFF_P_/Q to u_engine.u_vectors.rd...
            fail hold/func/fast_1p32V_m40C: -0.88338 ns (at least 0), u_engine.u_lane0.u_multiplier_a.re_partial_q[149]$_DFF_P_/Q to u_engine.u_vectors...
            fail removal/shift/slow_1p08V_125C: -2.234 ns (at least 0), rst_reg_n to u_reg_reset.stage1_q$_DFF_PN0_/RESET_B; 8 of 1180 endpoints miss, ...
            fail hold/shift/slow_1p08V_125C: -2.2425 ns (at least 0), spare_g25x18_sdfrbpq_1_0/Q to acc_wdata[15]$_DFFE_PP_/SCD; 803 of 18013 endpoints...
            fail removal/shift/typ_1p20V_25C: -1.4971 ns (at least 0), rst_reg_n to u_reg_reset.stage1_q$_DFF_PN0_/RESET_B; 8 of 1180 endpoints miss, b...
            fail hold/shift/typ_1p20V_25C: -1.5015 ns (at least 0), spare_g25x18_sdfrbpq_1_0/Q to acc_wdata[15]$_DFFE_PP_/SCD; 1106 of 18013 endpoints ...
            fail removal/shift/fast_1p32V_m40C: -1.105 ns (at least 0), rst_reg_n to u_reg_reset.stage1_q$_DFF_PN0_/RESET_B; 8 of 1180 endpoints miss, ...
    PASS  corners      12 of 12 items passed, 412 s
    PASS  exceptions   3 of 3 items passed, 799 s
    PASS  constrained  19 of 19 items passed, 799 s
    FAIL  clocks       6 of 13 items passed, 800 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 1.1352 ns (at most 0.5), u_engine.u_error.result[2].xi_q[38]$_DFF_P_/CLK at 4.807, mean 3.672...
            fail slew/func/typ_1p20V_25C: 776.52 ps (at most 150), u_engine.u_lane0.u_multiplier_a.im_partial_q[186]$_DFF_P_/CLK; 109 of 8639 pins over
            fail port_skew/func/typ_1p20V_25C/clk_core: 0.88821 ns (at most 0.5), u_engine.u_error.result[2].xi_q[38]$_DFF_P_/CLK at 3.237, mean 2.348;...
            fail port_skew/func/fast_1p32V_m40C/clk_core: 0.71587 ns (at most 0.5), u_engine.u_error.result[2].xi_q[38]$_DFF_P_/CLK at 2.333, mean 1.61...
            fail port_skew/shift/slow_1p08V_125C/clk_core: 2.2017 ns (at most 1.2), acc_wdata[16]$_DFFE_PP_/CLK at 5.893, mean 3.692; 87 of 1516 port r...
            fail slew/shift/typ_1p20V_25C: 776.52 ps (at most 150), u_engine.u_lane0.u_multiplier_a.im_partial_q[186]$_DFF_P_/CLK; 109 of 8639 pins over
            fail port_skew/shift/typ_1p20V_25C/clk_core: 1.4367 ns (at most 1.2), acc_wdata[16]$_DFFE_PP_/CLK at 3.798, mean 2.361; 77 of 1516 port reg...
    FAIL  sdc          19 of 21 items passed, 846 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 3.65] ns against t...
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 3.65] ns agai...
    PASS  macros       15 of 15 items passed, 950 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  power        4 of 4 items passed, 1128 s
    FAIL  routing      3 of 10 items passed, 1330 s
            fail rules/Metal_Spacing/Metal2: 30 in build/signoff/emip/routing/violations.txt: _013620_ at 1389.118 1234.112 um, _087916...
            fail rules/Min_Area/Metal2: 15826 in build/signoff/emip/routing/violations.txt: _000270_ at 2007.360 1759.800 um, _000273_ ...
            fail rules/Min_Area/Metal3: 2681 in build/signoff/emip/routing/violations.txt: _000270_ at 2007.360 1759.800 um, _000275_ a...
            fail rules/Min_Area/Metal4: 1051 in build/signoff/emip/routing/violations.txt: _000275_ at 1929.600 1372.560 um, _016549_ a...
            fail rules/NS_Metal/Metal2: 1 in build/signoff/emip/routing/violations.txt: net37839 at 187.150 1749.550 um
            fail rules/Short/Metal4: 2 in build/signoff/emip/routing/violations.txt: VSS and net18050 at 2287.680 338.940 um, VSS and n...
            fail shorts: 1 shorts: VSS to net18050 on Via4 at 2287.680 338.940 um
    PASS  mutants      2 of 2 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  rtl          6 of 6 items passed, 1726 s
    FAIL  lvs          11 of 12 items passed, 2028 s
            fail shorts: 1 shorts: VSS [_127524_/VSS (978.00, 1158.57)] with net18050 [_210853_/A (2303.04, 179.55)]
    FAIL  drc          3 of 8 items passed, 6763 s
            fail rule/M2.a: 6 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (2393.06, 1672.47) in emip_top, (2057.02, 1672.47) in emip_top, (187.15, 1...
            fail rule/M2.b: 15 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (70.48, 1741.13) in emip_top, (990.36, 1487.01) in emip_top, (1...
            fail rule/M2.d: 69226 of 'Min. Metal2 area (µm²) = 0.144' at (1423.20, 1872.78) in emip_top, (1423.20, 1861.86) in emip_top, (1423.20, 1865...
            fail rule/M3.d: 9392 of 'Min. Metal3 area (µm²) = 0.144' at (1464.96, 955.50) in emip_top, (1420.32, 1701.84) in emip_top, (1420.32, 1178.1...
            fail rule/M4.d: 3570 of 'Min. Metal4 area (µm²) = 0.144' at (2440.80, 1458.66) in emip_top, (2460.00, 1462.86) in emip_top, (2710.56, 1826....
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL emip (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, rebuilt,...

The sign-off run found a flow fault that no earlier stage showed: the ECO stage
extracted parasitics in the session that then wrote its database, and extraction drops
the detailed router's patches, so the final layout broke the minimum-area rule 19,558
times (Metal2 15,826, Metal3 2,681, Metal4 1,051). With extraction moved into a session
of its own (flow/extract.tcl), the same routed database went through the ECO and final
stages again and ``signoff run --only routing`` left only the short at A3 (run r12e).

DRC found minimum-area markers from the dropped patches (M2.d 69,226, M3.d 9,392, M4.d
3,570), 6 Metal2 width and 15 Metal2 spacing markers; it did not check density. The
verdict was SIGNOFF FAIL with 21 checks passed; levels, faults and record were not
applicable, and the run wrote its figures to runs/signoff.csv.

The short at A3
---------------

``net18050`` joins four cells, ``place18050/X`` above A3 and ``_210880_/A1`` beside it,
and ``_210853_/A`` and ``_210968_/A`` in the channel below the bank. It touches no pin of
the bank. Its global route ran west on Metal5 in the gcell row from 338.4 to 345.6 um,
which straddles A3's pin edge at 341.38 um. Outside the bank, that row's Metal5 tracks
were taken by A3's own ``dout`` and ``wdata_q`` nets. Inside it, the only free tracks lie
between the VSS strap at 333.6 um and the VDD strap at 339.6 um, which crosses the edge.
Metal4 under them is supply pin and obstruction, so they can be reached only from the
bank's ends. The detailed router came in from the west end along 338.52 um and went up
to Metal4 at x = 2287.68 um, on VSS! (2285.24 to 2288.05 um), and no round could move
it.

Every bank has such tracks, because the strap nearest each long edge closes off the gap
behind it. Whether the global router counts them depends on where the gcell rows fall.
On r12's grid, 54 such tracks fall in the gcells on the pin edges of eleven banks and 13
in those on the far edges. The global route stage now puts a Metal5 blockage behind that
strap, to 7.2 um (one gcell) from each long edge of every bank, 32 in all, before it
routes (flow/bank_edges.tcl). The straps and vias are unchanged, and placement does not
read the blockages, so the placement of run r14 stands.

The test (r12g) made the same blockages in the grid stage on r12's scan database and global-routed r12's tree
database with the blockages, on 4 threads without repair. ``net18050`` now runs on
Metal5 above the bank (gcell row 360.0 to 367.2 um) and goes down the corridor west of
A3. The router's own check of the window round the short finds only that old route
inside a new blockage, and no marker between a blockage and the grid::

    Metal5     Horizontal     924860        813671          12.02%
    Metal5          813671        300985           36.99%             0 /  0 /  0
    Total          2565216       1066111           41.56%             0 /  0 /  0

=================================================  ==============  ==============
figure                                             r12             r12g
=================================================  ==============  ==============
enclosed Metal5 tracks in edge gcells (pin / far)  54 / 13         0 / 0
grid shapes on VDD and VSS                         82,151          82,151, same
Metal5 resource at global route                    813,913         813,671
global-route overflow                              0               0
routed nets with Metal5 in the new blockages       6 (1,682 um)    not routed
=================================================  ==============  ==============

Placement reads the global router's congestion, so it will differ slightly on the next
run. A detailed route of the nets whose guides reach the window round the short (317 and
321, with every other net and the cells away from them removed) was clean with the new
guides, but it was clean with r12's guides too, so it does not reproduce the short. The
whole detailed route was not run with the blockages.

The Metal2 markers
------------------

All 21 Metal2 markers come from the ECO stage's database, whose wires the extraction in
that session had rewritten. Each was measured again in KLayout on both final GDS files:
all 21 are in r12's and none is in r12e's. A width and space check of the whole of
Metal2 finds the same 21 places in r12's GDS and none in r12e's.

=====================  =============================================================
markers                cause
=====================  =============================================================
13 M2.b                a notch of 5 to 60 nm between the Metal2 pads of a Via1 and a
                       Via2 stacked on one wire; r12e's DEF carries the router's patch
                       over each (``_013620_`` at (1389.02, 1234.11) um, patch 1389.015
                       to 1389.215 by 1234.100 to 1234.265 um), and r12's had dropped it
6 M2.a and 2 M2.b      four wires that r12's DEF writes as one path through a point
                       with no extension, so KLayout draws the corner without it:
                       ``u_wgt0.dout[52]`` and ``u_wgt0.dout[27]`` at W0's pins
                       (2393.1 and 2057.0, 1672.4 um), ``net25613`` at H0's
                       A_BIST_DIN[61] (862.8, 1072.8 um) and ``net37839`` at A0's
                       A_DIN[7] (187.15, 1749.55 um, also the routing check's NS_Metal
                       marker); r12e writes each segment apart
=====================  =============================================================

None of them is drawn by a cell, a macro, the grid, fill or a diode, so the fix of 0585028
covers them, though r12e has not been through the kit's whole DRC.

The worst setup path of the run is a chain of weak drivers on long nets, which repair on
global-route parasitics (522e4d7, r12c) addresses::

     3  283.9058    1.4674    1.3396    5.5084 v u_engine.u_sequencer.tok_op[1][0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     4  345.0492    1.7747    1.6088    7.1172 v place23253/X (sg13g2_buf_1)
     3  256.4523    3.2580    2.4794   10.5191 ^ _152588_/Y (sg13g2_nor2_1)
     1  272.1035    3.0072    3.6747   14.1937 v _152740_/Y (sg13g2_nand2_1)

Own checks on r12's final layout (the project's scripts, with sign-off's parasitics):

=========================================  =================================================
check                                      result
=========================================  =================================================
floorplan                                  15 of 15 pass
scan flush on the final netlist            pattern back after 1,079 or 1,080 flops on all 8
spare cells                                8 of 8 pass
clock insertion and skew, func slow        1.08 to 6.04 ns, spread 4.96 ns (no bound judged)
clock insertion and skew, shift slow       2.30 to 6.19 ns, spread 3.89 ns (no bound judged)
revision B hook slack, slow corner, OCV    1.81 ns, at least 1.3 ns
four-state reset simulation                pass after 628 cycles
each check on its bad input                fails with status 1 (floorplan, scan, spares,
                                           clock, hook slack)
=========================================  =================================================
