r09: Final RTL through placement and repair
===========================================

This is the flow of the CI run at commit 1e4f81d (RTL of 3c7a8d7), in a fresh
clone, followed by ``make repair`` on the same database. Timing is at the slow
corner with 5% OCV, 0.22 ns of setup uncertainty and ideal clocks.

==============================  ================  ================
figure                          after placement   after repair
==============================  ================  ================
setup WNS                       -0.747 ns         0.000 ns
setup TNS                       -34.37 ns         0.000 ns
hold WNS (ideal clocks)         -0.732 ns         -0.732 ns
cells                           87,278 (with buffers and ties)
utilization over the L          52.9% at the floorplan
die                             2,846 x 1,898 um
==============================  ================  ================

Setup is met at placement after repair. The hold misses come from the SRAM
input hold and wait for the clock tree.

The revision B nets, read on the repaired database with placement parasitics
(set_wire_rc from the platform, estimate_parasitics -placement), have 3.11 ns
(``rb_jam_re``) and 2.34 ns (``rb_jam_im``) of setup slack against the 1.3 ns
that the review requires. The project's check of these nets reads a routed
database and could not run here.

What failed or was not checked: the electrical report shows the scan enable
net unbuffered after scan replacement (slew 117 ns at
``u_engine.gain_capture_slot``/SCE against 2.5 ns), which the scan stage must
buffer; global routing, the clock tree and everything after them were not
run on this RTL.
