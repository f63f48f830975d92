Clock tree plan
===============

The register tree of release 1.0 was built from BUFx4f to BUFx12f with a BUFx12f root. It
clocked the registers through eight buffer levels, about 340 ps after ``clk`` at the slow corner,
and every pair of registers on different halves of the core shared only the root and the first
level. With the 0.95 and 1.05 derates, the part of each path outside that shared root costs about a
tenth of its clock latency on setup and on hold. The tree is now built from BUFx8, BUFx12f,
BUFx16f and BUFx24, with a BUFx24 root (``flow/cts.tcl``). Leaving out the two smallest buffers
takes a level off the tree and halves its cells, and the registers are clocked about 36 ps sooner.

A tree of the same cells with leaves of 32 pins within 50 um gave 823 buffers and 7 levels but
only 13 ps less latency, and its global route needed 408 more hold cells than the release tree.
Leaves aimed at 40 ps of slew (48 pins) gave 348 buffers and 6 levels, but setup repair after the
tree could not close the SRAM write data (-27 ps after 33 passes) and the run was dropped. A
planned trunk with placed buffers was not built.

Figures
-------

Both columns start from the release placed database (the release run's ``flow/place``), with
``flow/cts.tcl`` run as ``make cts`` runs it at 4 threads; the release column is read from the
release run's ``flow/cts`` database. Arrivals and slews are at the register clock pins on
placement parasitics (clock wires at M5), at SS with the SS and FF views loaded, and at TT in a
session with the TT views alone. Clock power is the clock group of ``report_power`` at TT with
the default activity in both columns. The global-route columns come from ``flow/route.tcl`` up
to the repair on the global routes, on the release floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This tree
   * - Insertion delay at SS, mean and max
     - 340.2 and 350.3 ps
     - 304.4 and 313.2 ps
   * - Insertion delay at TT, mean and max
     - 256.4 and 265.6 ps
     - 232.6 and 238.9 ps
   * - Buffer levels, ``clk`` to register
     - 8
     - 7
   * - Spread of register arrivals at SS
     - 14.7 ps
     - 13.3 ps
   * - Setup skew of ``core_clk`` (``report_clock_skew``, SS)
     - 79.5 ps
     - 74.9 ps
   * - Clock tree cells, ``clk`` and ``pclk`` (SRAM clock buffers apart)
     - 1,123
     - 532
   * - Clock power, TT
     - 11.04 mW
     - 10.34 mW
   * - Worst clock-pin slew at SS and TT
     - 29.4 and 23.1 ps
     - 33.2 and 26.8 ps
   * - Port registers, farthest from the mean (``scripts/port_skew.py``, SS)
     - +3.8 ps
     - -4.4 ps
   * - Hold cells after the clock-tree repair
     - 1,847
     - 1,670
   * - WNS setup and hold after the clock-tree repair
     - +4.6 and +15.0 ps
     - +7.3 and +15.0 ps
   * - Hold cells added by the global-route repair
     - 1,629
     - 604
   * - WNS setup and hold after the global-route repair
     - +8.2 and +15.0 ps
     - +7.5 and +15.0 ps
   * - Global-route overflow (total row of the router's table)
     - 4 / 3 / 165
     - 4 / 2 / 155
   * - Centre channel use, M5 and M7
     - 60.1% and 63.7%
     - 59.9% and 63.2%

The SRAM clock pins keep their own BUFx12f beside the nearest leaf buffer. A BUFx24 there clocked
the SRAMs a few picoseconds sooner, which cost setup on their write data (WNS 0.0 ps after the
repair) and added 296 hold cells at the clock-tree stage, so it was not kept.

Routing rule
------------

The builder gives the nets of the upper half of the tree a rule of double spacing at the default
width (10 nets of ``clk`` and ``pclk`` here), and never the nets at the registers. The release tree
was built with ``-apply_ndr none``. The closing notes of the sign-off command advise that when the
repair after the tree stops with ODB-0445; here neither the repair after the tree nor the one on
the global routes stopped with the rule in place, on this tree and on the 823-buffer tree
above. The rule is therefore kept. It holds coupling off the part of the tree that most paths
share, and its cost is small: the centre channel reads 63.2% of M7 at the first global route,
against the 70% bound, and the rule added one overflow edge on the 823-buffer tree (4 / 3 / 168
against 4 / 2 / 167 without it). The kit's LEF gives no current-density limits, so
electromigration cannot be checked against a rule, and no wider rule was applied. A rule of double
width and spacing (``create_ndr``, ``assign_ndr``) was not tried.

Clock gates
-----------

The tree is built by the stock builder from the clock sources, so a clock gate (ICGx1 with its
enable and ``scan_en`` test enable) gets a tree of its own below it, balanced against the free
branches. The SRAM clock pins are hung only on leaves that reach a clock port through buffers, so
no SRAM lands behind a gate. The notes of the sign-off command report that the builder balances
gated branches coarsely (skew of 84 ps and more on gated trees), so the skew and the hold cells
must be measured again once the gates are in the netlist.

Not done
--------

Detailed routing was not run on the new tree, so the sign-off hold at FF, the clock-pin slew on
extracted wires and the DRC result are not known. The figures rest on placement and global-route
parasitics. The port-skew check was run on placement parasitics only.
