Release 1.3 against release 1.2
================================

Release 1.2 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
65aa9e2 (``release_1_2.rst``). Release 1.3 is the same command on a clean checkout of commit
4166234. Its record (``signoff.csv``, ``hold_removal_rounds.csv``, ``eco_rounds_a.csv``,
``eco_rounds.csv``), the layout picture and the routing density are committed with this record.
The outline, constraints, uncertainties, derates, port budgets, margins and flow scripts are
those of 1.2. What changed is the RTL of the control port and the compare's assertions:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 8a651fb
     - ``rst_n`` gets a reset synchronizer of its own on ``pclk`` (``u_core_reset_to_apb``),
       the core half of the command handshake is released after the APB half
       (``u_apb_release_to_core``), and the acknowledgment's extra register is removed. The
       compare's age and merge assertions judge TCP descriptors only.
   * - 8c96553
     - the APB registers read that synchronizer's output through one register
       (``core_up_in_apb``), and the core half also waits for the synchronizer's output itself
       (``u_core_up_to_core``)
   * - 7f7d4bf
     - testbench runs ``core_reset`` and ``nontcp``, and checks of the busy bound and of the
       registers after ``presetn``
   * - 7b0a3f0
     - a comment of the clock tree script (no change to the layout)

The netlist after synthesis has 54,587 cells (1.2: 54,706). The RTL has five flops more in the
reset crossing and one fewer in the acknowledgment, so the rest of the difference comes from
synthesis itself.

The fault
---------

With a core reset of the minimum 40 ns at a ``pclk`` below about 75 MHz, the core half of the
command handshake left reset two core cycles after ``rst_n`` rose, while the APB side had not yet
sampled the synchronized core reset and still held the request toggle of the last completed
command. The core half took that toggle as a new request and carried out the command held in the
APB registers; when the APB side then cleared the toggle, it carried it out a second time. On the
RTL of 1.2 the new ``core_reset`` run fails at 50 MHz with::

   ERROR core_reset: 40 ns rst_n 0.250 ns after an edge of the 20.000 ns pclk, 3 commands since
   the last reset, SLOT_ADVANCE last, TIME of the fresh core: read of 020 gave 00000102,
   expected 00000100 under mask 00011f1f

Of 25 resets after an odd number of commands at 50 MHz, 25 replayed the command, and at 70 MHz 5
of 20; after an even number none did, since the toggle was then already 0.

The first repair (8a651fb) fed the new synchronizer's output, which falls with ``rst_n`` without
a clock, straight to the D inputs of the APB registers. A simulation of ``slb_control`` alone with
forced settling showed that a fall inside the setup window of a ``pclk`` edge could clear
``busy`` without setting ``aborted`` (a discarded command reported complete) or let a refused
``CONTROL`` write take effect. 8c96553 puts one register between the two. The new runs pass on
both commits; the forced settling is not in the testbench, which models no metastability.

A protocol-17 descriptor right behind an RST, FIN or install of its bucket made
``g_age_check[*].a_current`` or ``a_expired`` fire on the RTL of 1.2 in the ``nontcp`` case:
the flow hash reads the bank only for TCP, so such a descriptor's flags come from no table word.
Every decision matched the reference model.

The release run
---------------

The flow to both GDS files and their views took about 13 minutes on 8 threads, and the whole
target 2 hours 17 minutes (8,241 s), with the two sign-off runs side by side on 7 cores each and
the own checks; a proof run of the mutant survivors shared the machine for its first hour. make
ended with status 0. From its log::

   SIGNOFF PASS daetra_slb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS daetra_slb_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   reset_x: pass; 0 of 11 outputs unknown after reset
   scan_shift: pass; 16 chains, 15271 flops, 1988 shift cycles
   slvt_share: pass; SLVT share 10.3% of 76349 cells (limit 35%)
   port_skew: pass; largest distance from the mean +15.3 ps (core_clk at slow in func), limit 30 ps
   congestion: pass; busiest channel channel_2 at 58.9% on M3 (bound 70%), 0 tracks of overflow in all regions
   eco_record: pass; 1 rounds, 104 instances touched of about 74,286 (0.14%), last WNS +15.6 ps, hold +14.1 ps, SLVT 10.29%

The B-step's own checks gave the same lines for scan shift and port skew, and an SLVT share of
10.3% of 76,397 cells. The lock check had no locked copy beside the clean checkout. The final
DEFs of both steps are byte-equal to those of the development build of 7b0a3f0 in the project's
own build folder.

The crossing check passed with the entries of ``signoff/daetra_slb_common.toml`` that name the
new synchronizers. The mutant check drew a new set for the changed RTL: 27 of 30 caught over all
modules and 18 of 20 in control logic (bars 85% and 70%), with mutant 10, the output of
``u_apb_release_to_core`` stuck at 1, proved equivalent. In the check's model every synchronizer
takes exactly two edges, and ``u_core_up_to_core`` then holds the core half long enough;
``u_apb_release_to_core`` keeps one ``pclk`` cycle of margin for a synchronizer that resolves a
cycle late. Of the five survivors, 25, 28 and 90 are proved equivalent, 98 is argued equivalent
with its proof undecided, and 19 needs 2^28 installs (testbench README, section Surviving
mutants).

The repeat
----------

``make signoff`` without ``--record`` on a clean checkout of 88e6b35, alone on the machine, gave
the same verdicts: ``SIGNOFF PASS daetra_slb`` (28 passed) and ``SIGNOFF PASS daetra_slb_b`` (29
passed), the record check of each comparing 27 figures with ``runs/signoff.csv`` within 2%
(``PASS record 27 of 27 items passed`` on each), every own check passed with the same lines as
the release run, and make ended with status 0 after 7,909 s. 88e6b35 has the RTL, constraints
and flow of 4166234. Its testbench adds the count of judged busy reads and the register
comparisons after the ``presetn`` of ``passthrough`` and ``core_reset``, so the gate-level and
mutant checks ran on that testbench. The final DEFs of both steps and the A-step SPEF are
byte-equal to the release run's. Of the 124 (A-step) and 129 (B-step) figures of the sign-off
reports, all are equal but two on each: ``bench_max_cycles`` (425,041 to 425,527, from the
added register reads of ``core_reset``) and ``rtl_simulation_s``, a run time.

Before and after
----------------

Release 1.2 figures are from its release run (65aa9e2), release 1.3 figures from this run
(4166234). Cells by kind are from ``scripts/cell_breakdown.py`` on the final netlists, and power
by kind sums the sign-off's per-instance power table by the same kinds.

.. list-table:: Timing and the rest (sign-off)
   :header-rows: 1

   * - Figure
     - 1.2 A-step
     - 1.3 A-step
     - 1.2 B-step
     - 1.3 B-step
   * - setup WNS, func, SS / TT / FF (ps)
     - +36.2 / +117.1 / +143.2
     - +28.0 / +148.2 / +199.3
     - +14.5 / +85.6 / +113.6
     - +16.2 / +124.0 / +162.2
   * - hold WNS, func, SS / TT / FF (ps)
     - +39.5 / +22.6 / +14.1
     - +31.3 / +22.4 / +13.7
     - +39.5 / +22.6 / +14.1
     - +38.7 / +22.4 / +13.7
   * - setup WNS, shift, SS / TT / FF (ps)
     - +4,811.0 / +5,178.6 / +5,381.0
     - +5,087.6 / +5,344.2 / +5,488.1
     - the same as the A-step
     - the same as the A-step
   * - hold WNS, shift, SS / TT / FF (ps)
     - +39.6 / +22.9 / +14.5
     - +31.7 / +22.8 / +14.1
     - +39.6 / +22.9 / +14.5
     - +39.1 / +22.8 / +14.1
   * - clock gate enables: setup at SS func / shift, hold at FF (ps)
     - +48.2 / +9,123.5 / +80.5
     - +66.0 / +9,141.3 / +81.5
     - +25.2 / +9,137.6 / +80.5
     - +28.9 / +9,141.3 / +81.5
   * - static IR drop, VDD / VSS
     - 1.55% / 1.83%
     - 1.55% / 1.84%
     - 1.60% / 1.89%
     - 1.60% / 1.90%
   * - SLVT share (own check's count)
     - 12.65%
     - 10.3%
     - 12.74%
     - 10.3%
   * - clock skew; clock-pin slew at TT
     - 43.6 ps; 25.0 ps
     - 40.9 ps; 28.5 ps
     - 43.6 ps; 25.0 ps
     - 40.9 ps; 28.5 ps
   * - port-register skew (own check)
     - -9.7 ps
     - +15.3 ps
     - -9.7 ps
     - +15.3 ps
   * - power in the workload at TT, total; without the SRAMs
     - 95.8; 24.47 mW
     - 95.9; 24.50 mW
     - 98.2; 25.43 mW
     - 98.2; 25.45 mW
   * - busiest channel layer at the first global route (no reserve)
     - 57.6% (centre, M3)
     - 58.9% (centre, M3)
     - the A-step's
     - the A-step's

.. list-table:: Cells, final netlists
   :header-rows: 1

   * - Kind
     - 1.2 A-step
     - 1.3 A-step
     - 1.2 B-step
     - 1.3 B-step
   * - from synthesis
     - 51,951
     - 51,768
     - 51,951
     - 51,768
   * - port buffers
     - 1,695
     - 1,695
     - 1,695
     - 1,695
   * - SRAM clock buffers and clock tree
     - 1,720
     - 1,658
     - 1,720
     - 1,658
   * - hold repair
     - 6,112
     - 5,283
     - 6,121
     - 5,331
   * - setup buffering
     - 9,967
     - 9,584
     - 10,001
     - 9,584
   * - logic rebuilt by setup repair
     - 3,926
     - 4,381
     - 3,926
     - 4,381
   * - slew, capacitance and fanout repair
     - 2,012
     - 1,984
     - 2,012
     - 1,984
   * - total without fill, decap and taps
     - 77,391
     - 76,360
     - 77,434
     - 76,408

.. list-table:: Power in the workload at TT without the SRAMs, mW (sign-off)
   :header-rows: 1

   * - Kind
     - 1.2 A-step
     - 1.3 A-step
     - 1.2 B-step
     - 1.3 B-step
   * - registers
     - 10.240
     - 10.269
     - 10.650
     - 10.680
   * - clock tree and SRAM clock buffers
     - 5.846
     - 5.870
     - 6.091
     - 6.115
   * - logic from synthesis, with slew repair
     - 4.535
     - 4.478
     - 4.687
     - 4.627
   * - port buffers
     - 2.265
     - 2.309
     - 2.361
     - 2.407
   * - setup buffering
     - 0.723
     - 0.755
     - 0.746
     - 0.777
   * - hold repair
     - 0.687
     - 0.643
     - 0.713
     - 0.670
   * - clock gates and rebuilt logic
     - 0.174
     - 0.174
     - 0.178
     - 0.178
   * - everything but the SRAMs
     - 24.470
     - 24.498
     - 25.425
     - 25.454

.. list-table:: ECO rounds, instances touched
   :header-rows: 1

   * - Step
     - Release 1.2
     - Release 1.3
   * - A-step on its routed database
     - hold removal 1,561 (2.00%), then 2 ECO rounds, 923 and 171; 2,655 in all, 3.40%
     - hold removal 1,538 of 2,044 removable (2.00%), then 1 ECO round, 1,189; 2,727 in all,
       3.54% of the 76,947 instances at the removal's start
   * - B-step
     - 1 round, 232 (0.30%)
     - 1 round, 104 (0.14%)

The placement differs from 1.2's throughout, although the netlist changed by a handful of
flops, and so do the repairs that follow it. At the routed A-step, before hold removal, the
flow's own worst setup slack at SS was +11.1 ps (1.2: +9.9 ps). The worst setup path of the
A-step at SS is now ``dec_tready`` into the decision FIFO's count; that of the B-step still runs
from the registered bank read decode (``u_hash.s2_read_onehot[7]``) into the write data of bank
6. The worst hold path at TT and FF is a scan hop in the first pass-through stage on both steps
(``stage1_data[263]`` to ``stage1_data[126]``). Why the SLVT share fell by two points was not
traced.

Targets of release 1.2
----------------------

Release 1.3 was not asked to change the three targets that release 1.2 missed, and they stay
missed: routed A-step cells 76,360 against at most 75,014; hold cells 5,283 against fewer than
5,106; power without the SRAMs 24.50 and 25.45 mW against 23.67 and 24.59 mW. Each is closer
than in 1.2 except the power, which is within 0.03 mW of 1.2's.

Not run
-------

In the release run, ``make formal-survivors`` was not run as a whole; the survivor proofs were
run one by one on the RTL of 4166234, and the queue proof of mutant 98 ended undecided. It was
later split into one-cycle steps, and the whole target passed on the same RTL
(``survivor_proofs.rst``, section The queue proof of mutant 98).

``make hold-removal-bad`` on the release layout (in the release run's build folder, after the
run) forced out 20 buffers that the selection keeps, with 3.7 ps of spare at most, and put back
19 of them; 59 ends had fallen under their margin. The twentieth left no end under the margin
in any of the six scenes after the reroute, so the check fails its expectation of 20, as it did
on the layout of 1.2::

   round 1: 59 ends newly under their margin or worse, 19 buffers to put back, 0 ends not traced to a buffer
   forced out and put back: 19 of 20
