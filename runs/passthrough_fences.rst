Pass-through stages in fences
=============================

The two stages of the 580-bit pass-through were left to the placer up to commit 2db9499. On
the layout of aa8e1b3 the stage-1 registers lay between x = 20 and 329 um (mean 66 um) and the
stage-2 registers, which drive ``pt_out_*`` on the east edge at x = 416.5 um, between 39 and
330 um (mean 100 um). Most east outputs therefore crossed some 300 um of the block behind their
port buffers, where the plan puts each of the three segments at about a third of the width.
The layout picture of the new script showed it first.

``flow/passthrough.tcl`` now puts each stage in two exclusive fences before global placement,
20 um wide and centred over the middles of bank 2 (stage 1) and bank 5 (stage 2), one above and
one below the macro row. A bit goes to the band on the side of the macro row that its pins are
on (339 bits north, 241 south), so its wires run straight along the band. The fences are sized
for 35% fill, under the placement density of 40%: at 50% the placer raised their density
itself (GPL-0302), which the flow does not accept. The registers sit where the macros leave
M5 to M7 free above them and away from the channel mouths, since bank pins are on the channel
edges only.

.. list-table::
   :header-rows: 1

   * - Figure (layout tool's own)
     - aa8e1b3
     - 407c650
   * - stage 1, x of registers (mean)
     - 20 to 329 um (66)
     - 136 to 155 um (146)
   * - stage 2, x of registers (mean)
     - 39 to 330 um (100)
     - 261 to 279 um (269)
   * - port buffers kept after repair
     - 1,179
     - 1,680
   * - hold buffers
     - 6,857
     - 3,451 (with the chains reordered by leaf)
   * - A-step setup and hold WNS, final stage
     - +22.1 ps, +3.8 ps
     - +14.5 ps, +6.3 ps
   * - B-step ECO, instances touched
     - 0.40% in 1 round
     - 1.19% in 2 rounds

The A-step setup slack read by the layout tool fell by 7.6 ps on that layout. Its worst
endpoint is the cookie check (``u_cookie.s4_x`` to ``u_cookie.s5_cookie_ok``, +14.5 ps), then
the hash's registers into the write data of bank 3 (+25 ps), not the pass-through. The sign-off run of the release gives
the figures that count.
