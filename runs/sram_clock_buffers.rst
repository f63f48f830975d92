SRAM clock buffers
==================

The whole sign-off run on commit 95c9235 (``signoff_whole_d.rst``) failed only the clock check:
30 register clock pins at the typical corner were over the 60 ps slew limit, the worst at
80.2 ps. Read in the layout tool on the sign-off run's typical parasitics, every pin over the
limit was on ``clknet_leaf_77_clk``::

   87.2 ps  u_map.u_store0.u_macro/clk
   80.2 ps  u_passthrough.stage1_keep[29]$_DFF_P_/CLK
   80.1 ps  u_passthrough.stage1_keep[43]$_DFF_P_/CLK
   76.8 ps  u_table.g_bank[0].u_bank.u_macro/clk

The clock-tree stage takes the SRAM clock pins off the net while the tree is built, so that the
tree builder does not give them a macro tree of their own, and then hangs each on the leaf net
whose buffer is nearest. Map 0 and bank 0 both chose the leaf buffer at the west end of the
north band, which already drove 30 pass-through registers: 50 fF of SRAM pins on a net of
14 fF of register pins and 9.5 fF of wire.

Each SRAM now gets a BUFx12f of its own, driven from the input of that nearest leaf buffer and
placed just above the macro's clock pin, so that it sits at the same depth of the tree as the
registers around it. The 11 new buffers are the only change (``flow/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 95c9235)
     - After (``build/flow_e``, commit aa8e1b3)
   * - Worst clock-pin slew at TT, any clock pin, sign-off parasitics
     - 87.2 ps (register pins 80.2 ps)
     - 50.5 ps
   * - A-step setup and hold after extraction, layout tool
     - +17.0 ps, +2.8 ps
     - +22.1 ps, +3.8 ps
   * - B-step miss before the ECO, layout tool
     - -20.1 ps, 2,128 endpoints
     - -10.9 ps, 2,129 endpoints
   * - B-step ECO rounds, instances touched
     - 3, 1,489 (1.52%)
     - 1, 382 (0.40%)
   * - Busiest channel (no reserve)
     - 61.8% of M3
     - 60.8% of M3

The whole sign-off run was not repeated on this layout. ``signoff run --only
clocks,slack,electrical,drc,lvs,routing`` ran on the A-step layout of ``build/flow_e``, and
``signoff run signoff/daetra_slb_b.toml --only power,ir,clocks,slack,electrical,frozen`` on its
B-step layout. Results that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - A-step
     - B-step
   * - slack (39 items each)
     - pass; setup +20.4 ps at SS, hold +5.3 ps at FF (func)
     - pass; setup +14.9 ps at SS, hold +6.7 ps at FF (func)
   * - electrical
     - pass, 13 of 13
     - pass, 13 of 13
   * - DRC, LVS
     - pass, pass
     - not run
   * - frozen
     -
     - pass, 6 of 6
   * - power
     -
     - pass, with the workload at 888.8 ps
   * - clocks
     - not ended (the constraint audits run first)
     - not ended
   * - IR drop
     -
     - not ended

Shift mode reads +5,182 ps setup and +5.7 ps hold (A-step, FF) and +7.1 ps hold (B-step, FF).
