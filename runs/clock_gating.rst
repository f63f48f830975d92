Clock gates in the layout
=========================

The gated RTL (commit bd30054) puts 9,791 of the 15,275 flops behind 178 clock gates, and
synthesis gives 54,655 cells against the 70,869 of release 1.0. Placement of that netlist
read -2.7 ps with ideal clocks (``make place``, 8 threads). The first clock tree on it
(``make cts``) ended at -35.3 ps of setup, with 453 failing ends and a total of -5,068 ps,
where release 1.0 had ended at +7.7 ps.

Two causes were found in the paths.

- 440 of the failing ends were bank write-data and address pins. The SRAM clock buffer of
  bank 2 hung on ``clkbuf_3_2__f_clk``, 170 ps from the clock port, while the registers that
  launch the write data are clocked at 374 ps. ``flow/cts.tcl`` hangs each SRAM clock on the
  leaf nearest its clock pin, and it took any clock net with a sequential cell on it for a
  leaf, so a net that drives clock gates counted. The SRAMs were clocked 200 ps ahead of
  their data. Leaves are now nets that drive registers.
- Eight ends were gate enables, the worst -16.9 ps: ``u_park.head`` through the release
  logic into the enable of a decision FIFO entry. A gate sits about 150 ps higher in the tree
  than its registers (its clock pin at 217 ps against 371 ps for the flops below it), and its
  setup is 46.7 ps. The entry at the write pointer is now loaded in every cycle while the
  FIFO has room, so the enable comes from the pointer and the count registers alone.

The same change was tried on the read-ahead records of the park store (loaded at the tail
while one is free). The testbench failed it in four runs (``park``, ``full``, ``starve``,
``reset``) on the assertion ``a_ring_order``, which checks that the released record is the
one at the head of the ring, so that change was taken back. Those gates keep their exact
enables and met timing after the tree.

The cause was found later by running the bench check (``signoff run --only bench``) on a scratch
copy of the RTL with that enable and a trace of the read-ahead pointers. Unlike the decision
FIFO, whose assertion ``a_fifo_overflow`` holds every push to a FIFO with room, the read-ahead
records accept a park that bypasses the store while all four are full, provided the head is
released in the same cycle (``ahead_room`` counts that release). The record then goes into the
entry that the release frees. An enable of "tail entry while fewer than four are held" is low in
that cycle, so the bypassed record was lost and the ring positions fell out of step; in the
``park`` run the first such cycle came at 54,995 ns and the assertion fired five cycles later.
With the enable "tail entry while fewer than four are held or the head is released", the same
scratch copy passed all 16 bench items. That enable takes ``release_valid`` and with it the
decision unit's slot test into a gate enable, a path that was not timed, so the RTL of release
1.1 keeps the exact enables.

With both fixes the tree ended at +5.7 ps of setup and +15.0 ps of hold, with no failing
end, 9 levels on ``clk`` and 341 to 361 ps of insertion at SS (layout tool, placement
estimates).

.. list-table:: Layout tool's figures, A-step, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Release 1.0 (47b5e3a)
     - Gated, first tree (bd30054)
     - Gated, fixed (dd8859b; routed at d2d85b4)
   * - cells after synthesis
     - 70,869
     - 54,655
     - 54,655
   * - setup after the tree
     - +7.7
     - -35.3
     - +5.7
   * - hold after the tree
     - +15.0
     - +6.8
     - +15.0
   * - clock tree buffers
     - 1,123
     - 1,738
     - 1,783 in the routed layout
   * - routed A-step cells (``scripts/cell_breakdown.py``)
     - 92,336
     - not routed
     - 76,691

The routed layout of d2d85b4 then failed the sign-off's slew limit on one ``scan_en`` net
(``runs/scan_en_slew.rst``).
