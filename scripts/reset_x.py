#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

from pending import Failures

RESET_NS = 40
CORE_PERIOD_NS = 0.9259
APB_PERIOD_NS = 10.0
# past the 256-cycle table sweep
CYCLES_AFTER_RELEASE = 400

# a data output may be unknown while its valid or ready is low
# (Daetra-SLB interface, section Ports)
QUALIFIER = {"dec_tdata": "dec_tvalid", "pt_out_data": "pt_out_valid", "pt_out_keep": "pt_out_valid",
             "pt_out_last": "pt_out_valid", "pt_out_user": "pt_out_valid", "apb_prdata": "apb_pready"}
OUTPUTS = {
    "clk": {"control": ["desc_tready", "dec_tvalid", "pt_out_valid"],
            "data": ["dec_tdata", "pt_out_data", "pt_out_keep", "pt_out_last", "pt_out_user"]},
    "pclk": {"control": ["apb_pready", "apb_pslverr"], "data": ["apb_prdata"]},
}
# these are low from the moment their reset falls (Daetra-SLB interface, section Resets). The rest
# are judged from the release, since the minimum reset length covers both synchronizers.
LOW_IN_RESET = {"desc_tready", "dec_tvalid", "pt_out_valid", "apb_pready"}

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;
  logic acted_clk = 0;
  logic acted_pclk = 0;
@DECLARATIONS@

  daetra_slb dut (
@CONNECTIONS@
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn));

  always #(@CORE_HALF@) clk = ~clk;
  always #(@APB_HALF@) pclk = ~pclk;

  // every register starts unknown; both resets are held for their minimum length with both clocks
  // running, and fall from unknown 1 ps in so that the synchronizers see an asserting edge
  initial begin
    #0.001;
    rst_n = 0;
    presetn = 0;
    #(@RESET@);
    rst_n = 1;
    presetn = 1;
    #(@RUN@);
    $display("RESET done");
    $finish;
  end

  always @(negedge rst_n) acted_clk = 1;
  always @(negedge presetn) acted_pclk = 1;

@CHECKS@
endmodule
"""


def ports_of(files):
    text = next(Path(name).read_text() for name in files if Path(name).stem == "daetra_slb")
    header = re.search(r"module\s+daetra_slb\b.*?\((.*?)\);", text, re.S).group(1)
    header = re.sub(r"//.*", "", header)
    ports = {}
    for direction, width, name in re.findall(r"\b(input|output)\s+(?:wire|logic|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header):
        ports[name] = (direction, width)
    return ports


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    files = [str(Path(args.rtl_root) / name) for name in design["files"]]
    ports = ports_of(files)
    watched = {name for groups in OUTPUTS.values() for names in groups.values() for name in names}
    missing = watched - ports.keys()
    if missing:
        print(f"FAIL: outputs not found on the top: {sorted(missing)}")
        return 1

    # inputs idle and known, the decision output always taken
    declarations, connections = [], []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "pclk", "rst_n", "presetn"):
            continue
        declarations.append(f"  logic {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name}),")
        if direction == "input":
            value = "'1" if name == "dec_tready" else "'0"
            declarations.append(f"  assign {name} = {value};")
    checks = []
    for clock, groups in OUTPUTS.items():
        for kind, names in groups.items():
            for name in names:
                judged = f"acted_{clock}" if name in LOW_IN_RESET else ("rst_n" if clock == "clk" else "presetn")
                if name in QUALIFIER:
                    judged = f"{judged} && {QUALIFIER[name]} === 1'b1"
                checks.append(f"  always @(negedge {clock}) if ({judged} && $isunknown({name})) "
                              f"$display(\"UNKNOWN {kind} {name} %t %b\", $time, {name});")
        checks.append(f"  always @(negedge {clock}) if (acted_{clock}) $display(\"SAMPLE {clock} %t\", $time);")
    run_ns = CYCLES_AFTER_RELEASE * CORE_PERIOD_NS
    testbench = (TESTBENCH.replace("@DECLARATIONS@", "\n".join(declarations))
                 .replace("@CONNECTIONS@", "\n".join(connections)).replace("@CHECKS@", "\n".join(checks))
                 .replace("@CORE_HALF@", f"{CORE_PERIOD_NS / 2:.5f}").replace("@APB_HALF@", f"{APB_PERIOD_NS / 2}")
                 .replace("@RESET@", str(RESET_NS)).replace("@RUN@", f"{run_ns:.1f}"))
    (out / "reset_x_tb.sv").write_text(testbench)
    models = [str(Path(model).resolve()) for model in args.models]
    sources = [str(Path(name).resolve()) for name in files] + models + [str((out / "reset_x_tb.sv").resolve())]
    (out / "files.f").write_text("".join(f"{name}\n" for name in sources))
    print(f"testbench for {len(ports)} ports written to {out}, {run_ns:.0f} ns after release")
    return 0


def check(args):
    samples = {"clk": 0, "pclk": 0}
    unknown = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        words = line.split()
        if line.startswith("RESET done"):
            done = True
        elif words[:1] == ["SAMPLE"]:
            samples[words[1]] += 1
        elif words[:1] == ["UNKNOWN"]:
            unknown.setdefault(words[2], []).append(int(words[3]))
    minimum = {"clk": CYCLES_AFTER_RELEASE, "pclk": int(CYCLES_AFTER_RELEASE * CORE_PERIOD_NS / APB_PERIOD_NS)}
    if args.status or not done or any(samples[clock] < minimum[clock] for clock in samples):
        print(f"FAIL: the simulation exited with {args.status} after {samples['clk']} core and "
              f"{samples['pclk']} APB cycles{'' if done else ', before its end'}")
        return 1

    failures = Failures("reset_x", args.pending)
    for clock, groups in OUTPUTS.items():
        for kind, names in groups.items():
            for name in names:
                times = unknown.get(name, [])
                if not times:
                    when = f" with {QUALIFIER[name]} high" if name in QUALIFIER else ""
                    print(f"{kind} {name}: known at every {clock} sample{when} once reset acted")
                else:
                    failures.add(name, f"{kind} output unknown in {len(times)} of {samples[clock]} {clock} cycles, "
                                 f"from {times[0] / 1000:.1f} to {times[-1] / 1000:.1f} ns")
    watched = sum(len(names) for groups in OUTPUTS.values() for names in groups.values())
    return failures.verdict(f"{len(unknown)} of {watched} outputs unknown after reset")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the testbench and the file list")
    setup.add_argument("--design", default="design.json")
    setup.add_argument("--rtl-root", default=".", help="folder that the design's file names are taken from")
    setup.add_argument("--models", nargs="*", default=[], help="SRAM and clock gate models")
    setup.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="read the simulation's log")
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, default=0, help="exit status of the simulator")
    judge.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (OSError, ValueError, AttributeError, StopIteration) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
