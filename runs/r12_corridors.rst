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
