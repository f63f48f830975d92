Daetra-SLB design specification
===============================

Daetra-SLB is the TCP session-consistent load balancer of one 400 GbE port. It is a
flat block on ASAP7 with about 71,000 cells and 11 SRAM macros, implemented at
1.08 GHz (A-step, 925.9 ps) and raised to 1.125 GHz (B-step, 888.8 ps) by timing ECO
on the routed A-step database. The RTL is pipelined for the B-step period. What is seen
at the ports and registers, including every decision rule, the hash, the cookie and the
register map, is in the interface document; this document gives the organisation that
implements it.

The block decides one descriptor a cycle, 1.125 G/s at the B-step. A 400 GbE port
carries at most 595 M minimum frames a second, so about half of the cycles are left
for install writes, releases and control.

Pipeline
--------

Every descriptor takes the same eight-stage path. Stage ``Sk`` names the register
loaded at the end of the logic of that stage; a descriptor accepted in cycle ``n - 1``
is in register ``Sk`` in cycle ``n + k``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Logic that loads the register
     - Place
   * - S0
     - ingress register slice; registered ``desc_tready``
     - north edge
   * - S1
     - flow hash partial parities; cookie inputs (``ack_number - 1``, slot window,
       secret by slot) and the key load
     - north band
   * - S2
     - flow hash done (bank, bucket, tag, hazard tag, map index); bank and map address
       registers; the bank read decode (one bit a bank), so that the bank enables and the
       write queue's channel selects start from a register; cookie round 1
     - north band, above each channel
   * - S3
     - SRAM read of the bank and the active map (the SRAMs sample the S2 address);
       cookie round 2
     - macro row; cookie in the north band
   * - S4
     - bank read data selected in each channel and merged by an AND-OR chain toward the
       centre; map lane select; cookie round 3
     - south band; cookie in the north band
   * - S5
     - written-bucket forwarding from the write queue; four-way tag compare; hazard tag
       against every held entry; cookie round 4, fold and check
     - south band, centre; cookie in the north band
   * - S6
     - merge of the write built in the previous cycle; hazard tag against the entry
       allocated in the previous cycle; decision; victim way; table write; hazard
       allocation; park
     - south band, centre
   * - S7
     - decision FIFO, releases, output register driving ``dec_``
     - south edge

A descriptor that is not parked reaches the output register eight cycles after it
was on the north pins. The plan's limit is nine.

The cookie is computed for every descriptor, so that its result reaches S6 in step
with the table's. Each stage holds at most one 32-bit adder in series; a 32-bit prefix
adder takes about 350 ps in LVT at the slow corner, which leaves about 450 ps of a
888.8 ps cycle for the rotation, the XORs, the register and the margins. Only the 32-bit
cookie and its check bit cross the macro row into S6.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Instance
     - Contents
   * - ingress
     - ``u_ingress``
     - S0 register, ``desc_tready`` register and its stall conditions
   * - flow hash
     - ``u_hash``
     - Toeplitz hash in two stages, S1 and S2 registers, sideband pipeline to S2
   * - cookie
     - ``u_cookie``
     - slot, secrets and their staging; the MAC pipeline S1 to S5; check
   * - table
     - ``u_table``
     - eight bank wrappers, bank addressing, write selection per channel, read merge
       into the S4 register, the sweep after reset
   * - engine map
     - ``u_map``
     - two map wrappers, active map bit, shadow writes, lane select into S4
   * - compare
     - ``u_compare``
     - S5 forwarding and tag compare, S6 merge of the newest write, way choice
   * - hazard
     - ``u_hazard``
     - ``PARK_DEPTH`` hazard entries with their match, allocation, written flags and
       park counts
   * - install
     - ``u_install``
     - the 16-entry write queue with replacement of older words of a bucket, drain
       selection, kept words and the starvation timer
   * - park
     - ``u_park``
     - park ring in the 64x28 store, its side registers, the four-record read-ahead
       FIFO, release selection and the release timer
   * - decision
     - ``u_decision``
     - S6 decision logic and register, S7 FIFO and output register, event pulses
   * - pass-through
     - ``u_passthrough``
     - two 580-bit register stages
   * - control
     - ``u_control``
     - APB4 registers, command handshake, reset crossings, counters

Connection table
----------------

Each of the eight banks is a 256x256 single-ported SRAM, one bucket of four 64-bit
entries a word. Way ``w`` holds bits ``64w+63:64w``.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 47:0
     - tag
   * - 55:48
     - engine
   * - 57:56
     - state: 0 free, 1 open, 2 closing, 3 unused (treated as free)
   * - 62:58
     - age: the epoch of the last write
   * - 63
     - in way 0, the bucket's overflow mark; written as 0 in ways 1 to 3 and ignored

A bank is either read by a lookup or written by the write queue in a cycle. The lookup
always wins, because a descriptor never waits. Each write covers the whole bucket, since
the macros have no write mask.

The two banks of a channel share one write-data bus. The channels are map 0 with bank 0,
banks 1 and 2, banks 3 and 4, banks 5 and 6, and bank 7 with map 1, so at most one write
per channel and five per cycle can happen.

After ``rst_n`` is released the table is swept: every bucket of every bank is written
with zeros, 256 cycles with all banks in parallel, while ``desc_tready`` stays low.

Write queue
-----------

The write queue holds up to 16 whole-bucket words with their bank and bucket. S6 builds
a word from its merged bucket word (see `Forwarding`_) with its own change, and enters
it into the queue at the end of the cycle. A new word of a bucket replaces any older
word of that bucket in the queue, because it already contains it. The queue therefore
holds at most one word a bucket, and its words can be written in any order.

In each cycle each channel writes the oldest pending word of its banks whose bank is not
read in that cycle. A word stays in the queue, marked written, for one cycle after its
write, because a lookup that read the bank one cycle before the write reaches S5 in that
cycle. It is then freed.

Every descriptor can write, because the descriptor carries no payload length and any
hit can refresh its entry's age, so the credit rule counts every descriptor in flight
against the queue. When a pending word has waited 16 cycles, ``desc_tready`` falls for
one cycle, which frees its bank seven cycles later.

Forwarding
----------

In S5 a lookup takes the queue's word for its bucket, pending or written in the
previous cycle, in place of the SRAM's. This covers every write built before the
lookup's S5 cycle that its SRAM read did not see:

* a word written two or more cycles after the read is still pending;
* a word written in the cycle after the read is kept for exactly that cycle;
* a write in the same cycle as the read cannot happen on the same bank.

The write that S6 builds in the cycle in which the lookup is in S5 enters the queue one
cycle too late for it. In S6 the lookup therefore also compares its bucket with the
newest write and, on a match, takes that word and repeats the tag compare on it. The
victim way is chosen only after this merge, so two installs of different connections
into one bucket in consecutive cycles take different ways.

Hazard set and park store
-------------------------

The hazard set has ``PARK_DEPTH`` entries (24; see `Sizing`_). An install
allocates one in S6 with the connection's hazard tag, bank and bucket. An entry is

* marked written when its bucket is written to its bank in a later cycle. Every word of
  that bucket written after the allocation already holds the install, because it
  replaced the install's word in the queue or was built from a word that held it;
* freed when it is written, no parked decision refers to it, and no descriptor parks on
  it in the same cycle.

In S5 each descriptor's hazard tag is compared with every held entry. In S6 the match
is qualified with the entries still held, and the tag is compared with the entry
allocated in the previous cycle, which S5 could not see. A TCP descriptor whose
decision is forward or steer and that matches is parked on the lowest matching entry.
An entry is never allocated in the cycle in which it is freed.

The park store is a ring of 64 records in the 64x28 macro with head and tail pointers.
A record is the handle, the action, the engine and the ``installed`` and ``hit`` flags in
the macro; the connection index, the hazard entry number and the ``closed``, ``full``
and ``unvalidated`` flags are held in registers addressed by the ring position. A park
that finds every older record already read ahead goes straight into the read-ahead FIFO
as well, so that a short park needs no read of the store. Parks write the macro first. Reads fill a four-record
FIFO of registers ahead of the head whenever the port is free. The oldest record is
released when its hazard entry is marked written, the S6 register holds no decision,
and the decision FIFO has at most six entries, which is the room the credit rule keeps
for a new descriptor. The release goes into the output register, or behind what the
decision FIFO holds. Releases are therefore in acceptance order, and every later forward or steer of
the connection is parked behind it. When the oldest record in the ring has had its install written for 16 cycles
without being released, read ahead or not, ``desc_tready`` falls for one cycle, which
makes a free S6 cycle seven cycles later and frees the store's port for its read. If a
FIFO backlog took that cycle and the record is still waiting after 32 cycles,
``desc_tready`` stays low until it leaves. Each hazard entry records the queue slot of its install word,
and is marked written when that slot is written after the allocation.

Descriptors whose protocol is not TCP do not read the table, which leaves the bank free
for queued writes.

Decision output
---------------

S7 has a 16-entry decision FIFO ahead of the output register. A decision from S6 goes
into the output register when the FIFO is empty and the output register is empty or
being taken, and into the FIFO otherwise; the FIFO's oldest entry goes into the output
register before any new decision. A release takes the place of a decision only in a cycle
with no decision in S6 and at most six FIFO entries, and queues behind the FIFO's
entries like one. Waiting for an
empty FIFO as well would starve a release for good while ``dec_tready`` is low part of
the time, because the FIFO then keeps a backlog. The pipeline never stops, so the FIFO, the
park ring, the hazard set and the write queue are protected by the credit rule.

Ingress credit rule
-------------------

``desc_tready`` is registered. It is high in the next cycle when the core is out of
reset and swept, ``enable`` is set, no starvation stall is pending, and each of the
hazard set, write queue, park ring and decision FIFO has at least 10 free entries.
At that moment up to six descriptors are in S0 to S5 that have not claimed their
resources, one can be accepted in this cycle and one in the next, and one decision in
the S6 register has not yet entered the FIFO: nine claims, and one entry of margin.

Control and crossings
---------------------

The APB registers are in the ``pclk`` domain. A command is carried to the core by a
toggle request through a two-flop synchronizer; the opcode, address, key select and
``DATA0`` to ``DATA3`` are held stable until it completes, and are taken in the core
with the synchronized request as their enable. The core carries out the command in
one cycle and returns a toggle acknowledgment, with the counters, slot, epoch, active map
and ``core_ready`` held stable, through a two-flop synchronizer into the ``pclk``
domain, where they are taken into the read registers with the synchronized
acknowledgment as their enable.

Each reset is synchronized into its own domain with asynchronous assertion. ``rst_n``
also has a reset synchronizer of its own on ``pclk`` (``u_core_reset_to_apb``), and
``presetn`` reaches the core through a two-flop synchronizer. The synchronizer's
output falls with ``rst_n`` without a clock, so the APB side reads it only through one
register, ``core_up_in_apb``, which every APB register then samples at the same edge.
The APB half of the handshake (request toggle, ``busy``, ``core_ready`` copy) is reset
by either reset, from the second ``pclk`` edge after ``rst_n`` falls however short the
reset. An acknowledgment that the core reset changes reaches the completion logic
through ``u_ack_sync`` no earlier than that edge, and the reset takes precedence there.
The core half (request and acknowledgment registers) is reset by either reset and stays
in reset until the APB half has been released: ``core_rst_n`` covers the reset itself,
the synchronizer's output, through ``u_core_up_to_core``, the time until the APB side
has taken it, and ``core_up_in_apb``, through ``u_apb_release_to_core``, the APB half's
own reset. The core half so never takes a request toggle left over from before a core
reset. The request path is one
register longer than the ``presetn`` crossing, so a ``presetn`` reaches the core half
before the toggle that it clears. ``desc_tready``, ``dec_tvalid`` and ``pt_out_valid`` are gated by the core's
reset synchronizer output, which falls with ``rst_n`` without waiting for a clock.

Floorplan
---------

The floorplan follows the data flow. Descriptors enter on the north edge, are hashed and
cookie-checked in the north band, read the banks in the macro row across the middle,
and are decided in the south band, whose decisions leave on the south edge. The
pass-through enters on the west edge and leaves on the east edge.

The outline is derived from the netlist by ``flow/floorplan.py``. With 25,241 um2 of
macros, 10,423 um2 of cells (the synthesized netlist of release 1.1 with scan flops counted)
and about 7,000 tap cells, 48% utilization with a die of 2.2:1 inside a 2.16 um margin gives a
core of 408.024 x 183.060 um and a die of 412.344 x 187.380 um (77,265 um2). That core is
recorded in the generator, and the generator stops when the recorded core no longer gives the
netlist 48% within a quarter of a point, so that a later change of the netlist is noticed
rather than absorbed into a new outline.

The ten tall macros fill one row flush with the west and east core edges, map 0, banks 0 to
7 and map 1 from west to east. They face each other in pairs (MY on the west, R0 on the east)
across five pin channels, so that every macro's pins, on its left edge, face into a channel:
address and controls at the top, write data in the middle and read data at the bottom. The
pinless edges of neighbouring pairs meet with 2 um between them under a placement blockage,
and the macros have a 1.08 um halo. The row leaves 408.0 - 307.4 = 100.6 um for the channels.

The channels are sized by their demand. At the first global route of release 1.1, with five
channels of 20.95 um, the busiest vertical layer of each channel used 22.7%, 34.3%, 75.4%,
45.6% and 25.1% of its tracks from west to east. The end channels serve one map and one bank,
while the centre channel also carries wires between the two bands near the middle of the
block. Each channel is given at least the plan's 16 um and enough width for that demand at
60% use, and the rest of the row is shared in proportion to demand, which gives 17.06, 17.71,
30.35, 18.25 and 17.17 um. The routed layout of release 1.1 shows that the centre channel's use
came mostly from cells placed in it: the placer had filled it to 41% with compare, table and
write queue cells from the middle of the south band, whose own wires then took the tracks
(``scripts/channel_demand.py`` counts the wires across each channel by kind). Every second
pair of placement rows in each channel is therefore blocked, which halves the cell density
that the placer's target allows there (``flow/taps.tcl``). The legalizer treats a partial
blockage as a full one and empties the channels, which broke the park loop by 199 ps, so
whole rows are blocked instead.

The bands share the 99.1 um of height that the row leaves in proportion to their horizontal
track demand at the same route (M2, M4 and M6, north 51.8%), which gives a south band of
47.5 um and a north band of 51.5 um. The north band holds more cells (6,584 against 4,491 um2
in release 1.1), but the cell density of both bands is under a third, so routing sets their
heights. The row spans y = 49.68 to 133.68 um. The park store macro sits in the south band
under the centre channel.

Apart from the two pass-through stages, which are fenced over bank 2 and bank 5 (see
``flow/passthrough.tcl``), the units are placed by the timing-driven placer with no region.
In the routed layout of commit 407c650 the ingress, flow hash and cookie lie in the north band
(mean x of 279, 299 and 363 um), the decision logic in the south band (x 293 um) and the APB
logic in the south-east corner, as planned. The placer put the hazard set in the north-west of
the north band (x 79 um) and the park logic in the south-west (x 102 um), not beside the park
store under the centre channel, and spread the table, compare and write queue over both bands
around the centre. Timing is met with that placement, so no region was added. A region
beside the park store that held both units was tried on the floorplan of release 1.0 and left
the park loop less slack after the clock tree (+16.4 against +30.5 ps), because the hazard
set's inputs, the hazard tag from the north band and the written flags from the write queue,
then cross the macro row instead (``runs/park_region.rst``). The placer spreads the cells
without buffering or sizing of its own, so that the buffer trees are built once, by the
repairs on the final places (``runs/buffering.rst``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``desc_*``
   * - south
     - ``dec_*``, ``scan_*``
   * - west
     - ``pt_in_*``
   * - east
     - ``pt_out_*``, and ``apb_*`` below the macro row

Signals are routed on M1 to M7. The pass-through crosses the macro row over the
channels and on the upper layers, which the macros leave free above M4.

Each channel's use of its tracks is read from a first global route that holds no
capacity back, and must stay at or under 70% on every layer from M2 to M7, so that close
to a third of the tracks stay free for the vias and jogs that reach the macro pins. The
route that guides the detailed router then holds back 10% of every layer and 40% of M4
to M6 in a 4 um strip outside each macro's pin edge, where the router had left shorts
without that reserve. The router counts a reserved track as a used one, so the reserved
route reads higher (the centre channel at 82% of M5) and has some overflow at the pin
edges, which the detailed route clears.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps at a 2.16 um pitch and M6 straps at
4.32 um, M7 straps of 0.544 um at a 10 um pitch, and M8 and M9 straps of 1.6 um at a 20 um
pitch, which are the block's supply pins and its feed points. M7 has twice the straps of
M8 because the park store, 6 um tall, lies under one M6 strap of each rail and draws about
3.8 mW in the workload: with M7 at 20 um its current ran up to 10 um along that strap and
its supply pins dropped 2.9%, against 1.3% elsewhere in the block. M6 reaches M8 only through
the M7 straps, because a via stack from M5 straight to M8 leaves M6 landing pads that merge
with the M6 straps into shapes wider than the M6 rules allow. The SRAMs' M4 supply pins
join M5 straps over each macro. The vias above M6 use wider cut pitches than the defaults,
which break the via spacing rules there. The static drop is limited to 3% of the supply on each rail, with 4 mW for each
256x256 macro, 2.5 mW for each 256x128 and 0.8 mW for the 64x28.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Port
     - Period
   * - func
     - ``core_clk``
     - ``clk``
     - 925.9 ps (A-step), 888.8 ps (B-step)
   * - func
     - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
   * - shift
     - ``scan_clk``
     - ``clk``
     - 10 ns
   * - shift
     - ``scan_pclk``
     - ``pclk``
     - 10 ns

The periods are written as 925.9 ps and 888.8 ps so that each is at or above its
frequency. Setup uncertainty is 28.2 ps and hold 8.4 ps in both steps. The SRAM clock
pins are on the register tree. Each SRAM has a buffer of its own, placed just above the
SRAM at its clock pin and driven from the input of the leaf buffer nearest that pin, so
that it is clocked at the depth of the registers around it and adds its 25 fF to no
register's leaf net. A leaf is a net that
drives registers; a net that drives only clock gates lies higher in the tree. The tree is
built for 50 ps of sink slew at the slow corner, and the clock pins are held to 60 ps at the
typical corner.

The tree is built from BUFx8, BUFx12f, BUFx16f and BUFx24 buffers with a BUFx24 root. On the
placement of release 1.0 that gave seven levels instead of eight, half the tree cells, about
36 ps less insertion delay at SS and 2,249 hold cells after the repair on the global routes
instead of 3,451, because less of each SRAM write-data path lies outside the shared part of
the tree (``runs/clock_tree_plan.rst``, ``runs/hold_trace.rst``). Each clock gate gets a
tree of its own below it, balanced against the ungated branches. The upper levels of the tree
keep the tree builder's double spacing at normal width, which keeps coupling off the part of
the tree that most paths share and costs about half a point of track use in the channels. No
wider rule is used: the kit gives no current limits against which a wider wire would be
needed, and the channels are the scarcest tracks of the block.

Clock gating
------------

Registers that load on a shared enable are clocked through an integrated clock gate rather
than holding their value through a multiplexer. Each gate is an instance of
``slb_clock_gate``, the wrapper of the kit cell ``ICGx1_ASAP7_75t_L``, so that gates are
instantiated behind a wrapper as the SRAMs and synchronizers are, and synthesis keeps them.
A gated register loads on every edge of its gated clock. The cell's latch takes the enable
while the clock is low, so the gated clock cannot glitch.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Group
     - Gates
     - Flops a gate
     - Enable
   * - write queue slot: word, bank and bucket
     - 16
     - 275
     - S5 holds a TCP descriptor, and the slot holds its bucket or, if none does, is the
       lowest free slot
   * - write queue slot: its row of the age order
     - 16
     - 16
     - S5 holds a TCP descriptor whose bucket has no word in the queue, and the slot is the
       lowest free slot or holds a word
   * - decision FIFO entry
     - 16
     - 77
     - the write pointer is at the entry and the FIFO has room
   * - park ring position: connection index, hazard entry, flags
     - 64
     - 21
     - a park is written at the position
   * - read-ahead record
     - 4
     - 50
     - a store read returns or a park goes straight to the read-ahead FIFO, and the
       FIFO's tail is at the record
   * - hazard entry: tag and queue slot
     - 24
     - 36
     - the entry is the lowest free entry
   * - hazard entry: held, written, park count
     - 23
     - 9
     - reset, or the entry is held or is the lowest free entry
   * - cookie key
     - 2
     - 128
     - reset, a key load of that key, or a slot advance that loads the staged secret into it
   * - staged secret
     - 1
     - 128
     - ``KEY_STAGE`` command
   * - command registers: opcode, address, key select, data, enable, timeout
     - 1
     - 147
     - a new request from the APB side
   * - event counter
     - 8
     - 32
     - reset, or the counter's event
   * - held counters
     - 1
     - 256
     - ``SNAPSHOT`` command
   * - held status: time and ready
     - 1
     - 13
     - command executed
   * - APB counter registers, on ``pclk``
     - 1
     - 256
     - APB reset, or the completion of a ``SNAPSHOT``

The RTL holds 178 gates. Entry 0 of the hazard set is the lowest free entry whenever it is not
held, so its state is clocked without a gate. Synthesis removes the ring position of each
read-ahead record, which only an assertion reads. The synthesized netlist (``make synth`` on the
RTL of release 1.1) has 178 gates in front of 9,791 of its 15,275 flops, and 54,655 cells
against 70,869 for release 1.0, because the hold multiplexers of the gated registers are gone.

Some enable registers are left on the free-running clock:

* the S0 ingress register (384 flops) loads on every accepted descriptor, which is every
  cycle in the workload, and its enable waits for ``desc_tvalid``;
* the decision output register (77 flops) loads in every cycle in which the output is free,
  which is every cycle while ``dec_tready`` is high, and its enable waits for ``dec_tready``;
* the APB ``DATA0`` to ``DATA3`` and response registers run on ``pclk``, which toggles at a
  tenth of the core clock's rate;
* single bits and short counters, such as the queue and hazard flags, the ring pointers,
  the sweep counter and the active map bit. The shadow map is held in its SRAM, whose chip
  enable already idles it.

Every gate's test enable is the port ``scan_en``. In shift every gate is therefore open and
every flop shifts on each edge of its clock. In functional mode ``scan_en`` is low and the
gates follow their enables.

A register with a synchronous reset (hazard entry state, cookie keys, event counters and the
APB counter registers) has its reset in the enable of its gate, so the gate is open while the
reset is asserted and the register resets as before. ``core_rst_n`` and ``apb_rst_n`` assert
without a clock, and the latch takes the change only while the clock is low, so an assertion
in mid-cycle cannot shorten a clock pulse.

A gate drives the clock of its registers, so it sits above them in the clock tree and sees
the clock edge earlier by the insertion delay below it. Its enable therefore has less of the
cycle than a register's data input would. Every enable in the table is decoded from
registers in a few levels of logic. Where the exact enable would wait for the S6 decision
(whose park closes the one-cycle hazard loop) or for ``dec_tready``, a wider enable is used
whose extra loads are never read: the write queue slot takes the S6 word for every TCP
descriptor, the hazard tags are loaded into the lowest free entry in every cycle, a
hazard entry's state is clocked in every cycle while it is held, and the decision FIFO entry
at the write pointer is loaded in every cycle while the FIFO has room. That entry counts as
held only once the pointer moves past it. The wider enables change
nothing that is seen at the ports, in any cycle.

Scan
----

Every register outside the reset synchronizers is a scan flop. There are 16 chains, 15 on
``clk`` and one on ``pclk``, between ``scan_in[i]`` and ``scan_out[i]`` on the south edge;
they shift at 10 ns with ``scan_en`` high. The flops are swapped for scan flops after the
floorplan and stitched by location after global placement, each ``clk`` chain in a
vertical stripe of the core, north along its west half and back south along its east
half. Within a stripe the flops behind one clock gate are taken as one group at their
centre, so that a chain enters each gate's branch once. Once the clock tree is built, each
chain is reordered leaf by leaf, so that the flops of one leaf buffer follow each other and
only about one hop in eight crosses between leaves. A hop between leaves carries their skew
into a path with no logic, and hold repair would otherwise buffer it. The gated branches
part from the free tree at the gates, so a hop between two of them shares the least of the
tree and needs the most hold repair. No chain ends on a synchronizer's first stage. After
stitching, each ``scan_in`` and ``scan_out`` port moves to the free M5 track of the south edge
nearest the first or last flop of its chain, so that no scan port drives across the core.

Sizing
------

``PARK_DEPTH`` is the number of hazard entries: 32 in the plan, 24 to 48 accepted.
Synthesis gave 72,941 cells at 32 and 70,688 at 24, against the 50,000 first estimated, so it
is set to 24, the accepted value nearest that estimate. The planned size is therefore about
71,000 cells at ``PARK_DEPTH`` 24, and the outline and the cell ceiling of 100,000 follow
from it. No function was cut and nothing was added to reach a size. The largest units are the table's read
merge and write selection (13,577 cells) and the write queue's 16 whole-bucket words
with their forwarding (13,082 cells); the figures are from the flow's first synthesis
at SS with LVT cells.

Release 1.1 puts the registers that load on a shared enable behind clock gates (see `Clock
gating`_), which removes their hold multiplexers: synthesis then gives 54,655 cells at
``PARK_DEPTH`` 24, 23% under the planned 71,000, with the same function and the same 15,275
registers. Release 1.1 kept the outline frozen at RTL freeze, at 46.3% starting utilization.
Release 1.2 derives the outline again from the gated netlist at 48% (see `Floorplan`_), which
shrinks the die from 80,079 to 77,265 um2.

Timing ECO
----------

The B-step reaches 888.8 ps by timing ECO on the routed A-step layout, under
``constraints/func_b.sdc``, which differs from the A-step constraints only in the period
and in the port delays that are shares of it. Logic, registers, macros, pins, the power
grid and the clock tree's cells and sinks stay as they are. A round repairs setup and hold
on extracted wires by sizing, threshold swaps, buffering and moving cells, then places
the changes, routes them and extracts again. Rounds go on until setup has 15 ps in hand,
which covers differences between the layout tool's extraction and the sign-off run's,
and hold is met. At most 4% of the A-step's instances (fill and taps not
counted) may be added, removed, resized, swapped or moved over all rounds, counted round
by round, so an instance touched in two rounds counts twice. Each round's worst and total
setup slack, worst hold slack, SLVT share and changes by kind go into the ECO's record.

The A-step layout gets the same rounds under its own constraints on its routed database
(``make route-eco``), before its final stage and before the B-step starts from it. The route
stage repairs hold and slew on estimated wires, and a few input ports read short of hold on
extracted wires; the A-step's rounds repair them there, with the same margins.

Ahead of those rounds, a hold removal stage (``make hold-removal``) takes out the hold buffers
that the routed layout does not need. It times both modes at SS, TT and FF on extracted wires,
and takes out a buffer only where every path through it keeps the 15 ps repair margin without
it, with buffers in series on one path losing their delay together. It reroutes their nets,
times the six scenes again and puts back every buffer on a path that fell under the margin.
The buffers between a data input and its first register stay, because the port budgets'
minimum delay of 0 is read differently by a session with one corner and by the rounds, which
load the slow and fast corners together. The stage's changes count against the A-step rounds'
4% of instances, of which it takes at most half.

After its rounds the A-step layout goes through a threshold recovery
(``flow/vt_recovery.tcl``): cells move from SLVT to LVT and from LVT to RVT, in order of
slack and in batches, where the setup slack at SS stays at least 20 ps under the B-step
constraints, which are tighter than the A-step's on every path, hold and the slew and
capacitance limits stay as they were, and no more ends fall under the margins. Clock tree
cells, clock gates and registers keep their threshold. A cell between a port and the first
register or SRAM moves only where 30 ps remain, because the layout tool's extraction reads the
long port nets faster than sign-off does (up to 10.2 ps on the pass-through inputs of the B-step). The swap keeps the footprint, so the
routes stay as they are, and the layout is filled again for the new implants. The B-step
then starts from the recovered layout with 20 ps in hand on every swapped cell, 5 ps more
than its own rounds ask for.
