Release 1.0 runs: both revisions against the release bars
==========================================================

The release bars were run on run r15h's final databases of both revisions, with the
configurations of commit 9fad3c8. From r15h's flow (dbe82cd) to 9fad3c8 no input of a
flow stage changed: the later commits touched the views script, the own checks, the
pending list, the documents and the Makefile's Yosys thread count, and the synthesis
netlist is the same byte for byte with one thread. The runs were::

    signoff run signoff/emip.toml --release -j 4 --out build/release/emip
    signoff run signoff/emip_revb.toml --release -j 3 --out build/release/emip_revb

Both ran side by side, in about 42 and 55 minutes. Under the release bars an item on the
pending list counts as failed, so the verdicts are FAIL where the whole runs of r15h
read OPEN::

    SIGNOFF FAIL emip (not signed off): 27 passed; failed: slack, clocks, electrical;
        not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL emip_revb (not signed off): 28 passed; failed: slack, clocks, electrical;
        not applicable: rebuilt, levels, faults

The failed items are those of r15h's whole runs, with the same figures:

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - setup, func slow
     - -3.80 ns, 474 endpoints, TNS 149 ns
     - -3.81 ns
   * - hold, func and shift fast
     - -0.43 ns, 610 endpoints (631 in shift)
     - -0.45 ns
   * - slew and capacitance, slow
     - 74 and 40 pins
     - 74 and 40 pins
   * - clock-pin slew, typical
     - 569 ps at 82 pins
     - 570 ps at 82 pins

Everything else passed in both, DRC (the deck does not check density, and the kit's
extra rules are left out above 10,000 cells), LVS, routing, antennas, IR, equivalence,
gate-level simulation, mutants, coverage, crossings and record among them. Revision
B's frozen check (placement, base layers, pins and outline of revision A) passed 11 of
11 items.

The own checks on the same databases were those of r15h (runs/r15g_eco.rst): the
XOR of the base layers is empty on all 10 layers below Metal1, the ECO used 12 spare
instances of 30, and the spare cells cover the core to 75.4 um from a full cluster
with 3.54% of the cell area (55,170 of 1,556,880 um2). After revision B, 3.53% is
unused and the farthest point from an untouched full cluster is 155.2 um (at 1,419,
1,710 um).

What was not run: no `make signoff` from a clean checkout was run for the release. A
whole rebuild of revision A to GDS takes about four and a half hours on eight threads,
and the sign-off of both revisions another two, which did not fit the session that
ran the bars. r15h's stage stamps matched main's flow up to the route, and its ECO and
final stages were run by main's flow.
