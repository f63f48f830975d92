Design review
=============

The plan was reviewed against the requirements before design work, by readers who had
no part in it and who worked concrete cases through it. Each row gives the failing case
that was shown, its severity, the fix taken into the specification, and the test or run
that covers it. Rows P1 to P6 come from a second reading of the plan. Rows S1 and up were
found while the specification was written. Row C1 covers the clock gates added after RTL
freeze, and was found while they were designed. Row F1 covers the outline of release 1.2, derived
again from the gated netlist, and was found while that floorplan was built. Row F2 covers the
reset crossing of release 1.3, whose fault was shown by a test at the ports of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ingress stalled only when a resource was full. Nine cookie ACKs to one bank back to
       back fill the write queue while seven more descriptors are already past S0.
     - high
     - Credit rule: ``desc_tready`` falls while any of hazard set, write queue, park ring
       and decision FIFO has fewer than 10 free entries.
     - bench run ``full``; pipeline model
   * - R2
     - Nothing held decisions while ``dec_tready`` was low; the pipeline has no stall, so
       decisions were overwritten.
     - high
     - 16-entry decision FIFO ahead of the output register, counted by the credit rule.
     - bench run ``backpressure``
   * - R3
     - Two installs of one bucket from the same stale read: the second whole-bucket
       write erases the first.
     - high
     - Queued and just-written words are forwarded in S5; the victim way is chosen in S6
       after the merge.
     - bench run ``bucket``; pipeline model
   * - R4
     - A bank read every cycle never frees its write port, and at full load releases
       never find an output slot.
     - high
     - A write waiting 16 cycles, or a release waiting 16 cycles, drops ``desc_tready``
       for one cycle.
     - bench runs ``starve`` and ``park``
   * - R5
     - ``presetn`` alone clears one half of the command handshake, so the core sees a
       command nobody sent; ports accepted transfers in reset.
     - high
     - Each reset also resets the crossing registers of the other domain; ports are
       gated by the asynchronously asserted reset.
     - bench run ``reset``
   * - R6
     - An aliased SYN's SYN-ACK does not fit a 28-bit park record.
     - medium
     - SYN-ACKs, drops and non-TCP steers never park; the record keeps the decision's
       engine and action, with the rest in registers by ring position.
     - bench run ``alias``
   * - R7
     - Two 32-bit adders in series in a cookie stage miss the period.
     - medium
     - At most one adder in series a stage: load layer in S1, four rounds in S2 to S5.
     - placed timing of the cookie stages
   * - R8
     - Separate write and read buses of two banks fill a 16 um channel.
     - medium
     - Shared write data per channel, read select inside the channel, pass-through
       stages in the bands.
     - first global route, congestion per channel
   * - R9
     - One port on the park store cannot write a park and read a release each cycle.
     - medium
     - Parks first; a four-record read-ahead FIFO; the credit rule stops ingress before
       the ring is full.
     - bench run ``full``; pipeline model
   * - P1
     - Every data packet can write (age refresh) and FIN and RST write too, but the
       write credit counted only pure ACKs; FINs to a busy bank overflowed the queue.
     - high
     - The queue has 16 entries, counts every descriptor in flight, and keeps one word a
       bucket, so any number of updates to one bucket take one entry.
     - bench runs ``full`` and ``close``; pipeline model
   * - P2
     - Installs of two connections into one bucket in consecutive cycles: the second
       cannot see the first in S5 and takes the same way.
     - high
     - S6 merges the word built in the previous cycle and compares tags on it again.
     - bench run ``bucket``; pipeline model
   * - P3
     - A packet parks on a hazard entry freed in the same cycle, and the next packet of
       its connection overtakes it.
     - high
     - S6 qualifies the S5 match with the entries still held, and an entry is never
       freed in a cycle in which a packet parks on it.
     - bench run ``park``; pipeline model
   * - P4
     - A connection steered because its bucket was full loses its validation once a
       way frees, and its later packets are dropped.
     - medium
     - A bucket overflow mark, set by such a steer, makes cookie-less misses of that
       bucket steer with ``unvalidated`` set. It is cleared by an install that finds all
       four ways usable. A steered connection that outlives every connection of its
       bucket is dropped after that; this is a known limit.
     - bench run ``close``
   * - P5
     - A reset asserted in one domain reaches the other asynchronously, so ``pready``
       can fall inside the requester's setup window.
     - high
     - Reset edges entering the other domain are synchronized on both edges;
       ``apb_pready`` comes only from ``pclk`` registers; the acknowledgment path is
       one register longer than the reset path.
     - bench run ``reset``; crossing check
   * - P6
     - An aliased packet's own connection index is stored nowhere, so its released
       decision carried the other connection's index.
     - medium
     - Every record's connection index and flags are kept in registers by ring
       position, so a released decision is the one decided in S6.
     - bench run ``alias``
   * - S1
     - The descriptor carries no payload length, so a parked FIN or RST would lose its
       state update if updates were made at release.
     - medium
     - Every table update is decided and queued in S6 from the merged bucket word;
       parking only delays the decision.
     - bench runs ``park`` and ``close``
   * - S2
     - A staged secret loaded into the key of the slot after the new one, as first
       written, invalidates cookies issued in the previous slot.
     - medium
     - A staged secret is loaded at the next slot advance into the key of the slot
       after it, so the current and previous slots stay valid.
     - bench run ``swap``
   * - S3
     - A release waited for an empty decision FIFO. With ``dec_tready`` high in four of
       every nine cycles the FIFO never empties, and the one-cycle starvation stall
       does not help, so a parked decision waits for ever.
     - high
     - A release takes any cycle in which S6 has no decision and queues behind the
       FIFO. Every later forward or steer of its connection is parked, so order holds.
     - pipeline model (found there); bench run ``backpressure``
   * - S4
     - A data packet delayed past its connection's RST still acknowledges the cookie
       plus one, so within the cookie's two slots it installs the connection again, at
       the active map's engine.
     - low
     - None: a SYN cookie cannot tell a late packet from the first ACK. The engine
       resets the connection, as it would for any packet of an unknown connection.
     - messages model (reached by a cover)
   * - C1
     - Clock gates were added after RTL freeze. A gate sits above its registers in the clock
       tree, so an enable that waits for the S6 park decision or for ``dec_tready`` reaches it
       too late. A gate whose test enable is not ``scan_en`` can stay closed in shift, and its
       flops drop out of their chain. A gated register with a synchronous reset keeps its
       unknown start value while its gate is closed in reset.
     - high
     - Wider enables whose extra loads are never read for the write queue words, the hazard
       tags, the hazard entry state and the decision FIFO entries, and the output register
       left ungated. Every test
       enable is ``scan_en``. The enable of every gate in front of registers with a reset
       includes that reset.
     - every bench run on the gated RTL; reset simulation and scan shift of the placed
       netlist (own checks); timing of the gate enables after the clock tree
   * - F1
     - The outline of the gated netlist at 48% is 3.5% smaller, and its channels were first
       sized by the track demand of release 1.1 at 60% use. The centre channel, widened from
       20.95 to 30.35 um, was filled again with compare, table and write queue cells (41% of
       its area), so its M3 use at the first global route fell only from 75.4% to 71.1%,
       over the 70% bound. A density-limited blockage in the channels was then emptied by the
       legalizer, which took the hazard and park cells out of channel 1 and failed the park
       loop by 199 ps at placement. The south band shrank from 51.8 to 47.5 um around the
       park store and the first pass-through stage.
     - medium
     - Channels sized by demand, and every second pair of rows in each channel blocked, so
       that the centre channel holds cells at 20% of its area and channel 1 keeps the park
       loop's cells. The bands share their height by horizontal track demand.
     - first global route of the flow (``make congestion``: centre channel 57.6% of M3, no
       overflow); placed and routed timing of the park loop and the pass-through in the
       release run of release 1.2
   * - F2
     - A core reset of the minimum 40 ns at a ``pclk`` below about 75 MHz. The APB side saw
       the core reset only through a two-flop synchronizer of ``core_rst_n``, and its half of
       the command handshake was cleared up to three ``pclk`` periods after ``rst_n`` fell,
       while the core half left reset two core cycles after the release. The core half then
       took the request toggle of the last completed command and carried that command out
       again on the fresh core (ingress opened with no ``CONTROL`` write, ``SLOT_ADVANCE``
       counted twice). Below about 25 MHz the reset could fall between two ``pclk`` edges and
       the APB side never saw it.
     - high
     - ``rst_n`` has a reset synchronizer of its own on ``pclk``, asserted at once, whose
       output the APB registers read through one register, so that they all take the reset at
       the same edge, whatever the reset's length. The core half is released only after the
       APB half, through two two-flop synchronizers. The acknowledgment's extra register is no
       longer needed and was removed. A first version without the register let one APB register
       take the asynchronous fall at an edge and another not (a discarded command reported
       complete, or a refused ``CONTROL`` write taking effect), which an independent reading of
       the change showed by simulation with forced settling.
     - bench runs ``core_reset`` at 50 and 70 MHz (each also at a fifth of that ``pclk``) and
       ``reset``; crossing check of the sign-off command
