Whole sign-off run with port buffers
====================================

``signoff run signoff/daetra_slb.toml -D flow=build/flow_b -j 8`` ran on the layout of commit
bc5b911 (port buffers, scan-clock crossings bounded). The run had not ended when these lines were
taken, about 60 minutes in: the clocks, IR drop, macros and routing checks had no verdict yet,
so this run gives no verdict.

::

   PASS  lock, design, bench, coverage, size, structure, equiv, lvs, crossings, rtl, grid,
         gatesim, mutants, placement, parasitics, slack (39 of 39), corners, power
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 323 of 'Max. vertical width of M6 : 640nm' ...
           fail rule/V7.M7.EN.1: 65 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_hash.s1_partial[217]$_DFF_P_/SE 0.3262 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; the same pins

Setup and hold pass in both modes at the slow, typical and fast corners, including the shift-mode
crossings that failed by up to 132.5 ps on the earlier layout. The port buffers item passes.

DRC. Both rules fail at the power grid's via stacks from the M5 straps to M8. Their M6 landing
pads merge with the M6 straps into shapes taller than 640 nm, and their M7 pads do not enclose
V7 on two opposite sides. Commit 9543e11 joins M6 to M8 through sparse M7 straps (0.544 um at a
20 um pitch) instead. On that layout (``build/flow_c``) the router ends with no marker, and
``signoff run --only drc,lvs,routing,grid`` passes all four: DRC 3 of 3, LVS 7 of 7, routing 5
of 5 and grid 7 of 7.

Slew. Seven scan-enable pins of flops far down the ``scan_en`` buffer tree see 326 ps against
the 320 ps limit of the slow library. The tree is built by the repair at placement, which holds
the Liberty limit with no margin, and the wires after routing add the rest. The next flow change
is a slew margin on that repair.

Not run on the final power grid: the whole sign-off, so timing, electrical, IR drop and the clock
checks of commit 9543e11 rest on the layout tool's figures (+22.5 ps setup, +4.0 ps hold after
extraction) until the next whole run.
