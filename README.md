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

The picture is drawn by `make final` from the A-step layout of the release run (commit
47b5e3a), with routing left off; `make final` also draws the routing density
(`build/flow/final/routing.png`).

**Status: signed off.** One run of `make signoff` on a clean checkout of commit 47b5e3a gave
`SIGNOFF PASS` on both configurations, the A-step at 925.9 ps (`signoff/daetra_slb.toml`) and
the B-step at 888.8 ps (`signoff/daetra_slb_b.toml`), and every own check passed on both
layouts. `signoff/pending` is empty. RTL freeze stands at commit eb15dc4; no change of `rtl/`
followed it.

## Release 1.0

Release 1.0 is the commit that holds this README. Its figures come from the release run
above (`runs/signoff_whole_i.rst`); the commits after 47b5e3a change documents, records and the
views rule, which adds the netlist without physical-only cells and changes no layout. It
contains:

- the RTL, testbench, reference model, protocol models, test cases and the proofs of the
  surviving mutants;
- the A-step layout at 925.9 ps and the B-step layout at 888.8 ps, which `make signoff`
  rebuilds from this checkout to GDS, with their hand-off views (`make views`, `make views-b`:
  GDS, abstract LEF, Liberty at SS, TT and FF in the functional mode, the netlist with and
  without physical-only cells, SPEF and the SDC of each mode), listed in `doc/integration.rst`;
- the ECO scripts (`eco/eco.tcl` with `tools/eco_hook.tcl`, run by `make route-eco` on the
  A-step and by `make eco` for the B-step) and their per-round records of WNS, TNS, hold, SLVT
  share and instances touched (`runs/eco_rounds_a.csv`, `runs/eco_rounds.csv`,
  `runs/eco_b_step.rst`);
- the sign-off configurations of both steps and the run records in `runs/`.

Nothing is open against the sign-off. These limits of the release are known:

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and on the SRAM
  powers of the specification, so they are estimates; the GDS holds the SRAMs as empty cells.
- The timing-driven placer put the hazard set in the north-west of the north band and the park
  logic in the south-west, not beside the park store under the centre channel as the plan
  has it (design specification, section Floorplan). Timing is met with that placement.
- The slow Liberty views read the port slacks of `clk` inputs up to 24.5 ps (setup) and 27.3 ps
  (hold) better than the netlist with its SPEF on the release layouts, mostly because the views
  leave the ports' driving cells to the chip; on the layout of commit aa8e1b3, with the same
  port conditions on both, the two agreed within about 15 ps (`runs/views_readback.rst`).
- The three mutants that survive the sign-off command's mutant check are proved equivalent
  to the design by the project's own proofs, outside the command (`tb/README.rst`).
- The planned size is about 71,000 cells at `PARK_DEPTH` 24, against the 50,000 first
  estimated; the routed A-step holds 92,336 cells (`runs/cell_breakdown.rst`).

## Targets and results

Figures come from the release run, one run of `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 47b5e3a (`runs/signoff_whole_i.rst`), unless a cell names another run.
Sign-off figures are the sign-off command's; "own check" figures come from the project's own
scripts in the same run. Paths through the SRAMs rest on their typical-only views, and power
and IR drop on the SRAM powers that the specification gives, so those figures are estimates.

| Target | Specification | A-step, 925.9 ps | B-step, 888.8 ps |
|---|---|---|---|
| Setup, func, SS / TT / FF | met at every corner | +30.5 / +160.0 / +216.8 ps | +18.1 / +146.9 / +188.3 ps |
| Hold, func, SS / TT / FF | met at SS and FF | +15.1 / +13.4 / +5.8 ps | +15.5 / +13.5 / +5.8 ps |
| Setup, shift, SS / TT / FF | met (10 ns) | +5,043.9 / +5,318.3 / +5,472.9 ps | +5,044.4 / +5,318.6 / +5,473.0 ps |
| Hold, shift, SS / TT / FF | met | +15.5 / +13.8 / +6.2 ps | +15.9 / +13.9 / +6.2 ps |
| Uncertainty | setup 27 ps, hold 8 ps (1.125 GHz shares) | 28.2 ps and 8.4 ps | 28.2 ps and 8.4 ps |
| Input budgets, descriptors and pass-through | 355 and 400 ps at 1.125 GHz, same shares at the base | 369.8 and 416.7 ps, met | 355.0 and 400.0 ps, met |
| Output budgets, decisions and pass-through | 445 and 400 ps at 1.125 GHz | 463.6 and 416.7 ps, met | 445.0 and 400.0 ps, met |
| APB budgets | 4 ns each way | met | met |
| Clock-pin slew, TT | at most 60 ps | 22.6 ps | 22.6 ps |
| Port-register skew | within 30 ps of the mean (own check) | +22.4 ps (sign-off 17.9 ps) | +22.4 ps (sign-off 17.9 ps) |
| Data slew and capacitance | Liberty limits | 279.6 of 320 ps, 11.9 of 23.0 fF at SS | the same |
| Static IR drop, VDD / VSS | 3% per rail | 1.57% / 2.04% (worst at the park store) | 1.62% / 2.11% |
| Power in the workload, TT | recorded | 113.1 mW | 116.2 mW |
| SLVT share | at most 35% of cells (own check) | 22.2% | 22.4% |
| ECO instances touched | at most 4% over all rounds | (A-step ECO stage: 0.46% in 1 round) | 0.89% in 2 rounds |
| Equivalence | B-step equal to the frozen netlist | proved against the synthesized netlist | proved; frozen check: ports, logic, clock tree, pins, pin order and outline unchanged |
| DRC, LVS, routing | no class of error beyond a stock block's | 0, pass, 0 opens and shorts | the same |
| Signal routing layers | M1 to M7 | nothing above M7 | the same |
| Outline | about 2.2:1, 48% starting utilization | 412.2 x 187.9 um core (2.19:1), 48% at the floorplan; die 80,079 um2 | the same outline |
| Cells | about 50,000 planned; ceiling 100,000 | 70,858 after synthesis (`PARK_DEPTH` 24); 92,336 routed | 92,425 |
| SRAM macros | 11 | 8 banks 256x256, 2 maps 256x128, park store 64x28 | the same |
| Throughput | one descriptor a cycle | 1,000 descriptors per 1,000 cycles (bench run `workload`) | the same at 888.8 ps |
| Hit-path latency | at most 9 cycles, north pins to south pins | 8 cycles | 8 cycles |
| Release of a parked decision | within the specification's bound | at most 20 cycles (bench run `park`) | the same |
| Scan chains | 15 on `clk`, 1 on `pclk`, shift through each (own check) | 16 chains, 15,261 flops, every bit shifted | the same |
| Reset | no control output unknown after reset (own check) | none of 11 | the same netlist logic |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100%, 100%; 93.3%, 95% in control | the same |
| Channel use | own bound of 70% a layer | 63.7% of M7, centre channel, no overflow | the same |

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
took 8 minutes 34 seconds on a clean checkout of commit 6fa83a8 with an empty `HOME`.
`.ci/run` first checks the machine's own tools (the sign-off command and those listed in
`tools/commands.txt`), installs missing Debian packages with apt-get and pytest with pip.

`make signoff` builds every stage from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `route`, `route-eco`, `final`), the hand-off views of both steps (`views`,
`views-b`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without
physical-only cells, SPEF and the SDC of each mode), the B-step ECO (`eco`, `eco-final`),
and runs the whole sign-off command on both configurations side by side
(`signoff/daetra_slb.toml`, `signoff/daetra_slb_b.toml`) and every own check on both
layouts. The flow to both GDS files took 9 minutes on 8 threads in the release run, and the
sign-off runs took 2 hours 30 minutes side by side. A stage runs again only when the content of its scripts,
settings or the stage before changes (`build/flow/stamps`). `make views-readback` reads the
views back into an empty top and static timing (`runs/views_readback.rst`).
`make model` runs the Murphi protocol models and `make formal-survivors` the proofs that the
surviving mutants are equivalent to the design, both outside CI; `make cases` regenerates
the test cases.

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
