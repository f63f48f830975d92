Daetra-SLB interface
====================

Daetra-SLB takes one TCP/IP descriptor a cycle from the packet parser, decides which
engine owns the descriptor's connection, and returns one decision a cycle to the
dispatcher. Established connections are found in an 8,192-entry connection table. New
connections are answered with a SYN cookie and installed only when a cookie comes back
in an ACK, so that a SYN flood fills no table entry. A 580-signal payload stream passes
through the block from west to east in exactly two cycles. Software programs the engine
map, the cookie secrets and the time base through an APB4 port.

This document gives what is seen at the ports and registers. The internal organisation
is in the design specification.

Ports
-----

All ports of the core interfaces are sampled and driven on the rising edge of ``clk``.
The APB port is sampled and driven on the rising edge of ``pclk``, which is asynchronous
to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.08 GHz (A-step) or 1.125 GHz (B-step). Scan shift clock in shift mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, up to 100 MHz. Scan shift clock of the APB chain in shift mode.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``desc_tvalid``
     - in
     - 1
     - clk
     - Descriptor valid (AXI4-Stream).
   * - ``desc_tready``
     - out
     - 1
     - clk
     - Descriptor ready. Low while ``rst_n`` is low, while the table is swept, while
       ingress is disabled, and while the credit rule stalls.
   * - ``desc_tdata``
     - in
     - 384
     - clk
     - Descriptor, see `Descriptor`_.
   * - ``dec_tvalid``
     - out
     - 1
     - clk
     - Decision valid.
   * - ``dec_tready``
     - in
     - 1
     - clk
     - Decision ready. May be low for any number of cycles.
   * - ``dec_tdata``
     - out
     - 96
     - clk
     - Decision, see `Decision`_.
   * - ``pt_in_valid``, ``pt_in_data``, ``pt_in_keep``, ``pt_in_last``, ``pt_in_user``
     - in
     - 1, 512, 64, 1, 2
     - clk
     - Payload stream from the packet buffer. It has no ready.
   * - ``pt_out_valid``, ``pt_out_data``, ``pt_out_keep``, ``pt_out_last``, ``pt_out_user``
     - out
     - 1, 512, 64, 1, 2
     - clk
     - The payload stream, delayed by exactly two cycles.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pstrb``, ``apb_pprot``
     - in
     - 1, 1, 1, 12, 32, 4, 3
     - pclk
     - APB4 requester signals. ``apb_pprot`` is ignored.
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - pclk
     - APB4 completer signals, all driven from ``pclk`` registers.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - Scan chain inputs. Chains 0 to 14 are clocked by ``clk``, chain 15 by ``pclk``.
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - Scan chain outputs. Tied low in the RTL, connected by scan insertion.

``dec_tdata`` is undefined while ``dec_tvalid`` is low, the other ``pt_out_`` signals
while ``pt_out_valid`` is low, and ``apb_prdata`` outside the completing cycle of a read.
The data registers behind them are not reset.

Descriptor
----------

A descriptor is transferred when ``desc_tvalid`` and ``desc_tready`` are both high.
IPv4 addresses are carried in the low 32 bits of the address fields, with the upper
96 bits zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 127:0
     - ``src_addr``
     - Source address
   * - 255:128
     - ``dst_addr``
     - Destination address
   * - 271:256
     - ``src_port``
     - Source port
   * - 287:272
     - ``dst_port``
     - Destination port
   * - 295:288
     - ``protocol``
     - IP protocol number; 6 is TCP
   * - 296
     - ``syn``
     - TCP SYN flag
   * - 297
     - ``ack``
     - TCP ACK flag
   * - 298
     - ``fin``
     - TCP FIN flag
   * - 299
     - ``rst``
     - TCP RST flag
   * - 300
     - ``ipv6``
     - Address family; carried only, not interpreted
   * - 303:301
     - ``mss_code``
     - MSS class chosen by the parser, encoded in the cookie
   * - 335:304
     - ``seq``
     - TCP sequence number; carried only
   * - 367:336
     - ``ack_number``
     - TCP acknowledgment number
   * - 383:368
     - ``handle``
     - Packet buffer handle, returned in the decision

The 5-tuple is bits 295:0, in this order, and is the input of the flow hash and of
the cookie function.

Decision
--------

A decision is transferred when ``dec_tvalid`` and ``dec_tready`` are both high. Every
accepted descriptor produces exactly one decision.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``handle``
     - The descriptor's handle
   * - 23:16
     - ``engine``
     - Engine that receives the packet; 0 for SYN-ACK and drop
   * - 25:24
     - ``action``
     - 0 forward, 1 SYN-ACK with cookie, 2 steer, 3 drop
   * - 57:26
     - ``cookie``
     - The SYN-ACK's initial sequence number; 0 for other actions
   * - 60:58
     - ``bank``
     - Connection index: bank, valid when ``hit`` or ``installed`` is set, else 0
   * - 68:61
     - ``bucket``
     - Connection index: bucket
   * - 70:69
     - ``way``
     - Connection index: way
   * - 71
     - ``hit``
     - The connection was found in the table
   * - 72
     - ``installed``
     - This descriptor installed the connection
   * - 73
     - ``released``
     - The decision was held in the park store and released
   * - 74
     - ``unvalidated``
     - Steered by a bucket's overflow mark, without a valid cookie
   * - 75
     - ``full``
     - Steered because the bucket had no free way for a validated connection
   * - 76
     - ``closed``
     - The descriptor closed (FIN) or removed (RST) its table entry
   * - 95:77
     -
     - Zero

Decision rules
--------------

The decision depends only on the descriptor, the table, the engine map, the cookie
secrets, the time slot, the epoch and the timeout, taken in descriptor order: every
descriptor sees the table as every earlier descriptor left it. Only the order of
decisions (see `Throughput and latency`_) and the ``released`` flag depend on timing.

#. A descriptor whose protocol is not 6 is steered to the map's engine (``action`` 2,
   no flag set). The table is neither read for its decision nor written.
#. A TCP descriptor whose connection is in the table (a hit) is forwarded to the
   entry's engine with ``hit`` set. A hit with ``rst`` removes the entry. A hit with
   ``fin`` on an open entry marks it closing. In both cases ``closed`` is set. Every
   hit whose entry's age differs from the current epoch refreshes the age.
#. A TCP miss with ``syn`` set and ``ack`` clear is answered with a SYN-ACK: ``action``
   1 and the cookie of the current time slot.
#. A TCP miss with ``ack`` set and ``syn``, ``fin`` and ``rst`` clear whose
   ``ack_number - 1`` is a valid cookie is a validated connection, and its engine is the
   map's. If its bucket has a usable way, the connection is installed there and the
   descriptor is forwarded with ``installed`` set. Otherwise it is steered with ``full``
   set, and the bucket's overflow mark is set.
#. Any other TCP miss is steered with ``unvalidated`` set when its bucket's overflow mark
   is set, and dropped otherwise (``action`` 3).

``closed`` is set only when the entry changes: an RST on a hit, or a FIN on an open
entry. An RST clears the whole entry to zero, but keeps the bucket's overflow mark. A
steer for a full bucket writes the bucket only when its overflow mark is clear. Closing
entries still hit; state 3 never hits.

A way is usable when it is free, closing, or expired (its age is ``timeout`` or more
epochs behind the current epoch, counted modulo 32, with ``timeout`` not 0). An entry
idle for 32 epochs therefore counts as current again. Of the usable ways the
lowest numbered is taken. An install that finds all four ways usable clears the
bucket's overflow mark. An expired entry still hits until it is replaced.

The map's engine for a descriptor is entry ``map_index`` of the active map (see
`Flow hash`_). The active map is the one in force when the descriptor reads it, two
cycles after it is accepted.

Flow hash
---------

The flow hash is a Toeplitz hash of the 296-bit 5-tuple ``T`` (descriptor bits 295:0)
with the fixed 398-bit key ``K`` below, whose bits above those written are zero. Output bit ``j`` of the 103-bit hash ``H`` is
the parity of ``T[i] & K[i + j]`` over ``i`` from 0 to 295.

::

   K = 0x2829b003210108082a115c70220081481b04001206001604f123311911a148000424e86006446924300810041142d4d122

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``H``
     - Use
   * - ``bank``
     - 2:0
     - Table bank
   * - ``bucket``
     - 10:3
     - Bucket in the bank
   * - ``tag``
     - 58:11
     - 48-bit tag stored in the entry
   * - ``hazard_tag``
     - 90:59
     - 32-bit tag compared in the hazard set
   * - ``map_index``
     - 102:91
     - Engine map entry

Two connections with the same bank, bucket and tag are taken as one connection.

Cookie
------

The cookie is ``{slot[4:0], mss_code[2:0], mac[23:0]}``. The MAC is a keyed
add-rotate-xor function of the 5-tuple, the slot ``t`` and the MSS code ``m``, keyed
with the 128-bit secret ``S = key[t[0]]``, with words ``s0`` (bits 31:0) to ``s3``.
All arithmetic is modulo 2^32 and ``rotl`` rotates left.

Message words: ``w0`` to ``w3`` are ``src_addr`` bits 31:0 to 127:96, ``w4`` to ``w7``
are ``dst_addr`` likewise, ``w8 = {src_port, dst_port}`` and
``w9 = {protocol, t, m, 16'h0000}``.

#. Load: ``x[j] = w[j] ^ s[j mod 4]`` for ``j`` from 0 to 7, then ``x[0] ^= w8`` and
   ``x[1] ^= w9``.
#. Rounds ``r`` = 1 to 4, with rotations ``R = (7, 12, 19, 25)``:
   ``x'[j] = rotl(x[j] + x[(j+1) mod 8], R[r]) ^ x[(j+3) mod 8] ^ s[(j+r) mod 4]``
   for every ``j`` at once.
#. ``mac = (x[0] ^ x[1] ^ ... ^ x[7])[23:0]``.

A SYN-ACK's cookie uses the current slot and the descriptor's ``mss_code``. A check
takes ``c = ack_number - 1``, ``t = c[31:27]`` and ``m = c[26:24]``. The cookie is
valid when ``t`` equals the current slot or the slot before it (modulo 32) and ``c``
equals the cookie computed from the tuple, ``t`` and ``m``.

The slot, epoch and secrets that a descriptor uses are those in force when it enters
the second pipeline stage, one cycle after it is accepted. The timeout is the one in
force four cycles after it is accepted.

Time base and secrets
---------------------

The 5-bit time slot and the 5-bit epoch advance only by command. On ``SLOT_ADVANCE`` the
slot increments, and a staged secret, if one is armed, is loaded into
``key[new_slot[0]]``, the secret of the new slot, which was last used two slots
earlier. Cookies of the current and the previous slot therefore stay valid across
every rotation. ``KEY_LOAD`` writes either
secret at once and is meant for initialisation. After ``rst_n`` both secrets, the slot
and the epoch are zero.

The slot is 5 bits wide, so a cookie passes its check again 32 and 33 slot advances
after it was issued, unless the secret of its slot's parity has been replaced in
between. Software that stages a new secret before every ``SLOT_ADVANCE`` never meets
this.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Accepted descriptors
     - one a cycle while no stall condition holds
   * - Latency, pins to pins, decision FIFO empty and descriptor not parked
     - exactly 8 cycles (bound 9)
   * - Pass-through latency
     - exactly 2 cycles
   * - Decision order
     - per 5-tuple, the order of acceptance among forwards and steers; otherwise
       acceptance order, except that a parked descriptor leaves after later descriptors
       of other connections. Descriptors of different 5-tuples that are taken as one
       connection may leave in either order. A SYN-ACK or drop is never parked, so it
       can leave ahead of earlier parked decisions of its own connection (after an RST,
       for example)
   * - Release of a parked decision
     - within 32 cycles of becoming the oldest parked decision with its install
       written, while ``dec_tready`` is high and the decision FIFO is empty
   * - Ingress cycles lost to a parked descriptor
     - at most one a parked descriptor, under the same conditions

``desc_tready`` falls for the credit rule when fewer than 10 entries are free in any
of the hazard set, write queue, park store or decision FIFO. It falls for one cycle
when a queued table write has waited 16 cycles for its bank, and for one cycle when
the oldest parked decision has been releasable for 16 cycles. A parked decision still
waiting after 32 cycles holds ``desc_tready`` low until it leaves. A backlog in the
decision FIFO left by a low ``dec_tready`` drains one entry in each cycle in which no
new decision arrives.

Descriptors of a connection whose install has been decided but whose hazard entry is
still held are parked: their decisions wait in the park store until the install has
been written to its bank, and leave in acceptance order. SYN-ACKs, drops and
non-TCP steers are never parked. A descriptor of another connection whose hazard tag
equals a held entry's is parked as well (an alias); its decision is unchanged, only
delayed.

Registers
---------

Registers are 32 bits wide at word addresses. Every access takes one wait state
(``apb_pready`` rises in the second cycle of the access phase). Writes honour
``apb_pstrb`` byte by byte, and bytes of ``COMMAND`` that ``apb_pstrb`` leaves out are
taken as 0. Reads and writes of unmapped addresses complete with ``apb_pslverr`` and
have no effect. An address with bit 1 or bit 0 set is unmapped. Writes of RO registers
complete without ``apb_pslverr`` and have no effect. Bits that the table does not name
read 0 and ignore writes. ``apb_pprot`` is ignored.

After ``presetn`` every register reads 0 except ``ID`` and ``STATUS.core_reset``, while
the core keeps the enable and timeout that it last received. A later ``CONTROL`` write
that leaves out byte 0 therefore sends ``enable`` 0.

.. list-table::
   :header-rows: 1
   :widths: 10 15 8 67

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x534C_4201
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``busy``: a command is in flight. bit 1 ``core_ready``: the core is out of
       reset and its table sweep is done, as seen at the last command completion. It is
       cleared by either reset. bit 2 ``aborted``: a core reset came before the last
       command's completion; the core may have carried the command out before the
       reset. bit 3 ``core_reset``: the core is in reset, as seen through the APB side's
       synchronizer.
   * - 0x008
     - ``CONTROL``
     - RW
     - bit 0 ``enable``: ingress enable. bits 12:8 ``timeout`` in epochs (0: entries
       never expire). A write is a command: it is sent to the core like ``COMMAND``.
   * - 0x00C
     - ``COMMAND``
     - WO
     - bits 3:0 opcode, bits 15:8 map word address, bit 16 key select; reads 0
   * - 0x010 to 0x01C
     - ``DATA0`` to ``DATA3``
     - RW
     - 128-bit staging data for map words and secrets; ``DATA0`` is bits 31:0
   * - 0x020
     - ``TIME``
     - RO
     - bits 4:0 slot, bits 12:8 epoch, bit 16 active map, bit 17 secret armed; as
       taken at the last command completion
   * - 0x040 to 0x05C
     - ``COUNT0`` to ``COUNT7``
     - RO
     - counters as taken by the last ``SNAPSHOT``: accepted descriptors, decisions
       sent, forwards, SYN-ACKs, steers, drops, installs, parks. Forwards, SYN-ACKs,
       steers and drops count decisions as they are sent on ``dec_``, and installs and
       parks as they are decided. Each wraps at 2^32

.. list-table:: Commands
   :header-rows: 1
   :widths: 10 20 70

   * - Opcode
     - Name
     - Action in the core
   * - 1
     - ``MAP_WRITE``
     - The shadow map's word at the address is written with ``DATA0`` to ``DATA3``. Map
       entry ``i`` of the word is bits ``8i+7:8i``; the word holds entries
       ``16 * address`` to ``16 * address + 15``.
   * - 2
     - ``MAP_SWAP``
     - The two maps change roles: the shadow map becomes active, and the map that was
       active becomes the shadow, with its contents kept.
   * - 3
     - ``KEY_STAGE``
     - ``DATA0`` to ``DATA3`` are staged as the next secret and armed.
   * - 4
     - ``SLOT_ADVANCE``
     - The slot increments, and an armed secret is loaded as described above.
   * - 5
     - ``EPOCH_ADVANCE``
     - The epoch increments.
   * - 6
     - ``SNAPSHOT``
     - The counters are copied into ``COUNT0`` to ``COUNT7``.
   * - 7
     - ``KEY_LOAD``
     - ``DATA0`` to ``DATA3`` are written into ``key[bit 16]`` at once. The staged
       secret and its armed bit are kept.

A write to ``COMMAND`` or ``CONTROL`` while ``busy`` is set, while the core is in reset,
or (for ``COMMAND``) with an opcode not in the table completes with ``apb_pslverr`` and
has no effect. Otherwise ``busy`` is set in the cycle after the write, the command is
carried out in one core cycle, and ``busy`` clears when its acknowledgment returns, at
most 4 ``pclk`` cycles after the write completes, for every ``pclk`` up to 100 MHz with
``clk`` at 1.08 or 1.125 GHz. ``TIME`` and ``STATUS.core_ready``
are taken at every completion. Writes of ``DATA0`` to ``DATA3`` while ``busy`` is set
complete with ``apb_pslverr`` and have no effect, so that the staged data stays stable
while the core reads it.

After ``rst_n`` the active map is map 0 and its contents are unknown. Software must
write every word of the shadow map, swap, and only then set ``enable``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A lookup and a queued write on one bank
     - The lookup reads the bank; the write waits. The lookup's decision includes the
       queued write, because queued and just-written bucket words are forwarded.
   * - Two writes to one bucket
     - The later write is built from a bucket word that already holds the earlier one,
       and replaces it in the queue. Both updates are kept, including back-to-back
       installs of two connections into one bucket.
   * - A park and a release in one cycle
     - The park is written to the park store; the release is taken from the read-ahead
       records. A park store read waits for a cycle without a park.
   * - A park decision and an allocation in one cycle
     - A descriptor can park on a hazard entry and allocate another in the same cycle.
       The next descriptor sees the new entry.
   * - A hazard entry freed while a descriptor of its connection is in flight
     - An entry is never freed in a cycle in which a descriptor parks on it. A
       descriptor that matched a freed entry one stage earlier is not parked, and
       leaves after every decision released from that entry.
   * - ``MAP_SWAP`` against lookups
     - Descriptors that read the map after the swap use the new map. Installed
       connections keep the engine stored in their entry. Steered descriptors (non-TCP,
       ``full`` and ``unvalidated``) take the new map's engine, so a steered connection
       can change engine at a swap.
   * - ``MAP_WRITE`` against lookups
     - Only the shadow map is written, which no lookup reads.
   * - ``SLOT_ADVANCE`` or ``KEY_STAGE`` against outstanding cookies
     - Cookies of the current and previous slot stay valid. A cookie two slots old
       fails its check.
   * - ``EPOCH_ADVANCE`` against lookups
     - Descriptors decided after the command compare ages with the new epoch.
   * - ``CONTROL`` with ``enable`` cleared during traffic
     - ``desc_tready`` falls; descriptors already accepted complete.
   * - APB access against a core reset
     - The APB side takes ``rst_n`` through its synchronizer. A ``COMMAND`` or
       ``CONTROL`` write whose first access cycle ends less than one ``pclk`` cycle after
       ``rst_n`` falls is accepted, and one that ends one to two cycles after can be
       accepted or refused with ``apb_pslverr``. Later writes are refused until
       ``STATUS.core_reset`` reads clear, three to four ``pclk`` cycles after ``rst_n``
       rises, and a write whose first access cycle ends in that window can also have
       either outcome.
       A command that was accepted and whose ``busy`` is still set at the first ``pclk``
       edge after ``rst_n`` falls (at the second, where the synchronizer resolves late) is
       discarded, with ``STATUS.aborted`` set; one that completes at that edge keeps its
       completion.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock.
``rst_n`` also has a reset synchronizer on ``pclk``, which resets the APB half of the
command handshake within three ``pclk`` cycles after ``rst_n`` falls and holds it until
three to four cycles after ``rst_n`` rises, however short the reset. ``presetn`` reaches the
core half through a two-flop synchronizer. The core half is reset by either reset and is
released only after the APB half, so that a command that completed before a reset is
never carried out again after it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core pipeline, table state, hazard set, write queue, park ring, decision
       FIFO, counters, slot, epoch, secrets, active map and ``CONTROL`` copy in the core
       are reset. ``desc_tready``, ``dec_tvalid`` and ``pt_out_valid`` are low from the
       moment ``rst_n`` falls. Decisions in flight are lost. After release, the table is
       swept to free entries in 256 cycles, during which ``desc_tready`` stays low, and
       ingress stays disabled until software sets ``enable``. The APB registers other
       than ``STATUS`` keep their values. A command in flight is discarded or completes
       as given under Requests that meet.
   * - ``presetn`` alone
     - APB registers are reset, and the core half of the command handshake is reset. A
       command in flight is carried out if the core took it before the reset reached
       the core half, about three core cycles after ``presetn`` falls, and discarded
       otherwise; its completion is not recorded either way. The core keeps running
       with its configuration.
       ``apb_pready`` is low from the moment ``presetn`` falls.
   * - both
     - Both of the above.

The minimum length of either reset is 40 ns, at every ``pclk`` up to 100 MHz. That is
more than the three ``clk`` periods that the core's synchronizers need to see either
reset, and the APB side holds each reset from its own synchronizer for at least one
``pclk`` edge, so the crossing sets no lower bound on ``pclk``. The first APB access may
start in the first ``pclk`` cycle after ``presetn`` is released. ``desc_tready`` rises
no earlier than 258 cycles after ``rst_n`` is released and ``enable`` is written.
