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

The picture is drawn by `make final` from the A-step layout of release 1.1 (commit 8793e05), with
routing left off; `make final` also draws the routing density (`build/flow/final/routing.png`).

**Status: release 1.0 is the current release; release 1.1 is built but not signed off.** One
run of `make signoff` on a clean checkout of commit 8793e05 gave `SIGNOFF FAIL` on the A-step with
26 checks passed and one in error: the RTL-to-netlist check could not read the decision FIFO,
an unpacked array written on 16 gated clocks (`$mem_v2`). Commit 48d06a2 makes it a packed array,
and the check then passed on the new synthesized netlist (`signoff run --only rtl`).
The B-step's sign-off run in the same make was ended by the machine's out-of-memory killer,
while other runs had been started beside it, after 20 checks had passed and the same RTL check
had failed in the same way; its constraint checks, IR drop, clocks, routing and goals did not
end. The own checks passed on both layouts. A whole run of `make signoff` on the
fixed RTL is the next step; until it passes, the figures below describe the 1.1 layouts of the
run of 8793e05, not a signed-off release. `signoff/pending` lists two misses of the project's own
floorplan and congestion checks, which the sign-off command does not judge (see Release 1.1).

## Releases

| Release | Sign-off run | Verdicts | Record |
|---|---|---|---|
| 1.0 | `make signoff` on a clean checkout of 47b5e3a; released at 6fa83a8 | `SIGNOFF PASS` on both steps | `runs/signoff_whole_i.rst` |
| 1.1 (not released) | `make signoff` on a clean checkout of 8793e05 | A-step `SIGNOFF FAIL` (rtl check in error, fixed in 48d06a2); B-step rtl check in error, run ended by the out-of-memory killer | `runs/release_1_1.rst` |

Each release rebuilds from its own commit with `make signoff`; a checkout of 6fa83a8 still
builds release 1.0. The commits after a release's sign-off run change documents and run
records only.

## Release 1.1

Release 1.1 recovers power and area on both steps and keeps every timing target and margin of
1.0. It is not signed off yet (see Status). Its changes, each with its run record in `runs/`:

- clock gates: 178 gates (`slb_clock_gate`, the wrapper of the kit's ICG cell, test enable on
  `scan_en`) in front of 9,791 of the 15,275 registers, chosen from the power breakdown of 1.0
  (`power_breakdown.rst`, `clock_gating.rst`); the gates' enable checks form their own path
  group;
- the bank read decode registered one stage earlier, in S2, which started the worst path of
  both steps;
- a clock tree from stronger buffers with double spacing on its upper nets
  (`clock_tree_plan.rst`, `hold_trace.rst`), and placement without the placer's own buffering
  (`buffering.rst`); a region for the park loop was tried and not kept (`park_region.rst`);
- a threshold recovery stage on the routed A-step (`vt_recovery.rst`);
- hand-off constraints written from the final layout without the sign-off helper
  (`views_sdc.rst`), read back by `make views-readback`;
- the scan_en tree's slew repaired on the routed wires (`scan_en_slew.rst`).

Against 1.0, on the release runs of both (`runs/release_1_1.rst`): the routed A-step holds 76,706 cells
instead of 92,336 (at most 82,000 asked); power without the SRAMs at TT in the workload falls from
41.8 to 24.6 mW on the A-step and from 43.5 to 25.5 mW on the B-step (41% less, at least 10% asked);
the SLVT share falls from 22.2% and 22.4% to 10.4% on both steps; the B-step ECO touches 0.13% of
instances in one round. The constraints, uncertainties, derates and port budgets are those of
1.0, and the flow's margins are the same or wider.

Open in 1.1, and listed in `signoff/pending` or below:

- the outline stays as frozen at RTL freeze (the die-area goal), so the starting utilization
  is 46.3%, under the floorplan check's 48% within 1.5 points (`floorplan_utilization`);
- the centre channel uses 76.5% of M3 at the first global route, over the project's own bound
  of 70% (`congestion_channel_2`); the route has no overflow and DRC passes;
- the sign-off command's mutant check passes its bars at 86.7% and 80% in control logic, with
  8 survivors (1.0: 93.3% and 95%). In the run of 8793e05 its prover could not model the decision FIFO written on
  16 gated clocks, so no survivor was tried for equivalence. On the packed FIFO of 48d06a2 the
  prover runs, and CI on that commit scored 90% and 90% with 5 survivors. The testbench is locked, so no test
  was added, and the proofs of the 1.0 survivors (`make formal-survivors`) no longer elaborate,
  because their file lists, locked with the testbench, lack the clock gate wrapper;
- the hand-off constraints name, for each port budget, the register that it counts from, with
  that register's arrival in a comment, rather than a bare number: bare numbers timed outputs
  up to 33.8 ps away from the project's constraints (`views_sdc.rst`);
- the read-ahead records of the park store keep their exact gate enables: a wider enable failed
  the testbench's ring-order assertion, and its cause was not found (`clock_gating.rst`);
- synthesis gives 54,655 cells at `PARK_DEPTH` 24, 23% under the planned 71,000, because the
  gates removed the registers' hold multiplexers; no function was cut.

These limits of 1.0 remain: SRAM timing, power and IR drop rest on the kit's typical-only SRAM
views and on the specification's SRAM powers, so they are estimates, and the GDS holds the SRAMs
as empty cells; the placer puts the hazard set and the park logic away from the park store
(design specification, section Floorplan), with timing met; and the slow Liberty views read
the port slacks up to 27.7 ps (setup) and 33.5 ps (hold) better than the netlist with its SPEF
(`make views-readback` on the release layouts of 1.1; 1.0: 24.5 and 27.3 ps), mostly because the
views leave the ports' driving cells to the chip (`runs/views_readback.rst`).

## Targets and results

Figures come from the release run of 1.1, one run of `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 8793e05 (`runs/release_1_1.rst`), unless a cell names another run.
Sign-off figures are the sign-off command's; "own check" figures come from the project's own
scripts in the same run. Paths through the SRAMs rest on their typical-only views, and power
and IR drop on the SRAM powers that the specification gives, so those figures are estimates.
The figures of release 1.0 are in `runs/signoff_whole_i.rst` and, beside those of 1.1, in
`runs/release_1_1.rst`.

| Target | Specification | A-step, 925.9 ps | B-step, 888.8 ps |
|---|---|---|---|
| Setup, func, SS / TT / FF | met at every corner | +36.6 / +161.4 / +198.7 ps | +19.7 / +126.2 / +161.6 ps |
| Hold, func, SS / TT / FF | met at SS and FF | +31.4 / +20.0 / +10.7 ps | +31.4 / +20.0 / +10.7 ps |
| Setup, shift, SS / TT / FF | met (10 ns) | +5,154.7 / +5,425.9 / +5,571.9 ps | +5,154.7 / +5,425.9 / +5,571.9 ps |
| Hold, shift, SS / TT / FF | met | +31.4 / +20.0 / +11.1 ps | +31.4 / +20.0 / +11.1 ps |
| Clock gate enables, setup at SS, func / shift | met | +65.1 / +9,133.6 ps | +28.0 / +9,133.6 ps |
| Uncertainty | setup 27 ps, hold 8 ps (1.125 GHz shares) | 28.2 ps and 8.4 ps | 28.2 ps and 8.4 ps |
| Input budgets, descriptors and pass-through | 355 and 400 ps at 1.125 GHz, same shares at the base | 369.8 and 416.7 ps, met | 355.0 and 400.0 ps, met |
| Output budgets, decisions and pass-through | 445 and 400 ps at 1.125 GHz | 463.6 and 416.7 ps, met | 445.0 and 400.0 ps, met |
| APB budgets | 4 ns each way | met | met |
| Clock-pin slew, TT | at most 60 ps | 26.9 ps | not run on 1.1 (run ended) |
| Port-register skew | within 30 ps of the mean (own check) | +16.5 ps | +16.5 ps |
| Data slew and capacitance | Liberty limits | 301.2 of 320 ps, 13.1 of 23.0 fF at SS | the same |
| Static IR drop, VDD / VSS | 3% per rail | 1.50% / 1.93% (worst at the park store) | not run on 1.1 (run ended) |
| Power in the workload, TT | recorded | 95.9 mW (1.0: 113.1) | 98.3 mW (1.0: 116.2) |
| Power without the SRAMs, TT | at least 10% below 1.0 (release 1.1) | 24.6 mW, 41.2% below 41.8 | 25.5 mW, 41.3% below 43.5 |
| SLVT share | at most 35% of cells (own check); not above 1.0 | 10.4% (1.0: 22.2%) | 10.4% (1.0: 22.4%) |
| ECO instances touched | at most 4% over all rounds | A-step ECO stage: 0.09% in 2 rounds | 0.13% in 1 round |
| Equivalence | B-step equal to the frozen netlist | proved against the synthesized netlist | proved; frozen check: ports, logic, clock tree, pins, pin order and outline unchanged |
| DRC, LVS, routing | no class of error beyond a stock block's | 0, pass, 0 opens and shorts | the same |
| Signal routing layers | M1 to M7 | nothing above M7 | the same |
| Outline | about 2.2:1, 48% starting utilization | 412.2 x 187.9 um core (2.19:1) as frozen; 46.3% at the floorplan (pending); die 80,079 um2 | the same outline |
| Cells | about 50,000 planned; ceiling 100,000; at most 82,000 routed (release 1.1) | 54,655 after synthesis (`PARK_DEPTH` 24); 76,706 routed | 76,706 |
| SRAM macros | 11 | 8 banks 256x256, 2 maps 256x128, park store 64x28 | the same |
| Throughput | one descriptor a cycle | 1,000 descriptors per 1,000 cycles (bench run `workload`) | the same at 888.8 ps |
| Hit-path latency | at most 9 cycles, north pins to south pins | 8 cycles | 8 cycles |
| Release of a parked decision | within the specification's bound | at most 20 cycles (bench run `park`) | the same |
| Scan chains | 15 on `clk`, 1 on `pclk`, shift through each (own check) | 16 chains, 15,269 flops, every bit shifted | the same |
| Reset | no control output unknown after reset (own check) | none of 11 | the same netlist logic |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100%, 100%; 86.7%, 80% in control (bars 26 of 30, 14 of 20) | the same |
| Channel use | own bound of 70% a layer | 76.5% of M3, centre channel, no overflow (pending) | the same |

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
took 7 minutes on a clean checkout of commit 48d06a2 with an empty `HOME`, while another
sign-off check ran beside it.
`.ci/run` first checks the machine's own tools (the sign-off command and those listed in
`tools/commands.txt`), installs missing Debian packages with apt-get and pytest with pip.

`make signoff` builds every stage from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `route`, `route-eco`, `vt-recovery`, `final`), the hand-off views of both steps (`views`,
`views-b`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without
physical-only cells, SPEF and the SDC of each mode and corner), the B-step ECO (`eco`, `eco-final`),
and runs the whole sign-off command on both configurations side by side
(`signoff/daetra_slb.toml`, `signoff/daetra_slb_b.toml`) and every own check on both
layouts. The flow to both GDS files and their views took about 11 minutes on 8 threads in the
release run of 1.1, and the sign-off runs took 2 hours 47 minutes on the A-step. A stage runs again only when the content of its scripts,
settings or the stage before changes (`build/flow/stamps`). `make views-readback` reads the
views back into an empty top and static timing (`runs/views_readback.rst`).
`make model` runs the Murphi protocol models and `make formal-survivors` the proofs that the
surviving mutants of release 1.0 are equivalent to the design, both outside CI; those proofs no
longer elaborate on the RTL of 1.1 (see Release 1.1). `make cases` regenerates the test cases.
`scripts/power_breakdown.py` splits the sign-off run's power by kind and unit
(`runs/power_breakdown.rst`).

`build/` is a link to a folder under `/var/cache` on the development machines; a clean
checkout creates an ordinary folder.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` signs the design off. The implementation tools, their versions and the
step that each runs are in `tools/README.rst`. Simulation of the testbench uses
Verilator; the reference model needs Python 3 with pytest; the protocol models need the
Debian package `rumur`.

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
