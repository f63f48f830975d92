# Daetra-SLB

Daetra-SLB is a TCP session-consistent load balancer with SYN-cookie handoff for one
400 GbE port. It takes one 384-bit descriptor a cycle from the packet parser, finds
the connection in an 8,192-entry table of eight SRAM banks, answers new connections
with SYN cookies and installs them when the cookie returns, assigns engines through a
double-buffered consistent-hash map, and sends one 96-bit decision a cycle to the
dispatcher. A 580-signal payload stream passes through it in exactly two cycles. It is
one flat block on ASAP7 with 11 SRAM macros, implemented at 1.08 GHz (A-step) and to be
raised to 1.125 GHz by timing ECO (B-step).

![Routed layout](doc/layout.png)

**Status: not signed off.** The A-step layout is routed, merged to GDS and passes DRC,
LVS and timing in every mode and corner; the open items (scan-enable slew, routing
congestion) are listed in `signoff/pending`, and the runs in `runs/`. No whole sign-off
run has ended on the final layout yet. The B-step ECO has not started.

RTL freeze is declared at commit eb15dc4. A later change of `rtl/` needs a reason from
a report, a review or a failing test, recorded in `runs/` or `doc/design_review.rst`.

## Targets and results

Figures come from the runs named; "layout tool" figures are the flow's own, the others
the sign-off command's or the project's own checks. Paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, A-step | 1.08 GHz (925.9 ps) at SS, hold met at SS and FF | setup and hold met in both modes at SS, TT and FF | whole sign-off run on commit bc5b911, `runs/signoff_whole_b.rst` |
| Final layout | no DRC, LVS or router fault | DRC, LVS, routing and grid pass; setup +22.5 ps and hold +4.0 ps after extraction (layout tool) | commit 9543e11, `signoff run --only drc,lvs,routing,grid` |
| Slew | Liberty's limits | 7 scan-enable pins at 326 ps against 320 ps at SS (open item) | whole sign-off run on commit bc5b911 |
| Core clock, B-step | 1.125 GHz (888.8 ps) by ECO | not started | |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 | bench run `workload` |
| Hit-path latency | at most 9 cycles | 8 cycles | bench run `workload` |
| Release of a parked decision | within 32 cycles | at most 20 cycles | bench run `park` |
| Cells | about 50,000 (limit 100,000) | 70,688 after synthesis at `PARK_DEPTH` 24; 96,305 placed with scan, port and repair buffers | `make synth`, own SLVT check |
| Outline and utilization | about 2.2:1, 48% | core 2.19:1, 48.0% at the floorplan | `make check-floorplan` |
| SLVT share | at most 35% of cells | 24.2% | own check on the routed layout |
| Port-register skew | within 30 ps of the mean | +21.6 ps worst, every corner and mode | own check on the final database |
| Scan chains | 15 on `clk`, 1 on `pclk`, shift through each | 16 chains, 15,261 flops, every bit shifted out | own check on the final netlist |
| Reset | no control output unknown after reset | none unknown | own four-state simulation |
| Routing congestion | no overflow; own bound of 70% a channel | first global route 304 tracks over, centre channel 80% on M5; 0 router markers after detailed route | own check, open item |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` |
| Static IR drop | 3% per rail | not measured: the whole run had not reached it when these figures were taken | |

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
took 9.5 minutes on a clean checkout.

`make signoff` builds every stage from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `route`, `final`) and runs the whole sign-off command and every own
check; it takes about an hour and a half, most of it in the sign-off command's timing.
`make model` runs the Murphi protocol models (outside CI), and `make cases` regenerates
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
| `tb/` | testbench and SRAM models |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated test cases and the floorplan check's bad input |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan generator and layout scripts |
| `tools/` | tool command lines, synthesis script, hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
