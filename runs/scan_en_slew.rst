Slew on the scan_en tree
========================

``signoff run --only slack,clocks,electrical,power`` on the dev build of commit d2d85b4 (the
gated layout, 4 jobs) failed electrical at SS in both modes::

   fail slew/func/SS: 26 pins over; worst u_install.g_slot[6].u_word_gate.u_cell/SE 0.352 ns (at most 0.32)
   fail slew/shift/SS: 26 pins over; worst u_install.g_slot[6].u_word_gate.u_cell/SE 0.352 ns (at most 0.32)

All 26 pins are on one net of the ``scan_en`` tree, driven by the repair's BUFx2
``load_slew56432`` with 25 loads: the scan enables of 20 ``u_install.older`` flops and of
five write-queue clock gates. Setup and hold passed in every mode and corner (slack 39 of 39).

The functional constraints hold ``scan_en`` by case analysis. The layout tool then reads no
transition on its tree: a session on the routed, ECO and recovered databases of that build
read 0 ps at ``load_slew56432/Y`` with the functional constraints, where OpenROAD on the final
DEF and SPEF read 344.6 ps in both modes. Only the repairs at placement and on the global
routes see the tree (the layout hook lets them repair nets of ports under case analysis), and
detailed routing took this net from under their 10% margin to over the limit. Release 1.0 had
the same blind spot with more room (279.6 ps at worst).

Two changes followed (commit 8793e05):

- the repair on the global routes keeps a slew margin of 20% instead of 10%. On its own that
  left five scan enable pins of the decision unit at up to 320.5 ps on the final extraction
  (OpenROAD, dev build);
- the ECO rounds of both steps lift the case analysis on ``scan_en``, so that their repair on
  the routed wires sees the tree, and a round also runs while any pin is over its slew limit.
  The case analysis is set again before the rounds' closing reports.

The release run of 8793e05 gives the figures after the change (``release_1_1.rst``).
