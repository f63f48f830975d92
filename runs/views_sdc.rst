Self-contained view constraints
===============================

The hand-off constraints used to be copies of the project's functional and shift constraints.
Those source the sign-off command's helper by an absolute path of the build machine and call its
``at_mean_arrival`` procedure, which looks up in the layout the register whose clock arrival is
nearest the mean of its clock and returns ``-clock CLOCK -reference_pin PIN`` for every port
delay. A chip team's timing tool has neither the helper nor the path, so it could not read them.

``make views`` now writes the constraints with ``flow/views_sdc.tcl``, in one layout-tool session
for each mode and corner. The session reads the final database, its SPEF, that corner's libraries
and the project's constraints, with the clock tree propagated, calls ``at_mean_arrival`` for each
clock as the constraints do, and writes the constraints again with the register's clock pin named
in every port delay and the helper's lines left out. The first lines of each file say that it is
generated, by what and from which layout. The late and early clock arrival at the named pin is
given as a comment. ``scripts/views_readback.tcl`` reads the new files and fails on any view
constraint file that sources a file or names the helper.

Runs
----

All runs used the release A-step layout (``flow/final`` of the release run, read-only), 4
threads, and wrote to this worktree's build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
   * - ``make views VIEW_FINAL=<release>/flow/final/daetra_slb``
     - the six constraint files, the three model inputs, the three models, the abstract and the
       logical netlist; every session ended with pass
   * - six pairs of layout-tool sessions, one pair for each mode and corner
     - the release database and SPEF timed once under the project's constraints and once under
       the generated file, both read after the SPEF; worst setup and hold, and the worst slack of
       every path from an input port and to an output port
   * - ``make views-readback``
     - the readback of these views, under the generated slow functional constraints
   * - ``make views-readback-bad``
     - the readback's block step on a views folder whose slow functional file is a copy of
       ``constraints/func.sdc``

The comparison sessions were run from a scratch script in the build folder, which is not part of
the project.

Generated against project constraints
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, project / generated (ps)
     - Hold WNS, project / generated (ps)
     - Port paths compared
     - Largest difference (ps)
   * - functional, slow
     - 22.18 / 22.18
     - 19.97 / 19.97
     - 3654
     - 0.00
   * - functional, typical
     - 158.10 / 158.10
     - 17.61 / 17.61
     - 3654
     - 0.00
   * - functional, fast
     - 215.96 / 215.96
     - 8.30 / 8.30
     - 3654
     - 0.00
   * - shift, slow
     - 5016.27 / 5016.27
     - 20.37 / 20.37
     - 3648
     - 0.00
   * - shift, typical
     - 5299.35 / 5299.35
     - 18.01 / 18.01
     - 3648
     - 0.00
   * - shift, fast
     - 5458.56 / 5458.56
     - 8.70 / 8.70
     - 3648
     - 0.00

Every figure agrees to 0.01 ps, as do the worst slacks of all port paths. The sessions under the
generated files had no ``at_mean_arrival`` procedure defined, since nothing sourced the helper.

The registers named differ by corner, which is why there is one file for each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` and ``scan_clk``
     - ``apb_clk`` and ``scan_pclk``
   * - slow
     - ``u_compare.s5_tag[3]$_DFF_P_/CLK``, 345.17 / 299.59 ps
     - ``u_control.data[70]$_DFFE_PP_/CLK``, 148.78 / 126.24 ps
   * - typical
     - ``u_table.s4_word[179]$_DFF_P_/CLK``, 259.53 / 226.35 ps
     - ``u_control.data[57]$_DFFE_PP_/CLK``, 112.80 / 96.43 ps
   * - fast
     - ``u_compare.s5_word[243]$_DFF_P_/CLK``, 211.20 / 185.00 ps
     - ``u_control.count_value[200]$_DFFE_PP_/CLK``, 92.25 / 79.45 ps

Numbers or a named register
---------------------------

A first version wrote each port delay as a number: the budget plus the late arrival of the
named register for a maximum input delay and the early one for a minimum, and the budget less
the arrival for an output. At SS the worst setup and hold were the same as the project's and
every input path agreed within 0.01 ps, but the output paths did not. With the early arrival for
the maximum output delay the numbers read the outputs up to 17.80 ps worse (``pt_out_data[368]``),
and with the late one up to 33.80 ps better (``dec_tdata[13]``). With a reference pin the timer
credits the part of the clock tree that the launching register shares with the named one, and a
number has no clock path to share. The files therefore name the register, which any SDC reader
takes, and give the arrival as a comment.

The register depends on when the helper is called
-------------------------------------------------

The helper picks the register from the arrivals that the session has when the constraints are
read. The final stage, and the readback and the models before this change, read the
constraints before the SPEF, and there the project's constraints picked
``u_decision.s6_decision[58]$_DFF_P_`` for ``core_clk`` at SS, whose early arrival is 10.3 ps
later than that of ``u_compare.s5_tag[3]$_DFF_P_``, the register picked with the SPEF read. In
that order the project's constraints gave a hold WNS of 30.31 ps at SS against 19.97 ps in the
other. The generator reads the SPEF first, so that the register is picked on the extracted clock
tree. The comparison above reads both files in the same order.

At FF with the SPEF read first the project's constraints give a hold WNS of 8.30 ps on
``pt_in_data[494]``, under the flow's hold margin of 15 ps, where the final stage, which reads
the constraints first and loads SS and FF together, reports 14.3 ps. This concerns the project's
constraints, not the views, and is left open.

Readback
--------

``make views-readback`` passed on these views: every view links with 1,769 signal pins and two
supply pins, and every listed port fits its budget in the view and in the netlist. The block step
read ``daetra_slb_func_slow.sdc``::

   Netlist with SPEF, slow corner: setup WNS 22.3 ps (TNS 0.0), hold WNS 20.0 ps (TNS 0.0);
   clock arrival at the reference register 322.3 ps (core_clk), 137.5 ps (apb_clk).
   The view's slack less the netlist's is at most 23.7 ps in setup (pt_in_data[261]) and
   26.7 ps in hold (pt_in_valid).
   views_readback: pass; every port listed fits its budget in the view and in the netlist

The latency that the view step adds to each budget is now the mean of the late and early clock
arrival at the named register, measured in the readback's own session, in place of the helper's
mean over all registers (322.2 ps in the release readback). The three models came out
byte-identical to those of the release run, since the port delays do not enter a model.

``make views-readback-bad`` failed as it must::

   FAIL: views_readback: build/flow/views_bad/daetra_slb_func_slow.sdc line 29: not
   self-contained: source /opt/signoff/sdc.tcl

Not done
--------

The B-step views (``make views-b``) were not written or read back with the new files. Only the
slow corner is read back, as before. No timing tool other than the layout tool and OpenSTA read
the generated files, so acceptance by the chip team's own tools is assumed from the files using
only standard SDC commands. The pin names are escaped for the bus brackets in the flat instance
names (``s5_tag\[3\]``), which OpenSTA needs and other readers were not tried on.
