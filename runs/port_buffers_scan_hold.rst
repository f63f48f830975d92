Port buffers and scan-clock crossings
=====================================

The first whole sign-off run on the routed layout (commit before the port buffers) failed three
checks. Structure listed 19 constant decision bits and 36 unread inputs that the interface
document defines as constant or ignored; two ``[[allow]]`` entries with that reason mended it.
The other two needed changes to the flow and the constraints.

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 375 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   FAIL  slack        36 of 39 items passed
           fail hold/shift/SS: -0.13249 ns (at least 0), u_control.request_address[0]$_DFFE_PP_/QN
           to u_control.cmd_map_address[0]$_DFFE_PP_/D; 149 of 32964 endpoints miss

Port buffers. Synthesis buffers a port only where it drives several loads, and the placement
repair removes buffers it finds unneeded, so most inputs reached their first register or gate
directly. The place stage now runs ``buffer_ports`` on every input and output before global
placement. ``scan_en``, under case analysis, keeps its buffer tree from the repair step.

Scan-clock hold. Every miss ran from a ``scan_pclk`` register of the command handshake into its
``scan_clk`` register in the core. The shift constraints created both scan clocks but bounded
nothing between them, so the synchronizer and held-data crossings were timed as synchronous paths,
which the functional mode never repairs. In shift the flops on them take their scan inputs, and
no chain crosses between the clocks, so the shift constraints now bound these paths to one scan
period with no hold check, as the functional constraints do for ``core_clk`` and ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``build/flow``)
     - After (``build/flow_b``)
   * - Worst setup slack after placement, ideal clocks
     - +29.0 ps
     - +6.4 ps
   * - Worst setup and hold slack after extraction, layout tool
     - +17.0 ps, +7.4 ps
     - +23.6 ps, +11.4 ps
   * - Design area
     - 39,463 um2
     - 39,500 um2
   * - SLVT share (own check)
     - 23.6%
     - 24.2%
   * - Port-register skew, worst of all corners and modes (own check)
     - +24.5 ps
     - +21.6 ps
   * - Router markers after detailed route
     - 0
     - 0

The first global route of the new layout reports 304 tracks of overflow, most of it on M6 over
the macro row and 119 tracks in the centre channel, whose busiest layer (M5) is at 80%. Repair and
detailed routing end with no marker, so this is listed as open under the congestion check rather
than fixed. The centre channel carries the read data of banks 3 and 4 beside the park store's
nets; moving the park store out from under the channel is the next change to try.
