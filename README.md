# Daetra-SLB

Daetra-SLB is a TCP session-consistent load balancer with SYN-cookie handoff for one
400 GbE port. It takes one 384-bit descriptor a cycle from the packet parser, finds
the connection in an 8,192-entry table of eight SRAM banks, answers new connections
with SYN cookies and installs them when the cookie returns, assigns engines through a
double-buffered consistent-hash map, and sends one 96-bit decision a cycle to the
dispatcher. A 580-signal payload stream passes through it in exactly two cycles. It is
one flat block on ASAP7 with 11 SRAM macros, implemented at 1.08 GHz (A-step) and raised
to 1.125 GHz by timing ECO on the routed A-step database (B-step).

![Floorplan of the routed A-step layout: macro row, pin channels, bands and units by colour](doc/layout.png)

The picture is drawn by `make final` from the A-step layout of release 1.3 (the release run of
commit 4166234), with routing left off; `doc/routing.png` is the routing density of the same
layout, which `make final` also draws.

**Status: release 1.3 is signed off on both steps.** On a clean checkout of commit 4166234,
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` on the A-step (27 checks passed) and
on the B-step (28 passed), every own check passed on both layouts, and make ended with status 0
(`runs/release_1_3.rst`). The run's record is committed in d1cecb0, the release commit. The lock
check had no locked copy to compare in that checkout; run on the landing commit beside one, it
passes on both configurations. `make signoff` on a clean checkout of 88e6b35, which has the same
RTL, constraints and flow with a testbench that checks more, repeated the verdicts (28 and 29
checks passed, the record check comparing 27 figures of each step within 2%), with byte-equal
final layouts, in 7,909 s. `signoff/pending` is empty.
Three targets that release 1.2 set against release 1.1 are still missed, with their causes
below: the routed cell count, the hold cell count and the power without the SRAMs.

## Releases

| Release | Sign-off run | Verdicts | Record |
|---|---|---|---|
| 1.0 | `make signoff` on a clean checkout of 47b5e3a; released at 6fa83a8 | `SIGNOFF PASS` on both steps | `runs/signoff_whole_i.rst` |
| 1.1 | `make signoff` on a clean checkout of dbd8142; released at 60eb62a, repeated on a clean checkout of 60eb62a | `SIGNOFF PASS` on both steps, record check passed in the repeat | `runs/release_1_1.rst` |
| 1.2 | `make signoff` on a clean checkout of 65aa9e2; released at b06877f, repeated on a clean checkout of b06877f | `SIGNOFF PASS` on both steps, record check passed in the repeat | `runs/release_1_2.rst` |
| 1.3 | `make signoff` on a clean checkout of 4166234; released at d1cecb0, repeated on a clean checkout of 88e6b35 | `SIGNOFF PASS` on both steps, record check passed in the repeat | `runs/release_1_3.rst` |

Each release rebuilds from its own commit with `make signoff`; a checkout of 6fa83a8 still
builds release 1.0, one of 60eb62a release 1.1, one of b06877f release 1.2, and one of d1cecb0
release 1.3. The commits
after a release's sign-off run change no RTL, constraint or flow script.

## Release 1.3

Release 1.3 repairs the reset crossing of the control port and keeps the outline, constraints,
margins and flow of 1.2 (`runs/release_1_3.rst`):

- a core reset of the minimum 40 ns at a `pclk` below about 75 MHz carried the last completed
  command out again on the fresh core (design review, row F2). `rst_n` now has a reset
  synchronizer of its own on `pclk`, which the APB registers read through one register, and the
  core half of the command handshake is released only after the APB half;
- the compare's age and merge assertions judge TCP descriptors only, since a descriptor of
  another protocol reads no bank and its flags come from no table word;
- the testbench has the runs `core_reset` (40 ns resets at every phase at 50 and 70 MHz, and at
  a fifth of each) and `nontcp`, both failing on the RTL of 1.2, and checks the interface's busy
  bound and the registers after `presetn`;
- the interface document gives the windows in which a command written near either edge of
  `rst_n` can be refused or accepted, and closes the gaps and false statements that a reading
  against the RTL found.

The netlist changed by a few flops, so both steps were laid out again by the same flow. Against
1.2: worst setup slack at SS +28.0 ps on the A-step (+36.2) and +16.2 ps on the B-step (+14.5),
worst hold slack at FF +13.7 ps (+14.1), IR drop 1.55% and 1.84%, SLVT share 10.3% (12.65%),
76,360 routed A-step cells (77,391) with 5,283 hold cells (6,112), power without the SRAMs 24.50
and 25.45 mW (24.47 and 25.43), and the B-step ECO touches 104 instances (0.14%) in one round.

Open in 1.3, and listed below or in the run records:

- routed A-step cells: 76,360 against at most 75,014, a target of release 1.2. Against 1.1 the
  clock tree holds 198 more buffers, setup buffering 544 more and rebuilt logic 896 more;
- hold cells: 5,283 against fewer than 5,106, a target of release 1.2. The hold removal takes
  out 1,538 of 2,044 removable buffers, held to half of the A-step's 4% budget, and the ECO round
  then adds 951 (`runs/hold_removal.rst`);
- power without the SRAMs: 24.50 and 25.45 mW against 23.67 and 24.59 mW, a target of release
  1.2. Against 1.1 the clock tree takes 0.33 mW more, hold repair 0.27 mW, registers 0.20 mW
  and setup buffering 0.16 mW (`runs/release_1_2.rst`, `runs/release_1_3.rst`);
- `make hold-removal-bad` puts back 19 of the 20 buffers that it forces out on the layout of
  1.3, as on that of 1.2, and fails its expectation of 20: after the reroute the twentieth
  leaves no end under the margin in any of the six scenes (`runs/release_1_3.rst`);
- the route that guides the detailed router reads 1,339 tracks of overflow, summed over the
  regions of its congestion report (1.2: 1,644), most of it at the pin edges of the channels;
  the detailed route ends with no violation;
- the sign-off command's mutant check scores 90% and 90% in control logic. Of its five
  survivors, four are proved equivalent, and mutant 19 (bit 28 of a held counter) needs 2^28
  installs, out of a simulation's reach (`tb/README.rst`, section Surviving mutants). Mutant 10,
  which the check proves equivalent, is the margin of `u_apb_release_to_core` against a
  synchronizer that resolves a cycle late, which no simulation or proof here models;
- the testbench judges the busy bound only through back-to-back polling, one read every three
  `pclk` cycles (`tb/README.rst`);
- the read-ahead records of the park store keep their exact gate enables (`clock_gating.rst`);
- the slow Liberty views read the port slacks up to 28.1 ps (setup) and 29.4 ps (hold) better
  than the netlist with its SPEF (`make views-readback` on the B-step of the release run of
  1.3; A-step 27.8 and 29.0 ps), mostly because the views leave the ports' driving cells to the
  chip (`runs/views_readback.rst`).

These limits of 1.0 remain: SRAM timing, power and IR drop rest on the kit's typical-only SRAM
views and on the specification's SRAM powers, so they are estimates, and the GDS holds the SRAMs
as empty cells; the placer puts the hazard set in the north-west of the north band and the park
logic in the south-west of the south band, away from the park store (design specification,
section Floorplan), with timing met.

## Release 1.2

Release 1.2 gives the gated netlist of release 1.1 its own outline and keeps its RTL,
constraints, uncertainties, derates, port budgets and the margins of the flow. Its changes,
each with its run record in `runs/`:

- the outline derived again from the netlist at 48% and 2.2:1: die 412.344 x 187.380 um
  (77,265 um2, 3.5% smaller), and the generator stops when the recorded outline no longer
  gives the netlist 48% (`floorplan_1_2.rst`);
- pin channels sized by their demand at the first global route of 1.1 (17.06, 17.71, 30.35,
  18.25 and 17.17 um), every second pair of rows in each channel blocked, because the centre
  channel's tracks had gone to cells placed in it, and bands of 47.5 um (south) and 51.5 um
  (north) by their horizontal track demand (`floorplan_1_2.rst`);
- the scan ports moved to the ends of their chains, and the threshold recovery's extra margin
  on port paths cut from 40 to 10 ps on a sign-off comparison of the port paths
  (`vt_recovery.rst`);
- a hold removal stage on the routed A-step, ahead of its ECO rounds (`hold_removal.rst`);
- the IR-drop feed points moved onto the M9 straps of the new outline.

Against 1.1, in the release run (`runs/release_1_2.rst`): the die shrinks from 80,079 to 77,265 um2, at 48.02%
starting utilization (46.3%) and 2.20:1; the centre channel's busiest layer at the first global
route falls from 75.4% to 57.6% of M3, with no overflow; the sign-off's worst hold slack at FF
rises from +8.9 to +14.1 ps on both steps, and the worst setup slack at SS is +36.2 ps on the
A-step (+36.4) and +14.5 ps on the B-step (+17.7); the SLVT share rises from 11.75% to 12.65%
(A-step) and from 11.83% to 12.74% (B-step), within the point allowed; IR drop is 1.55% and
1.83% (A-step); the B-step ECO touches 0.30% of instances in one round. The routed A-step holds
77,391 cells (at most 75,014 asked) with 6,112 hold cells (fewer than 5,106 asked), and the power
without the SRAMs is 24.47 mW on the A-step and 25.43 mW on the B-step, 3.4% over 1.1's 23.67
and 24.59 mW.

Its open items are carried into the list of 1.3 above, with the figures of 1.3.

## Release 1.1

Release 1.1 recovered power and area on both steps and kept every timing target and margin of
1.0: 178 clock gates in front of 9,791 of the 15,275 registers, the bank read decode registered
in S2, a clock tree from stronger buffers, a threshold recovery stage, scan chains stitched by
clock gate, and hand-off constraints written from the final layout (`runs/release_1_1.rst`).
Against 1.0 its A-step fell from 92,336 to 75,014 routed cells and its power without the SRAMs
from 41.8 to 23.7 mW (B-step 43.5 to 24.6 mW). It kept the outline frozen at RTL freeze (46.3%
starting utilization) and left the centre channel at 75.4% of M3, both closed in 1.2.

## Targets and results

Figures come from the release run of 1.3: `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 4166234 (`runs/release_1_3.rst`), unless a cell names another run. Sign-off
figures are the sign-off command's; "own check" figures come from the project's own scripts in
the same run or on its layout. Paths through the SRAMs rest on their typical-only views, and
power and IR drop on the SRAM powers that the specification gives, so those figures are
estimates. The figures of earlier releases are in `runs/release_1_1.rst`, `runs/release_1_2.rst`
and, beside those of 1.3, `runs/release_1_3.rst`.

| Target | Specification | A-step, 925.9 ps | B-step, 888.8 ps |
|---|---|---|---|
| Setup, func, SS / TT / FF | met at every corner | +28.0 / +148.2 / +199.3 ps | +16.2 / +124.0 / +162.2 ps |
| Hold, func, SS / TT / FF | met at SS and FF | +31.3 / +22.4 / +13.7 ps | +38.7 / +22.4 / +13.7 ps |
| Setup, shift, SS / TT / FF | met (10 ns) | +5,087.6 / +5,344.2 / +5,488.1 ps | the same |
| Hold, shift, SS / TT / FF | met | +31.7 / +22.8 / +14.1 ps | +39.1 / +22.8 / +14.1 ps |
| Clock gate enables, setup at SS, func / shift | met | +66.0 / +9,141.3 ps | +28.9 / +9,141.3 ps |
| Uncertainty | setup 27 ps, hold 8 ps (1.125 GHz shares) | 28.2 ps and 8.4 ps | 28.2 ps and 8.4 ps |
| Input budgets, descriptors and pass-through | 355 and 400 ps at 1.125 GHz, same shares at the base | 369.8 and 416.7 ps, met | 355.0 and 400.0 ps, met |
| Output budgets, decisions and pass-through | 445 and 400 ps at 1.125 GHz | 463.6 and 416.7 ps, met | 445.0 and 400.0 ps, met |
| APB budgets | 4 ns each way | met | met |
| Clock-pin slew, TT | at most 60 ps | 28.5 ps | 28.5 ps |
| Port-register skew | within 30 ps of the mean (own check) | +15.3 ps | +15.3 ps |
| Static IR drop, VDD / VSS | 3% per rail | 1.55% / 1.84% (worst at the park store) | 1.60% / 1.90% |
| Power in the workload, TT | recorded | 95.9 mW (1.2: 95.8) | 98.2 mW (1.2: 98.2) |
| Power without the SRAMs, TT | not above release 1.1 (23.7 and 24.6 mW), release 1.2 | 24.50 mW, missed (1.1: 23.67) | 25.45 mW, missed (1.1: 24.59) |
| SLVT share | at most 35% of cells (own check) | 10.3% | 10.3% |
| ECO instances touched | at most 4% over all rounds | A-step stage: hold removal 1,538 and one ECO round 1,189, 3.54% in all | 0.14% in 1 round |
| Equivalence | B-step equal to the frozen netlist | proved against the synthesized netlist | proved; frozen check: ports, logic, clock tree, pins, pin order and outline unchanged |
| DRC, LVS, routing | no class of error beyond a stock block's | 0, pass, 0 opens and shorts | 0, pass, 0 opens and shorts |
| Signal routing layers | M1 to M7 | nothing above M7 | the same |
| Outline | about 2.2:1, 48% starting utilization; die area 76,500 to 78,100 um2 (release 1.2) | core 408.024 x 183.060 um, die 412.344 x 187.380 um (2.20:1, 77,265 um2); 47.99% at the floorplan (own check) | the same outline |
| Cells | about 50,000 planned; ceiling 100,000; at most 75,014 routed (release 1.2) | 54,587 after synthesis (`PARK_DEPTH` 24); 76,360 (missed) routed | 76,408 |
| Hold cells | fewer than 5,106 (release 1.2) | 5,283 (missed; 1.1: 5,106) | 5,331 |
| SRAM macros | 11 | 8 banks 256x256, 2 maps 256x128, park store 64x28 | the same |
| Throughput | one descriptor a cycle | 1,000 descriptors per 1,000 cycles (bench run `workload`) | the same at 888.8 ps |
| Hit-path latency | at most 9 cycles, north pins to south pins | 8 cycles | 8 cycles |
| Release of a parked decision | within the specification's bound | at most 20 cycles (bench run `park`) | the same |
| Reset crossing | a 40 ns reset clears both halves of every handshake at any `pclk` up to 100 MHz | bench runs `core_reset` (50 and 70 MHz, and 10 and 14 MHz) and `reset` pass | the same |
| Scan chains | 15 on `clk`, 1 on `pclk`, shift through each (own check) | 16 chains, 15,271 flops, every bit shifted | the same |
| Reset | no control output unknown after reset (own check) | none of 11 | the same netlist logic |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100%, 100%; 90%, 90% in control | the same |
| Channel use | own bound of 70% a layer, first global route | 58.9% of M3 in the centre channel at most, no overflow | the same layout |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's checks of the locked limits, the design description and
the testbench (`signoff run signoff/daetra_slb.toml --only lock,design,bench`), the
reference model's tests, a check that the committed test cases are what the generator
writes, and the flow through global placement: synthesis, floorplan, placement with
scan stitching, an equivalence proof of the placed netlist against the RTL, the early
sign-off of the constraints and taps, the floorplan check, and the own checks that apply
at placement (scan shift, reset, SLVT share), each also shown to fail on its bad input. It
took 8 minutes on a clean checkout of commit 45aaa24 with an empty `HOME`.
`.ci/run` first checks the machine's own tools (the sign-off command and those listed in
`tools/commands.txt`), installs missing Debian packages with apt-get and pytest with pip.

`make signoff` builds every stage from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `route`, `hold-removal`, `route-eco`, `vt-recovery`, `final`), the hand-off views of both steps (`views`,
`views-b`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without
physical-only cells, SPEF and the SDC of each mode and corner), the B-step ECO (`eco`, `eco-final`),
and runs the whole sign-off command on both configurations side by side
(`signoff/daetra_slb.toml`, `signoff/daetra_slb_b.toml`) and every own check on both
layouts. In the release run of 4166234 the flow to both GDS files and their views took about 13
minutes on 8 threads and the whole target 2 hours 17 minutes, with the two sign-off runs side by
side on 7 cores each and a proof run beside them (release 1.2: 1 hour 53 minutes, alone); two runs of `make signoff` side by side
do not fit in the machine's 47 GB (`runs/release_1_1.rst`). A stage runs again only when the content of its scripts,
settings or the stage before changes (`build/flow/stamps`). `make views-readback` reads the
views back into an empty top and static timing (`runs/views_readback.rst`).
`make model` runs the Murphi protocol models and `make formal-survivors` the proofs that the
surviving mutants are equivalent to the design, both outside CI, with each clock gate modelled as
the enable of its registers (`runs/survivor_proofs.rst`, and `tb/README.rst` for the survivors
of the RTL of 1.3). `make cases` regenerates the test cases.
`scripts/power_breakdown.py` splits the sign-off run's power by kind and unit
(`runs/power_breakdown.rst`), and `make hold-trace` traces every hold chain of the routed A-step
to its endpoint and clock skew (`runs/hold_trace.rst`). `make hold-removal` takes the hold
buffers that the routed A-step does not need out before its ECO rounds (`runs/hold_removal.rst`),
and `make hold-removal-bad` shows that it puts back 20 buffers that timing needs.

`build/` is a link to a folder under `/var/cache` on the development machines; a clean
checkout creates an ordinary folder.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` signs the design off. The implementation tools, their versions and the
step that each runs are in `tools/README.rst`. Simulation of the testbench uses
Verilator; the reference model needs Python 3 with pytest; the protocol models need the
Debian package `rumur`, and the survivor proofs Yosys with its slang frontend, SymbiYosys and
z3.

The block is flat, so there is no timing across levels to check.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout picture and routing density |
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | testbench, SRAM models, proofs of the surviving mutants |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated test cases and the floorplan check's bad input |
| `constraints/` | SDC for the `func` and `shift` modes; `func_b.sdc` for the B-step |
| `flow/` | floorplan generator and layout scripts |
| `eco/` | timing ECO rounds of both steps |
| `tools/` | tool command lines, synthesis script, hooks |
| `scripts/` | the project's own checks, views read-back, cell breakdown |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
