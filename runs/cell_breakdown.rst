Cells added after synthesis
===========================

Synthesis gives 70,869 cells at ``PARK_DEPTH`` 24. The routed A-step layout of commit aa8e1b3
held 96,664 (fill, decap, tap and end cells left out), so 25,795 more. The layout steps name what
they insert, and ``scripts/cell_breakdown.py`` counts the final netlist by those names. It also
follows each hold buffer chain to the pin that it ends on, and sorts the scan hops by whether both
flops hang on one clock leaf. The table gives three layouts, each built by ``make final eco-final``
from a clean build folder at the commit named.

.. list-table::
   :header-rows: 1

   * - Kind (final netlist)
     - aa8e1b3
     - 2db9499 (chains by leaf, M7 at 10 um)
     - 407c650 (pass-through fences)
   * - cells of synthesis still in the netlist
     - 67,454
     - 67,398
     - 67,379
   * - port buffers
     - 1,179
     - 1,176
     - 1,680
   * - clock tree buffers, SRAM clock buffers
     - 876, 11
     - 904, 11
     - 1,123, 11
   * - hold repair
     - 6,857
     - 3,817
     - 3,451
   * - setup repair, buffering
     - 16,098
     - 15,272
     - 13,718
   * - setup repair, logic rebuilt
     - 4,090
     - 3,892
     - 4,447
   * - slew, capacitance and fanout repair
     - 91
     - 72
     - 165
   * - tie cells
     - 8
     - 8
     - 6
   * - total
     - 96,664
     - 92,550
     - 91,980
   * - hold chains ending on a scan input
     - 2,913
     - 495
     - 379
   * - hold chains ending on a register's data input
     - 872
     - 834
     - 418
   * - hold chains ending in other logic
     - 431
     - 424
     - 1,094
   * - scan hops between clock leaves (behind buffers)
     - 8,638 (3,284)
     - 1,003 (295)
     - 1,222 (326)

Setup repair is the largest kind by name, but most of it replaces buffers of synthesis rather
than adding to them. At the placement stage of 407c650 the repair removed 5,388 buffers and
inserted 8,734, and after the clock tree it removed 3,482 and inserted 2,286, so its net
addition is about 2,150 cells plus the 4,447 cells of rebuilt logic, against 3,490 cells of
synthesis that are gone from the final netlist. Port buffers, the clock tree and hold repair are
the rest.

On the layout of aa8e1b3, hold repair was the largest net addition (6,857), and almost half of
it (2,913 chains) sat on scan inputs. Of 6,607 scan hops inside one clock leaf only 363 were
behind buffers, against 3,284 of 8,638 hops between two leaves: the chains had been stitched by
location after global placement, before the tree existed, so consecutive flops often hung on
different leaf buffers, and each such hop put the skew between two leaves into a shift path with
no logic. ``flow/scan_reorder.tcl`` now reorders each chain after the tree, leaf by leaf, keeping
its flops, ports and last flop. Hops between leaves fell to 1,003 and hold buffers to 3,817. The
layout tool's hold repair after the tree found 1,386 endpoints against 3,699 before.

The pass-through fences (``runs/passthrough_fences.rst``) cut the hold chains on register data
inputs by half, since the stage-to-stage paths are now 125 um long. The chains in other logic
rose to 1,094. 687 of them end in cells of the table unit and most of those start at a register
(277 chains) or in one or two levels of logic; the cause of that rise was not traced further. Hold repair keeps 15 ps of margin (``HOLD_MARGIN``), which
the sign-off run's fast corner needs, since its hold WNS was +3.1 to +6.7 ps on earlier layouts.

The A-step ECO stage, added after the pass-through fences, put 351 more hold buffers on the
routed layout (``runs/signoff_whole_h.rst``). The release run's layouts hold 92,336 cells
(A-step: 3,802 of them hold buffers) and 92,425 (B-step), counted by the same script.
