Integration notes
=================

Daetra-SLB is delivered as a hard block: a routed layout with its GDS, LEF, Liberty
views for the slow, typical and fast corners, the gate netlist, SPEF and the SDC of
each mode. The block is flat and holds eleven SRAM macros. One copy serves one
400 GbE port.

``make views`` writes these views of the A-step layout into ``build/flow/views``. Each
Liberty view is written in a session that loads only its own corner, so that the fast
view carries the fast clock-to-output times, and from the functional constraints without
their driving cells, which would otherwise be counted into every arc. The SRAMs have a
typical view only, so the arcs through them are estimates at every corner.

Placement in the chip
---------------------

The descriptor interface is on the north edge, beside the parser, and the decision
interface on the south edge, beside the dispatcher. The payload stream enters on the
west edge and leaves on the east edge at the same height, so that four slices can abut
in a row. The APB port is at the south end of the east edge. The scan ports are on
the south edge. The supply pins are straps on M8 and M9 over the whole block, to be
joined by the chip's grid from M10 and above or by abutting straps.

Routing over the block is not allowed below M8. The block uses M1 to M7 for signals.

Clocks and resets
-----------------

``clk`` must come from the chip's core clock tree and ``pclk`` from the control
clock. The two are asynchronous, and every path between them inside the block goes
through a synchronizer. The block's clock latency at its registers is given in its
Liberty views; port budgets count from the mean arrival at the port registers, which
are balanced to within 30 ps of that mean.

``rst_n`` and ``presetn`` may be asserted asynchronously. Each must be held for at
least 40 ns, and each must be released synchronously to its own clock or far enough
from an edge that the block's two-flop reset synchronizer resolves it.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at 1.08 GHz
     - Budget at 1.125 GHz
   * - ``desc_*`` inputs
     - 369.8 ps after the clock
     - 355.0 ps
   * - ``dec_*`` outputs
     - 463.6 ps before the clock
     - 445.0 ps
   * - ``pt_in_*`` inputs, ``pt_out_*`` outputs
     - 416.7 ps
     - 400.0 ps
   * - ``apb_*``
     - 4 ns each way at 100 MHz
     - 4 ns

Every port is timed with a ``BUFx2`` driver and a 5 fF load.

Software start-up
-----------------

After ``rst_n`` is released the block sweeps its table for 256 cycles and holds
``desc_tready`` low. Software then loads both cookie secrets with ``KEY_LOAD``, writes
all 256 words of the shadow engine map with ``MAP_WRITE``, swaps it active with
``MAP_SWAP``, and sets ``CONTROL.enable`` with the connection timeout. Each command
must wait for ``STATUS.busy`` to clear. Secrets are rotated by ``KEY_STAGE`` followed by
``SLOT_ADVANCE`` once a slot period (a few seconds), and the epoch is advanced by
``EPOCH_ADVANCE`` once an ageing period.
