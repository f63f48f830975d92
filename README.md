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

The picture is drawn by `make final` from the A-step layout of release 1.1 (the release run of
commit dbd8142), with routing left off; `make final` also draws the routing density
(`build/flow/final/routing.png`).

**Status: release 1.1 is signed off on both steps.** On a clean checkout of commit dbd8142,
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` on the A-step (27 checks passed) and
on the B-step (28 passed), every own check passed on both layouts, and make ended with status 0
(`runs/release_1_1.rst`). The lock check had no locked copy to compare in that checkout; run
alone on the release commit beside one, it passes on both configurations. The run's record is
committed in 60eb62a, the release commit. `make signoff` on a second clean checkout of that
commit gave the same verdicts, its record check compared 27 figures of each step within 2%, and
the layouts and every quoted figure came out the same. `signoff/pending` lists two misses of the
project's own floorplan and congestion checks, which the sign-off command does not judge.

## Releases

| Release | Sign-off run | Verdicts | Record |
|---|---|---|---|
| 1.0 | `make signoff` on a clean checkout of 47b5e3a; released at 6fa83a8 | `SIGNOFF PASS` on both steps | `runs/signoff_whole_i.rst` |
| 1.1 | `make signoff` on a clean checkout of dbd8142; released at 60eb62a, repeated on a clean checkout of 60eb62a | `SIGNOFF PASS` on both steps, record check passed in the repeat | `runs/release_1_1.rst` |

Each release rebuilds from its own commit with `make signoff`; a checkout of 6fa83a8 still
builds release 1.0, and one of 60eb62a release 1.1. The commits after a release's sign-off run
change no RTL, constraint or flow script.

## Release 1.1

Release 1.1 recovers power and area on both steps and keeps every timing target and margin of
1.0. Its changes, each with its run record in `runs/`:

- clock gates: 178 gates (`slb_clock_gate`, the wrapper of the kit's ICG cell, test enable on
  `scan_en`) in front of 9,791 of the 15,275 registers, chosen from the power breakdown of 1.0
  (`power_breakdown.rst`, `clock_gating.rst`); the gates' enable checks form their own path
  group;
- the bank read decode registered one stage earlier, in S2, which started the worst path of
  both steps;
- a clock tree from stronger buffers with double spacing on its upper nets
  (`clock_tree_plan.rst`, `hold_trace.rst`), and placement without the placer's own buffering
  (`buffering.rst`); a region for the park loop was tried and not kept (`park_region.rst`);
- a threshold recovery stage on the routed A-step (`vt_recovery.rst`), which since 9ed88d1
  keeps 60 ps of setup slack on port paths;
- scan chains stitched with each clock gate's flops together (`hold_trace.rst`);
- hand-off constraints written from the final layout without the sign-off helper
  (`views_sdc.rst`), read back by `make views-readback`;
- the scan_en tree's slew repaired on the routed wires (`scan_en_slew.rst`).

Against 1.0, in the release run (`runs/release_1_1.rst`): the routed A-step holds 75,014 cells
instead of 92,336 (at most 82,000 asked); power without the SRAMs at TT in the workload falls
from 41.8 to 23.7 mW on the A-step and from 43.5 to 24.6 mW on the B-step (43% less, at least
10% asked); the SLVT share falls from 22.2% and 22.4% to 11.7% and 11.8%; the B-step ECO touches
0.25% of instances in one round. The constraints, uncertainties, derates and
port budgets are those of 1.0, and the flow's margins are the same or wider.

Open in 1.1, and listed in `signoff/pending` or below:

- the outline stays as frozen at RTL freeze (the die-area goal), so the starting utilization
  is 46.3%, under the floorplan check's 48% within 1.5 points (`floorplan_utilization`);
- the centre channel uses 75.4% of M3 at the first global route, over the project's own bound
  of 70% (`congestion_channel_2`); the route has no overflow and DRC passes;
- the sign-off command's mutant check scores 90% and 90% in control logic, with 5 survivors
  (1.0: 93.3% and 95%). The testbench is locked, so no test was added. Two survivors carry the
  descriptions of 1.0 survivors whose proofs (`make formal-survivors`) pass again on the gated
  RTL, with each gate modelled as the enable of its registers; three have no proof
  (`runs/survivor_proofs.rst`);
- 5,106 hold cells remain (1.0: 3,802). The trace of every chain (`hold_trace.rst`) puts 859
  chains on the descriptor and pass-through inputs, whose minimum input delay is 0, 439 on SRAM
  write data, and 1,509 on scan and register paths; 761 chains have more than the repair margin
  without their delay, and no step removes them yet;
- the hand-off constraints name, for each port budget, the register that it counts from, with
  that register's arrival in a comment, rather than a bare number: bare numbers timed outputs
  up to 33.8 ps away from the project's constraints (`views_sdc.rst`);
- the read-ahead records of the park store keep their exact gate enables. A wider enable failed
  the testbench's ring-order assertion because a full read-ahead FIFO takes a bypassed park in
  the cycle that releases its head; a corrected enable passed the bench on a scratch copy and
  is not in the RTL, since its timing was not tried (`clock_gating.rst`);
- synthesis gives 54,706 cells at `PARK_DEPTH` 24, 23% under the planned 71,000, because the
  gates removed the registers' hold multiplexers; no function was cut.

These limits of 1.0 remain: SRAM timing, power and IR drop rest on the kit's typical-only SRAM
views and on the specification's SRAM powers, so they are estimates, and the GDS holds the SRAMs
as empty cells; the placer puts the hazard set and the park logic away from the park store
(design specification, section Floorplan), with timing met; and the slow Liberty views read
the port slacks up to 27.6 ps (setup) and 30.3 ps (hold) better than the netlist with its SPEF
(`make views-readback` on the layouts of the release run, B-step; A-step 25.7 and 28.4 ps; 1.0:
24.5 and 27.3 ps), mostly because the
views leave the ports' driving cells to the chip (`runs/views_readback.rst`).

## Targets and results

Figures come from the release run of 1.1: `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit dbd8142 (`runs/release_1_1.rst`), unless a cell names another run. Sign-off figures are the sign-off command's; "own check" figures come from
the project's own scripts in the same run. Paths through the SRAMs rest on their typical-only
views, and power and IR drop on the SRAM powers that the specification gives, so those figures
are estimates. The figures of release 1.0 are in `runs/signoff_whole_i.rst` and, beside those
of 1.1, in `runs/release_1_1.rst`.

| Target | Specification | A-step, 925.9 ps | B-step, 888.8 ps |
|---|---|---|---|
| Setup, func, SS / TT / FF | met at every corner | +36.4 / +176.3 / +228.5 ps | +17.7 / +146.9 / +194.3 ps |
| Hold, func, SS / TT / FF | met at SS and FF | +32.5 / +21.2 / +8.9 ps | +32.6 / +20.3 / +8.9 ps |
| Setup, shift, SS / TT / FF | met (10 ns) | +4,747.3 / +5,143.4 / +5,370.1 ps | the same |
| Hold, shift, SS / TT / FF | met | +32.9 / +21.6 / +9.3 ps | +33.0 / +20.7 / +9.3 ps |
| Clock gate enables, setup at SS, func / shift | met | +61.4 / +9,136.7 ps | +29.5 / +9,141.9 ps |
| Uncertainty | setup 27 ps, hold 8 ps (1.125 GHz shares) | 28.2 ps and 8.4 ps | 28.2 ps and 8.4 ps |
| Input budgets, descriptors and pass-through | 355 and 400 ps at 1.125 GHz, same shares at the base | 369.8 and 416.7 ps, met | 355.0 and 400.0 ps, met |
| Output budgets, decisions and pass-through | 445 and 400 ps at 1.125 GHz | 463.6 and 416.7 ps, met | 445.0 and 400.0 ps, met |
| APB budgets | 4 ns each way | met | met |
| Clock-pin slew, TT | at most 60 ps | 26.5 ps | 26.5 ps |
| Port-register skew | within 30 ps of the mean (own check) | -18.3 ps | -18.4 ps |
| Data slew and capacitance | Liberty limits | 292.2 of 320 ps, 13.2 of 23.0 fF | 292.2 of 320 ps, 13.2 of 23.0 fF |
| Static IR drop, VDD / VSS | 3% per rail | 1.50% / 1.92% (worst at the park store) | 1.54% / 1.98% |
| Power in the workload, TT | recorded | 95.0 mW (1.0: 113.1) | 97.3 mW (1.0: 116.2) |
| Power without the SRAMs, TT | at least 10% below 1.0 (release 1.1) | 23.7 mW, 43.4% below 41.8 | 24.6 mW, 43.5% below 43.5 |
| SLVT share | at most 35% of cells (own check); not above 1.0 | 11.7% (1.0: 22.2%) | 11.8% (1.0: 22.4%) |
| ECO instances touched | at most 4% over all rounds | A-step ECO stage: 0.08% in 1 round | 0.25% in 1 round |
| Equivalence | B-step equal to the frozen netlist | proved against the synthesized netlist | proved; frozen check: ports, logic, clock tree, pins, pin order and outline unchanged |
| DRC, LVS, routing | no class of error beyond a stock block's | 0, pass, 0 opens and shorts | 0, pass, 0 opens and shorts |
| Signal routing layers | M1 to M7 | nothing above M7 | the same |
| Outline | about 2.2:1, 48% starting utilization | 412.2 x 187.9 um core (2.19:1) as frozen; 46.3% at the floorplan (pending); die 80,079 um2 | the same outline |
| Cells | about 50,000 planned; ceiling 100,000; at most 82,000 routed (release 1.1) | 54,706 after synthesis (`PARK_DEPTH` 24); 75,014 routed | 75,017 |
| SRAM macros | 11 | 8 banks 256x256, 2 maps 256x128, park store 64x28 | the same |
| Throughput | one descriptor a cycle | 1,000 descriptors per 1,000 cycles (bench run `workload`) | the same at 888.8 ps |
| Hit-path latency | at most 9 cycles, north pins to south pins | 8 cycles | 8 cycles |
| Release of a parked decision | within the specification's bound | at most 20 cycles (bench run `park`) | the same |
| Scan chains | 15 on `clk`, 1 on `pclk`, shift through each (own check) | 16 chains, 15,269 flops, every bit shifted | the same |
| Reset | no control output unknown after reset (own check) | none of 11 | the same netlist logic |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100%, 100%; 90%, 90% in control | the same |
| Channel use | own bound of 70% a layer | 75.4% of M3, centre channel, no overflow (pending) | the same |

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
took 7 minutes on a clean checkout of commit 117e2d3 with an empty `HOME`.
`.ci/run` first checks the machine's own tools (the sign-off command and those listed in
`tools/commands.txt`), installs missing Debian packages with apt-get and pytest with pip.

`make signoff` builds every stage from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `route`, `hold-removal`, `route-eco`, `vt-recovery`, `final`), the hand-off views of both steps (`views`,
`views-b`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without
physical-only cells, SPEF and the SDC of each mode and corner), the B-step ECO (`eco`, `eco-final`),
and runs the whole sign-off command on both configurations side by side
(`signoff/daetra_slb.toml`, `signoff/daetra_slb_b.toml`) and every own check on both
layouts. In the release run of dbd8142 the flow to both GDS files and their views took 10.6
minutes on 8 threads, each sign-off run about 3 hours 5 minutes on 7 cores beside the other,
and the whole target 3 hours 17 minutes; two runs of `make signoff` side by side do not fit in
the machine's 47 GB (`runs/release_1_1.rst`). A stage runs again only when the content of its scripts,
settings or the stage before changes (`build/flow/stamps`). `make views-readback` reads the
views back into an empty top and static timing (`runs/views_readback.rst`).
`make model` runs the Murphi protocol models and `make formal-survivors` the proofs that the
surviving mutants of release 1.0 are equivalent to the design, both outside CI; on the RTL of
1.1 the proofs run with each clock gate modelled as the enable of its registers
(`runs/survivor_proofs.rst`). `make cases` regenerates the test cases.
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
| `doc/` | specification, interface, integration notes, design review |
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
