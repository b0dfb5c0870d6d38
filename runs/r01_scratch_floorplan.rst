r01: L outline and placement on a scratch netlist
==================================================

Before the RTL was complete we ran the flow on a scratch netlist with the ports of
``emip_top``, the 16 SRAM macros and about 54,000 cells of registers and multipliers.
The netlist was never committed. The run settled how the L is built and where the
global-route layer adjustments belong.

Outline
-------

This OpenROAD accepts a polygon for the die and the core, and it makes rows only
inside the L, so the flow uses the polygon and needs no blockages to realise it::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 460 polygon-aware rows for site CoreSite.

pdngen clips the straps and rails to the polygon, and a search of every special wire
found none in the notch. ``place_pins`` puts pins on the notch edges when it is free to
choose, but it stops with a range error as soon as a pin is restricted to an edge, so
the floorplan places every pin by position with ``place_pin``. Note that the utilization
OpenROAD prints (IFP-0104) is over the bounding box, so the floorplan computes the L
area itself.

Layer adjustments
-----------------

With the global-route adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) set
before global placement, the routability mode read them as congestion and inflated the
cells until it gave up::

    [INFO GPL-0042] Number of overflowed tiles: 42762 (48.68%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1012] Total routability artificial inflation: 346654.05 (+37.50%)

The adjustments are now applied only before global routing. A second run without them
inflated the cells by 1 to 2% in each routability iteration. It was stopped when the
real RTL arrived, so its final figures are missing.

=========================  ====================  ====================
scratch netlist            adjustments in place  adjustments removed
=========================  ====================  ====================
overflowed tiles (GPL)     48.7%                 44.0%
inflation, first rounds    +37.5% in total       +2.4%, +1.4%, +1.2%
global placement time      12.5 min              not finished
=========================  ====================  ====================

The share of overflowed tiles stays high either way, because the estimate counts wires
over the macros, whose obstructions cover Metal1 to Metal4. Global routing is the
measure that counts (r04).
