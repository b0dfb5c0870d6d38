r10: Global routing of the macro arrangement
============================================

The final RTL (3c7a8d7) went through scan, spares and the clock tree for the first
time, and global routing of Metal2 to Metal5 overflowed. Three arrangements and two
sets of layer adjustments were routed from the same netlist, each with 30 congestion
iterations. The overflow counts below are sums over the congestion report, summarized
by ``scripts/congestion_summary.py``; the router's own total is given where the log
kept it.

.. image:: r10_placement.png

The picture is the placement of the second arrangement, group S in two columns with
the history pair H2, H3 still on the notch edge.

==========================================  ===========  ===========  ===========  ===========
figure                                      first        group S      group S,     H2, H3 on
                                                         columns      lower adj.   east edge
==========================================  ===========  ===========  ===========  ===========
layer adjustments M2/M3/M4/M5               .65/.5/.15   .65/.5/.15   .4/.3/.1/.1  .4/.3/.1/.1
overflow, congestion report                 38,500       27,698       15,253       5,057
of it in group S's band (y < 361 um)        18,885       2,173        819          193
of it where the capacity is zero            33,089       24,543       13,654       4,527
of it in the notch                          11,045       10,316       4,003        0
router's total overflow                     --           35,391       15,253       5,057
setup WNS after the tree                    -0.156 ns    -0.183 ns    -0.183 ns    -0.053 ns
setup WNS on global-route parasitics        --           -8.42 ns     --           -9.27 ns
global-route time, 8 threads                58 min       46 min       41 min (4)   35 min
==========================================  ===========  ===========  ===========  ===========

In the first arrangement, both of group S's rows faced a pin channel whose ends are
the notch and the die edge. Only Metal5 is free over an SRAM, and only across it, so
every wire of the channel had to leave through the 180 um strip at the east end, and
half of the overflow lay in the group's band. Standing the group in two columns with a
corridor between them, and turning bank A to face the logic above, took that band from
18,885 to 2,173.

The remaining overflow sat over the macros and in the notch, where no track is free.
With the stock adjustments of 0.65 and 0.5 on Metal2 and Metal3 the router had too
little room beside the banks and left wires across them. Lower adjustments halved the
overflow, and most of what was left (13,654 of 15,253) was still on zero-capacity
gcells. The nets there were the reads of H3 (``hist_rd_h3``, 561 of the markers over H3),
which left the shared channel of H2 and H3 and crossed H3 on the way up to the hub, and
the history write data, which crossed H2 from below. The channel opened only to the east,
and the pair blocked the notch edge, which is the shortest way between the arms.

The fourth arrangement moves H2 and H3 to the east edge, so that their channel opens
west into a corridor along the notch edge, below the hub and beside the sample pins.
That took the overflow to 5,057 and cleared the notch. What is left still lies over the
banks (4,527 on zero-capacity gcells, most over H2, H0, V1 and H3), where some wires
keep crossing rather than going round. This arrangement is the one of run r11.

Setup on global-route parasitics is far worse than after the tree. The worst paths of a
short global route of the same database (two congestion iterations, -2.25 ns) are in
multiplier A, where single-drive buffers and XNOR gates drive 0.10 to 0.16 pF and reach
1.0 to 1.5 ns of slew. The placement estimate did not see those wires, which the routes
around the banks made longer.

The first column's route is of the working tree of 080cf50 with the back-end scripts;
the others are of the flow of fc9b132, with the floorplan and adjustments as the table gives (runs r10a to r10d in the run table).
The third column ran beside another route on 4 threads.
