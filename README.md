# Daetra-SLB

Daetra-SLB is a TCP session-consistent load balancer with SYN-cookie handoff for one
400 GbE port. It takes one 384-bit descriptor a cycle from the packet parser, finds
the connection in an 8,192-entry table of eight SRAM banks, answers new connections
with SYN cookies and installs them when the cookie returns, assigns engines through a
double-buffered consistent-hash map, and sends one 96-bit decision a cycle to the
dispatcher. A 580-signal payload stream passes through it in exactly two cycles. It is
one flat block on ASAP7 with 11 SRAM macros, implemented at 1.08 GHz (A-step) and to be
raised to 1.125 GHz by timing ECO (B-step).

![Placed layout](doc/layout.png)

**Status: not signed off.** The design has been carried through global placement on
its floorplan; clock tree, routing and the whole sign-off run are the next work. Open
items are listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, A-step | 1.08 GHz (925.9 ps) | +29 ps worst setup slack at SS after global placement, ideal clocks | `make place` at commit b874ea5 |
| Core clock, B-step | 1.125 GHz (888.8 ps) by ECO | not started | |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 | bench run `workload` |
| Hit-path latency | at most 9 cycles | 8 cycles | bench run `workload` |
| Cells | about 50,000 (limit 100,000) | 70,688 after synthesis at `PARK_DEPTH` 24 | `make synth` |
| Outline and utilization | about 2.2:1, 48% | 2.17:1 die (2.20:1 core), 48.0% | `make check-floorplan` |
| Global route overflow | none | 0 in every channel | `make route` (global only) |
| SLVT share | at most 35% of cells | 21.2% after placement | `make place` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (miss), control passed | `signoff run --only mutants` |
| Static IR drop | 3% per rail | not measured yet | |
| Hold at SS and FF | met | not measured yet (no clock tree) | |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's checks of the locked limits, the design description and
the testbench (`signoff run signoff/daetra_slb.toml --only lock,design,bench`), the
reference model's tests, a check that the committed test cases are what the generator
writes, and the flow through global placement: synthesis, floorplan, placement with
scan stitching, an equivalence proof of the placed netlist against the RTL, the early
sign-off of the constraints and taps, and the floorplan check. It takes about ten
minutes on 8 threads.

Other targets: `make model` runs the Murphi protocol models (outside CI),
`make cases` regenerates the test cases, `make route` runs the global route and writes
the congestion report per channel.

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
