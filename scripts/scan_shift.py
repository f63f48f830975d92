#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from pathlib import Path

from pending import Failures

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "CON", "SN"}
REPEATERS = ("BUF", "INV", "HB", "CKINV")
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020", "asap7sc7p5t_INVBUF_RVT_TT_201020", "asap7sc7p5t_OA_RVT_TT_201020",
               "asap7sc7p5t_SEQ_RVT_TT_220101", "asap7sc7p5t_SIMPLE_RVT_TT_201020", "empty")
PERIOD_NS = 10

TESTBENCH = """`timescale 1ns/10ps
module scan_shift_tb;
  reg clk = 0;
  reg [@MSB@:0] scan_in = 0;
  reg [@MSB@:0] stimulus [0:@CYCLES@ - 1];
  wire [@MSB@:0] scan_out;
  integer cycle;

  daetra_slb dut (
@PORTS@
    .clk(clk), .pclk(clk), .rst_n(1'b1), .presetn(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out));

  always #@HALF@ clk = ~clk;

  // scan_out is sampled and scan_in set half a period ahead of each rising edge
  initial begin
    $readmemh("@STIMULUS@", stimulus);
    for (cycle = 0; cycle < @CYCLES@; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("SHIFT done");
    $finish;
  end
endmodule
"""


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    ports, instances = {}, {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]", words[1])
            ports[words[-1]] = (words[0], int(width.group(1)) + 1 if width else 0)
            continue
        if words[0] == "assign":
            raise ValueError(f"assign statements are not handled: {statement.strip()[:80]}")
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement.strip()[:80]}")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3)))
        instances[match.group(2).lstrip("\\")] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    return ports, instances


def trace_chains(instances, count):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    # repair puts repeaters on chain nets too, so scan loads are traced through them with their inversions
    def scan_loads(net, inversions, depth=0):
        found = [(net, inversions)] if net.startswith("scan_out[") else []
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI":
                found.append((name, inversions))
            elif pin == "A" and master.startswith(REPEATERS) and depth < 32:
                found += scan_loads(pins["Y"], inversions + master.startswith(("INV", "CKINV")), depth + 1)
        return found

    chains, problems = [], []
    seen = set()
    for index in range(count):
        net, length, inversions, flops = f"scan_in[{index}]", 0, 0, []
        while True:
            targets = scan_loads(net, inversions)
            if len(targets) != 1:
                problems.append(f"chain {index}: {len(targets)} scan loads after {length} flops, from {net}")
                break
            name, inversions = targets[0]
            if name.startswith("scan_out["):
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends on {name} after {length} flops")
                break
            if name in seen:
                problems.append(f"chain {index}: {name} is met a second time")
                break
            seen.add(name)
            flops.append(name)
            length += 1
            inversions += 1
            net = instances[name][1]["QN"]
        chains.append({"index": index, "length": length, "inversions": inversions, "flops": flops})
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    if scan_flops - seen:
        problems.append(f"{len(scan_flops - seen)} scan flops are in no chain, such as {sorted(scan_flops - seen)[0]}")
    return chains, problems


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports, instances = read_netlist(args.netlist)
    if "scan_in" not in ports or ports["scan_in"][1] != ports.get("scan_out", ("", 0))[1]:
        raise ValueError("scan_in and scan_out are missing or differ in width")
    chains, problems = trace_chains(instances, ports["scan_in"][1])
    for problem in problems:
        print(f"FAIL: scan_shift: {problem}")
    for chain in chains:
        print(f"chain {chain['index']:2d}: {chain['length']} flops, {chain['inversions']} inversions")
    (out / "chains.json").write_text(json.dumps({"chains": chains, "problems": problems}))
    if problems:
        return 1

    # fill, then flush with new data, so every flop is seen holding two patterns
    cycles = 2 * max(chain["length"] for chain in chains) + 16
    generator = random.Random(args.seed)
    words = [generator.getrandbits(len(chains)) for _ in range(cycles)]
    (out / "stimulus.hex").write_text("".join(f"{word:x}\n" for word in words))

    fixed = {"clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in", "scan_out"}
    inputs = [f"    .{name}({max(width, 1)}'b0)," for name, (kind, width) in sorted(ports.items())
              if kind == "input" and name not in fixed]
    testbench = (TESTBENCH.replace("@CYCLES@", str(cycles)).replace("@MSB@", str(len(chains) - 1))
                 .replace("@HALF@", str(PERIOD_NS // 2)).replace("@PORTS@", "\n".join(inputs))
                 .replace("@STIMULUS@", str((out / "stimulus.hex").resolve())))
    (out / "scan_shift_tb.sv").write_text(testbench)

    # the kit ships RVT models only, so the netlist's LVT and SLVT cells get renamed copies. The
    # primitives, which live in the INVBUF file, are kept in the first copy alone.
    files = []
    for flavour in ("L", "SL", "R"):
        for name in CELL_MODELS:
            text = (Path(args.cell_models) / f"{name}.v").read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if flavour != "L":
                text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)
            target = out / f"cells_{flavour}_{name}.v"
            target.write_text(text)
            files.append(target.resolve())
    files += [Path(model).resolve() for model in args.models]
    files += [Path(args.netlist).resolve(), (out / "scan_shift_tb.sv").resolve()]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"{cycles} shift cycles prepared in {out}")
    return 0


def check(args):
    out = Path(args.out)
    chains = json.loads((out / "chains.json").read_text())["chains"]
    words = [int(line, 16) for line in (out / "stimulus.hex").read_text().split()]
    samples = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        if line.startswith("SHIFT done"):
            done = True
        elif line.startswith("SHIFT "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits[::-1]
    if args.status or not done or len(samples) != len(words):
        print(f"FAIL: the simulation exited with {args.status} after {len(samples)} of {len(words)} samples")
        return 1

    failures = Failures("scan_shift", args.pending)
    for chain in chains:
        index, length, invert = chain["index"], chain["length"], chain["inversions"] % 2
        errors = []
        for cycle in range(length, len(words)):
            expected = str(((words[cycle - length] >> index) & 1) ^ invert)
            if samples[cycle][index] != expected:
                errors.append((cycle, samples[cycle][index], expected))
        checked = len(words) - length
        if errors:
            cycle, seen, expected = errors[0]
            failures.add(f"chain{index}", f"{len(errors)} of {checked} bits wrong at scan_out[{index}], "
                         f"first at cycle {cycle} ({seen}, expected {expected})")
        else:
            print(f"chain {index:2d}: {length} flops, {checked} bits shifted out as expected")
    return failures.verdict(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
                            f"{len(words)} shift cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains, write the testbench and its stimulus")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    setup.add_argument("--models", nargs="*", default=[], help="SRAM models")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="compare the simulation's scan outputs with the stimulus")
    judge.add_argument("--log", required=True)
    judge.add_argument("--out", required=True)
    judge.add_argument("--status", type=int, default=0, help="exit status of the simulator")
    judge.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
