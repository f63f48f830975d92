Power breakdown without the SRAMs
=================================

Every figure below comes from the release run, one run of ``make signoff`` on a clean checkout
of commit 47b5e3a (``signoff_whole_i.rst``), unless a line names another source. That run's
per-instance power table holds 75.325 mW for the A-step at TT in the workload, 33.545 mW of it in
the 11 SRAMs and 41.781 mW in everything else. The 113.1 mW that the sign-off records adds the SRAM
powers of the specification (71.3 mW in all), and its split of the rest (clock network 10.79 mW,
sequential 22.73 mW, combinational 8.27 mW) is the same 41.78 mW. Figures are rounded to 1 uW, so
rows add up to their totals within 0.002 mW.

``scripts/power_breakdown.py report`` reads the per-instance table, the final netlist, the layout
database, the TT parasitics, the workload activity and the port loads of that run, all passed as
arguments, and sorts each cell by its name into the kinds that ``scripts/cell_breakdown.py`` uses.
It fails when the table and the netlist do not hold the same cells, when a line of the table is
short or its parts do not add up, or when any kind is left over. The A-step was measured with
``RUN`` set to the A-step folder of the release run's sign-off::

   python3 scripts/power_breakdown.py report --instances $RUN/power/instances.tsv \
     --netlist $RUN/layout/final.v --odb $RUN/layout/final.odb --spef $RUN/parasitics/TT.spef \
     --activity $RUN/activity/activity.tcl --sdc $RUN/power/ports.sdc --loads build/power/loads.tsv \
     --work build/power/a

Register clock pins
-------------------

The registers' internal power was split in an OpenROAD session of the script's own
(``scripts/power_breakdown.tcl``) on the same layout, TT Liberty of all three thresholds, TT
parasitics, port loads and activity. Each register's power was read once as it is, and matched
the table to within 0.001 uW on all 15,267 registers. Then every register pin except ``CLK``
(61,068 pins: D, SI, SE, the set and reset inputs and QN) was given zero toggles with its duty
kept, and the internal power read again. What is left is the part that the clock causes alone,
19.746 mW of the 20.967 mW of register internal power (94%). The rest of the registers' power
(data-driven internal power, the switching power of their outputs, leakage) is 2.980 mW.

Power by kind
-------------

.. list-table:: A-step, TT, workload, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - clock tree buffers (with the 11 SRAM clock buffers)
     - 1,134
     - 3.930
     - 6.856
     - 0.003
     - 10.788
     - 25.8%
   * - register clock pins
     - 15,267
     - 19.746
     - 0
     - 0
     - 19.746
     - 47.3%
   * - registers, the rest
     - 15,267
     - 1.221
     - 1.720
     - 0.039
     - 2.980
     - 7.1%
   * - combinational logic of synthesis
     - 52,101
     - 0.603
     - 2.934
     - 0.152
     - 3.690
     - 8.8%
   * - port buffers
     - 1,680
     - 0.417
     - 2.024
     - 0.002
     - 2.442
     - 5.8%
   * - repair, hold
     - 3,802
     - 0.082
     - 0.073
     - 0.006
     - 0.161
     - 0.4%
   * - repair, setup buffering
     - 13,718
     - 0.150
     - 1.306
     - 0.193
     - 1.649
     - 3.9%
   * - repair, logic rebuilt
     - 4,447
     - 0.016
     - 0.024
     - 0.066
     - 0.106
     - 0.3%
   * - repair, slew, capacitance and fanout
     - 170
     - 0.027
     - 0.189
     - 0.002
     - 0.218
     - 0.5%
   * - tie cells
     - 6
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - everything but the SRAMs
     - 92,325
     - 26.192
     - 15.126
     - 0.463
     - 41.781
     - 100%
   * - SRAMs (per-instance table)
     - 11
     -
     -
     -
     - 33.545
     -
   * - whole block
     - 92,336
     -
     -
     -
     - 75.325
     -

The clock costs 30.5 mW of the 41.8 mW: 10.8 mW in the tree and 19.7 mW in the registers' clock
pins. Data-driven power is small by comparison, because most registers seldom change in the
workload. Hold buffers draw 0.16 mW, so removing hold repair would save little power, whatever it
gives back in area. Leakage is 0.463 mW in all, 1.1% of the non-SRAM power.

.. list-table:: Leakage by threshold voltage, A-step, TT
   :header-rows: 1

   * - Threshold
     - Cells
     - Leakage (mW)
   * - LVT (``_L``)
     - 71,821
     - 0.099
   * - RVT (``_R``)
     - 0
     - 0
   * - SLVT (``_SL``)
     - 20,504
     - 0.364

Power by unit
-------------

Registers keep their unit in their names. Every other cell takes the unit that owns most of the
registers, SRAMs and output ports that it reaches, traced forward through other cells up to the
first of these, with each endpoint counted once. An SRAM counts for the unit that holds it (the
eight banks for ``u_table``). Cells that reach only output ports form the row "output ports". No
cell was left unassigned.

.. list-table:: A-step, TT, workload, mW
   :header-rows: 1

   * - Unit
     - Clock pins
     - Registers, rest
     - Combinational
     - Clock tree
     - Repair
     - Port buffers, ties
     - Total
   * - ``u_install``
     - 6.411
     - 0.045
     - 0.115
     - 3.825
     - 0.135
     - 0
     - 10.531
   * - ``u_passthrough``
     - 1.430
     - 2.431
     - 1.624
     - 0.797
     - 0.866
     - 1.352
     - 8.500
   * - ``u_cookie``
     - 2.562
     - 0.221
     - 0.304
     - 1.348
     - 0.046
     - 0
     - 4.480
   * - ``u_decision``
     - 2.037
     - 0.028
     - 0.035
     - 1.061
     - 0.044
     - 0
     - 3.206
   * - ``u_park``
     - 2.111
     - 0.004
     - 0.022
     - 1.041
     - 0.016
     - 0
     - 3.194
   * - ``u_hazard``
     - 1.623
     - 0.034
     - 0.083
     - 0.822
     - 0.074
     - 0
     - 2.635
   * - output ports
     - 0
     - 0
     - 0.937
     - 0
     - 0.509
     - 1.077
     - 2.523
   * - ``u_compare``
     - 0.963
     - 0.072
     - 0.094
     - 0.516
     - 0.077
     - 0
     - 1.722
   * - ``u_control``
     - 0.983
     - 0.007
     - 0.015
     - 0.531
     - 0.006
     - 0.001
     - 1.545
   * - ``u_hash``
     - 0.735
     - 0.083
     - 0.283
     - 0.375
     - 0.035
     - 0
     - 1.512
   * - ``u_table``
     - 0.399
     - 0.026
     - 0.163
     - 0.203
     - 0.283
     - 0
     - 1.074
   * - ``u_ingress``
     - 0.472
     - 0.026
     - 0.006
     - 0.231
     - 0.031
     - 0.013
     - 0.779
   * - ``u_map``
     - 0.018
     - 0.002
     - 0.007
     - 0.040
     - 0.013
     - 0
     - 0.080

``u_install`` holds 4,752 registers, almost all of them install words that change a few times
in the run, so its power is nearly all clock. The pass-through stream is the only unit whose
data power is large (2.4 mW in its registers, 1.6 mW in logic, 1.4 mW in its input buffers).

Registers that load on an enable
--------------------------------

``scripts/power_breakdown.py loads`` elaborates the RTL with Yosys (``read_slang``, ``proc``, the
memories inside the units mapped to flops as synthesis does, ``opt_dff``), takes each flop with an
enable (``$dffe``, ``$sdffe``, ``$sdffce``; a synchronous reset that wins over the enable counts as a
load too) and writes the elaborated design back out. The testbench's workload run
(``+test=workload``, seed 1, 0.9259 ns) is then built with Verilator on that design, with
``scripts/power_probe.sv`` bound into ``daetra_slb`` from outside the testbench. The probe counts
the cycles in which each distinct load condition is true. The run passed twice, with the same
figures as the release run's activity simulation of the netlist (72,039 core cycles, marks at
55,795 and 65,277 ns). The first run counts the whole run, over which the activity of the power
table was also taken. The second counts only the 10,240 cycles between the two marks, where a
descriptor arrives in every cycle.

The RTL has 10,074 enable flops and 5,253 others. 10,041 of the enable flops are in the netlist,
every one of them named ``$_DFFE_``. Synthesis found an enable in 261 more (``u_cookie.key``,
``u_cookie.key_armed``, ``u_decision.fifo_read``), whose load share was not measured. One flop of
``u_decision.s6_decision`` in the netlist has no flop in the elaborated RTL, where it is constant.

A gate that stops the clock of a group in the cycles without a load removes the clock-pin power
of those cycles, so the saving is the clock-pin power of each flop times one less its own load
share over the whole run. The switching power of the flops' clock pin capacitance (Liberty ``CLK``
capacitance, 0.5 C V^2 per toggle at the annotated clock rate) would be saved at the same rate; it
is given apart, as an estimate, since the wire of the leaf nets is not in it.

.. list-table:: Enable flops by unit, A-step, power in mW
   :header-rows: 1

   * - Unit
     - Registers
     - With an enable
     - Load share, run
     - Load share, between marks
     - Power now
     - Clock pins
     - Saving, clock pins
     - Saving, pin load (estimate)
   * - ``u_install``
     - 4,752
     - 4,688
     - 1.9%
     - 6.2%
     - 6.369
     - 6.325
     - 6.207
     - 1.196
   * - ``u_park``
     - 1,560
     - 1,550
     - 0.3%
     - 0.3%
     - 2.102
     - 2.098
     - 2.091
     - 0.402
   * - ``u_decision``
     - 1,510
     - 1,314
     - 6.9%
     - 11.8%
     - 1.790
     - 1.776
     - 1.656
     - 0.318
   * - ``u_hazard``
     - 1,207
     - 1,080
     - 3.4%
     - 3.4%
     - 1.464
     - 1.455
     - 1.407
     - 0.271
   * - ``u_control``
     - 1,193
     - 914
     - 4.5%
     - 0.0%
     - 0.627
     - 0.622
     - 0.617
     - 0.122
   * - ``u_ingress``
     - 353
     - 351
     - 15.6%
     - 100%
     - 0.496
     - 0.470
     - 0.396
     - 0.077
   * - ``u_cookie``
     - 1,939
     - 133
     - 0.0%
     - 0.0%
     - 0.180
     - 0.180
     - 0.180
     - 0.035
   * - ``u_table``
     - 298
     - 10
     - 0.4%
     - 0.0%
     - 0.014
     - 0.014
     - 0.013
     - 0.003
   * - ``u_map``
     - 14
     - 1
     - 0.2%
     - 0.0%
     - 0.001
     - 0.001
     - 0.001
     - 0.000
   * - ``u_compare``, ``u_hash``, ``u_passthrough``
     - 2,441
     - 0
     -
     -
     -
     -
     -
     -
   * - all
     - 15,267
     - 10,041
     - 3.1%
     - 8.3%
     - 13.042
     - 12.940
     - 12.568
     - 2.424

.. list-table:: The ten enable groups with the largest saving, A-step, power in mW
   :header-rows: 1

   * - Register
     - Flops
     - Enable
     - Load share, run
     - Between marks
     - Power now
     - Saving, clock pins
   * - ``u_install.word``
     - 4,096
     - one per word, 16 (``candidate[i] && capture``)
     - 0.9%
     - 5.8%
     - 5.566
     - 5.476
   * - ``u_decision.fifo``
     - 1,232
     - write of each of 16 entries
     - 1.0%
     - 6.2%
     - 1.675
     - 1.650
   * - ``u_park.side_index``
     - 832
     - ``park_valid``
     - 0.0%
     - 0.0%
     - 1.128
     - 1.126
   * - ``u_hazard.tag``
     - 768
     - ``alloc_candidate`` and the slot, 24
     - 4.2%
     - 4.2%
     - 1.041
     - 0.991
   * - ``u_park.side_entry``
     - 320
     - ``park_valid``
     - 0.0%
     - 0.0%
     - 0.434
     - 0.433
   * - ``u_ingress.s0_desc``
     - 351
     - ``accept``
     - 15.6%
     - 100%
     - 0.496
     - 0.396
   * - ``u_control.count_hold``
     - 256
     - ``cmd_snapshot``
     - 0.0%
     - 0.0%
     - 0.347
     - 0.346
   * - ``u_install.older``
     - 256
     - one per flop, 256
     - 12.1%
     - 12.1%
     - 0.347
     - 0.305
   * - ``u_park.side_flags``
     - 192
     - ``park_valid``
     - 0.0%
     - 0.0%
     - 0.260
     - 0.260
   * - ``u_hazard.parked``
     - 168
     - one per slot, 24
     - 0.2%
     - 0.0%
     - 0.228
     - 0.227

Elaboration keeps the record select of the park store's side fields in their data path, so their
enable is ``park_valid`` alone, and the share of one record is at most the share shown.

Two thirds of the registers load on an enable, and over the run they load in 3.1% of the cycles
(8.3% between the marks). Gating all of them at their measured shares would save 12.6 mW of clock
pin power, 30% of the non-SRAM power, and about 2.4 mW more in pin load. Four groups give 9.2 mW of
it. The pass-through, hash and compare stages have no enables and load every cycle. The ingress
stage loads in every cycle at full rate, so gating it pays only while the input is idle.

B-step
------

The same script on the B-step of the same run (``signoff/daetra_slb_b``), with the load shares
of the A-step workload run, since the RTL, the testbench and their cycles are the same:

.. list-table:: B-step, 888.8 ps, TT, workload, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Total
   * - clock tree buffers
     - 1,134
     - 11.249
   * - register clock pins
     - 15,267
     - 20.593
   * - registers, the rest
     - 15,267
     - 3.087
   * - combinational logic of synthesis
     - 52,101
     - 3.808
   * - port buffers
     - 1,680
     - 2.542
   * - repair, hold
     - 3,890
     - 0.171
   * - repair, setup buffering
     - 13,719
     - 1.698
   * - repair, logic rebuilt
     - 4,447
     - 0.107
   * - repair, slew, capacitance and fanout
     - 170
     - 0.227
   * - tie cells
     - 6
     - 0.000
   * - everything but the SRAMs
     - 92,414
     - 43.482
   * - SRAMs (per-instance table)
     - 11
     - 34.914
   * - whole block
     - 92,425
     - 78.395

B-step leakage is 0.099 mW in 71,704 LVT cells and 0.368 mW in 20,710 SLVT cells. Its own
register session matched its table to within 0.001 uW. Gating its enable flops at the A-step
shares would save 13.1 mW of clock-pin power.

Checks of the script
--------------------

The report was run on two damaged copies of the A-step table. Cut after 700,000 of its 1,346,118
lines, it failed with ``92336 netlist instances are not in build/power/truncated.tsv``. Cut in
the middle of a line, it failed with ``build/power/cut.tsv:393403: 2 fields``. Neither gave a
figure.

Estimated or not measured
-------------------------

- The clock-pin split rests on the TT Liberty tables with every non-clock pin quiet. It is a
  measurement of the model, not of silicon, and the SRAM powers are those of the specification.
- The pin-load saving is an estimate from the Liberty clock pin capacitance alone; the leaf wire
  and the change in the tree above the gates are not counted.
- No saving is net of the clock gates' own power, area, or the timing of their enables, and no
  gate was built or timed.
- The load shares come from the RTL as elaborated by Yosys, simulated without cell delays. The
  261 flops that only synthesis gave an enable have no share.
- The B-step load shares are the A-step ones; the workload was not simulated at 888.8 ps.
- The workload is one run with one seed. Between the marks the park store and the control
  registers were almost idle, so their shares say little about traffic with many parks.
- Register sessions of both steps ran once, and the tables above were printed again from their
  output (``--registers``) after the load columns were added.
