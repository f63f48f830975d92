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

**Status: not signed off.** The A-step layout (925.9 ps) and the B-step layout (888.8 ps,
reached by timing ECO on the routed A-step database) are routed, merged to GDS and built by
`make signoff` from a clean checkout. In the whole run of that target on commit 95c9235 the
A-step failed one check, the clock-pin slew at the typical corner, and the B-step that one,
power and IR drop (its workload ran at the A-step period). Both causes were then mended
(commit aa8e1b3), and the checks that they touch passed in runs of those checks alone; the
whole run has not been repeated, so no run has given `SIGNOFF PASS`. `signoff/pending` is
empty, since every failed check has a fix that passed its own run; `runs/` holds the records.

RTL freeze is declared at commit eb15dc4. A later change of `rtl/` needs a reason from
a report, a review or a failing test, recorded in `runs/` or `doc/design_review.rst`.

## Targets and results

Figures come from the run of `make signoff` on commit 95c9235 (`runs/signoff_whole_d.rst`)
unless another run is named; "layout tool" figures are the flow's own, the others the
sign-off command's or the project's own checks. Paths through the SRAMs rest on their
typical-only views, and power and IR drop on the SRAM powers that the specification gives,
so those figures are estimates.

| Target | Specification | A-step, 925.9 ps | B-step, 888.8 ps |
|---|---|---|---|
| Setup, func | met at SS, TT and FF | +25.7 ps at SS | +15.1 ps at SS; +14.9 ps after the fix (1) |
| Hold, func | met at SS and FF | +3.1 ps at FF | +3.4 ps at FF; +6.7 ps after the fix (1) |
| Setup and hold, shift | met | +5,182 ps, +3.5 ps | +5,182 ps, +3.8 ps |
| Clock-pin slew at TT | at most 60 ps | 80.2 ps at 30 of 15,267 pins; 50.5 ps after the fix (1) | 80.2 ps at the same 30 pins (the ECO keeps the tree) |
| Port-register skew, own check | within 30 ps of the mean | +25.8 ps | +24.4 ps |
| DRC, LVS, router | no fault | 0, pass, 0 | 0, pass, 0 |
| Port skew, sign-off | within 30 ps of the mean | 20.0 ps | 22.0 ps |
| Static IR drop | 3% per rail | 2.93% (20.5 mV) | not read yet (2) |
| Power, workload | recorded | 112.9 mW (SRAMs as stated) | not read yet (2) |
| ECO instances touched | at most 4% over all rounds | | 1.52% in 3 rounds; 0.40% in 1 round after the fix (1) |
| SLVT share | at most 35% of cells | 23.5% | 23.9% |
| Equivalence | B-step equal to the frozen netlist | pass | pass, frozen check pass |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (bench run `workload`) | |
| Hit-path latency | at most 9 cycles | 8 cycles | |
| Release of a parked decision | within 32 cycles | at most 20 cycles (bench run `park`) | |
| Cells | about 50,000 (limit 100,000) | 70,858 after synthesis at `PARK_DEPTH` 24; 97,642 placed with scan, port, clock and repair buffers | |
| Outline, utilization | about 2.2:1, 48% | core 412.2 x 187.9 um (2.19:1), 48.0% at the floorplan, 51.0% routed | |
| Scan chains | 15 on `clk`, 1 on `pclk`, shift through each | 16 chains, 15,261 flops, every bit shifted (own check) | the same |
| Reset | no control output unknown after reset | none of 11 (own check) | |
| Channel use | own bound of 70% a layer | 61.8% of M3, centre channel, no overflow | |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100% and 100%; 93.3% of mutants, 95% in control | |

(1) The SRAM clock buffers (commit aa8e1b3) came after the whole run; `runs/sram_clock_buffers.rst`
gives the checks that were run on that layout.
(2) The B-step power check of the whole run failed because the workload ran at the A-step
period; the configuration now runs it at 888.8 ps, and the power check passes on the layout of
commit aa8e1b3.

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
took 9 minutes 46 seconds on a clean checkout of commit aa8e1b3.

`make signoff` builds every stage from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `route`, `final`), the hand-off views of both steps (`views`, `views-b`:
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC), the B-step ECO (`eco`,
`eco-final`), and runs the whole sign-off command on both configurations
(`signoff/daetra_slb.toml`, `signoff/daetra_slb_b.toml`) and every own check on both
layouts. The flow to both GDS files takes about 12 minutes on 8 threads; each sign-off run
takes about two hours, most of it in timing. A stage runs again only when the content of its
scripts, settings or the stage before changes (`build/flow/stamps`).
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
| `constraints/` | SDC for the `func` and `shift` modes; `func_b.sdc` for the B-step |
| `flow/` | floorplan generator and layout scripts |
| `eco/` | B-step timing ECO script |
| `tools/` | tool command lines, synthesis script, hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
