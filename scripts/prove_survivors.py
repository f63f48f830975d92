#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PROOFS = ROOT / "tb/formal"

sys.path.insert(0, str(PROOFS))
from prove import RUNS as LOCKED_RUNS  # noqa: E402

# proofs of the survivors of the mutant draw on the RTL of release 1.3; their mutants are written
# by tb/formal/mutants_1_3.py, which adds them to those of tb/formal/mutants.py
RUNS = LOCKED_RUNS + [
    ("credit_age.sby", "age_row", [("age_row", "")], "PASS"),
    ("queue_lemma.sby", "original", [], "PASS"),
    ("queue_lemma.sby", "queue_word", [("queue_word", "")], "PASS"),
    ("queue_lemma.sby", "age_held", [("age_row_held", "")], "not PASS"),
    ("drain.sby", "original", [], "PASS"),
    ("drain.sby", "drain_youngest", [("drain_youngest", "")], "not PASS"),
    ("queue.sby", "original", [], "PASS"),
    ("queue.sby", "queue_word", [("queue_word", "")], "PASS"),
    ("queue.sby", "loose_credit", [("queue_credit_one", "")], "not PASS"),
]

GATE_BOX = """(* blackbox *)
module slb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
"""

# nets that release 1.1 added to the ports of the cookie slice's units, which the locked harness
# connects by name; scan_en is held low, so the cookie proof covers the functional mode
HARNESS_NETS = {
    "cookie_formal.sv": (
        "  logic                  s5_cookie_ok;\n",
        "  logic                  scan_en;\n"
        "  logic [7:0]            s2_read_onehot;\n"
        "\n"
        "  assign scan_en = 1'b0;\n",
    ),
}

# register cells that take a clock enable, and the cell that each becomes behind a gate
WITH_ENABLE = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffce"}
ADD_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
              "$sdff": "$sdffce", "$sdffe": "$sdffce"}
ONE = "1"

# where the sby files expect the mutated copies, relative to tb/formal
MUTANT_FOLDER = "../../build/formal/mutants/"


def sections(path):
    found = {}
    name = None
    for line in path.read_text().splitlines():
        heading = re.fullmatch(r"\[(\w+)\]", line.strip())
        if heading:
            name = heading.group(1)
            found[name] = []
        elif name:
            found[name].append(line)
    return found


def task_files(lines, task):
    files = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        prefix = re.match(r"(\w+):\s*(.*)", line)
        if prefix:
            if prefix.group(1) != task:
                continue
            line = prefix.group(2)
        words = line.split()
        if len(words) == 1:
            files.append((pathlib.Path(words[0]).name, words[0]))
        else:
            files.append((words[0], words[1]))
    return files


class Netlist:
    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(bit for net in module["netnames"].values()
                                for bit in net["bits"] if isinstance(bit, int))
        self.added = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, kind, ports, params):
        name = f"$ungate${len(self.added) + 1}"
        directions = {port: "output" if port == "Y" else "input" for port in ports}
        self.added[name] = {
            "hide_name": 1, "type": kind, "parameters": params, "attributes": {},
            "port_directions": directions, "connections": ports,
        }

    def or_bit(self, a, b):
        y = self.new_bit()
        params = {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": ONE, "B_WIDTH": ONE, "Y_WIDTH": ONE}
        self.add_cell("$or", {"A": [a], "B": [b], "Y": [y]}, params)
        return y

    def and_bit(self, a, b):
        y = self.new_bit()
        params = {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": ONE, "B_WIDTH": ONE, "Y_WIDTH": ONE}
        self.add_cell("$and", {"A": [a], "B": [b], "Y": [y]}, params)
        return y

    def not_bit(self, a):
        y = self.new_bit()
        params = {"A_SIGNED": "0", "A_WIDTH": ONE, "Y_WIDTH": ONE}
        self.add_cell("$not", {"A": [a], "Y": [y]}, params)
        return y


def ungate(design, log):
    """Clock every register behind a gate from the gate's own clock, with the gate's enable."""
    moved = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        gates = {name: cell for name, cell in cells.items() if cell["type"] == "slb_clock_gate"}
        if not gates:
            continue
        netlist = Netlist(module)
        gated = {}
        for name, cell in gates.items():
            ports = cell["connections"]
            (clock,), (enable,), (test,), (output,) = (ports["clk"], ports["enable"],
                                                       ports["test_enable"], ports["gated_clk"])
            gated[output] = (clock, netlist.or_bit(enable, test), name)
        for name in gates:
            del cells[name]

        used = set()
        for name, cell in list(cells.items()):
            for port, bits in list(cell["connections"].items()):
                hit = [bit for bit in bits if bit in gated]
                if not hit:
                    continue
                if port != "CLK" or len(bits) != 1:
                    sys.exit(f"gated clock drives {cell['type']} {name} pin {port}, which this model has no rule for")
                kind = cell["type"]
                clock, enable, gate = gated[bits[0]]
                used.add(bits[0])
                params = cell["parameters"]
                if int(params.get("CLK_POLARITY", "1"), 2) != 1:
                    sys.exit(f"{kind} {name} takes the falling edge of gate {gate}")
                if kind in WITH_ENABLE:
                    own = cell["connections"]["EN"][0]
                    if int(params["EN_POLARITY"], 2) != 1:
                        own = netlist.not_bit(own)
                    enable = netlist.and_bit(own, enable)
                elif kind in ADD_ENABLE:
                    cell["type"] = ADD_ENABLE[kind]
                    if kind == "$sdffe":
                        own = cell["connections"]["EN"][0]
                        if int(params["EN_POLARITY"], 2) != 1:
                            own = netlist.not_bit(own)
                        enable = netlist.and_bit(own, enable)
                else:
                    sys.exit(f"gated clock drives a {kind} ({name}), which this model has no rule for")
                params["EN_POLARITY"] = ONE
                cell["connections"]["CLK"] = [clock]
                cell["connections"]["EN"] = [enable]
                cell["port_directions"]["EN"] = "input"
                moved += 1

        cells.update(netlist.added)
        unused = [gated[bit][2] for bit in gated if bit not in used]
        if unused:
            sys.exit(f"gates that clock no register: {', '.join(sorted(unused))}")

        # nothing may still be clocked from a gate output
        for name, cell in cells.items():
            clock = cell["connections"].get("CLK", [])
            if any(bit in gated for bit in clock):
                sys.exit(f"{name} is still clocked from a gate")
        log.write(f"{len(gates)} gates, {moved} register cells moved to their enables\n")
    design["modules"].pop("slb_clock_gate", None)
    return moved


def refresh_boxes(text):
    """Give each cut-out design module the ports that the RTL has now."""
    def header(match):
        name = match.group(1)
        source = ROOT / "rtl" / f"{name}.sv"
        if not source.exists():
            return match.group(0)
        found = re.search(rf"^module {name}\b.*?^\);", source.read_text(), re.S | re.M)
        if not found:
            sys.exit(f"{source}: no port list found")
        return f"(* blackbox *)\n{found.group(0)}\n\nendmodule"

    return re.sub(r"\(\* blackbox \*\)\s*module (\w+)\b.*?^endmodule", header, text, flags=re.S | re.M)


def prepare(sby, task, work, mutants):
    parts = sections(PROOFS / sby)
    work.mkdir(parents=True)
    for dest, source in task_files(parts["files"], task):
        if source.startswith(MUTANT_FOLDER):
            shutil.copy(mutants / source[len(MUTANT_FOLDER):], work / dest)
        else:
            shutil.copy(PROOFS / source, work / dest)
    (work / "gate_box.sv").write_text(GATE_BOX)
    for name, (anchor, nets) in HARNESS_NETS.items():
        harness = work / name
        if not harness.exists():
            continue
        text = harness.read_text()
        if text.count(anchor) != 1:
            sys.exit(f"{name}: the line after which the new nets go occurs {text.count(anchor)} times")
        harness.write_text(text.replace(anchor, anchor + nets))
    boxes = work / "boxes.sv"
    if boxes.exists():
        boxes.write_text(refresh_boxes(boxes.read_text()))

    script = [line for line in parts["script"] if line.strip()]
    cut = max(i for i, line in enumerate(script) if line.strip() == "flatten") + 1
    top = next(line.split()[-1] for line in script if line.startswith("hierarchy -top"))
    front = [line + " gate_box.sv" if line.startswith("read_slang") else line for line in script[:cut]]
    front.append("write_json front.json")
    (work / "front.ys").write_text("\n".join(front) + "\n")
    with open(work / "front.log", "w") as log:
        subprocess.run(["yosys", "-q", "-l", "front.log.full", "-s", "front.ys"], cwd=work,
                       stdout=log, stderr=subprocess.STDOUT, check=True, timeout=1800)

    design = json.loads((work / "front.json").read_text())
    with open(work / "ungate.log", "w") as log:
        moved = ungate(design, log)
    (work / "design.json").write_text(json.dumps(design))

    back = [f"read_json design.json", f"hierarchy -top {top}"] + script[cut:]
    text = []
    for name in ("tasks", "options", "engines"):
        if name in parts:
            text += [f"[{name}]"] + [line for line in parts[name] if line.strip()] + [""]
    text += ["[script]"] + back + ["", "[files]", "design.json", ""]
    (work / "proof.sby").write_text("\n".join(text))
    return moved


def main():
    parser = argparse.ArgumentParser(description="Run the survivor proofs of tb/formal with each clock gate modelled "
                                     "as the enable of the registers behind it.")
    parser.add_argument("--out", default=str(ROOT / "build/formal_gated"))
    parser.add_argument("--mutants", help="folder for the mutated copies (default: build/formal/mutants, "
                        "or OUT/mutants when --out is given)")
    parser.add_argument("--only", nargs="*", metavar="SBY:TASK", help="run only these proofs")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each proof (default 3600)")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if args.mutants:
        mutant_root = pathlib.Path(args.mutants)
    elif out != ROOT / "build/formal_gated":
        mutant_root = out / "mutants"
    else:
        mutant_root = ROOT / "build/formal/mutants"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    runs = RUNS
    if args.only:
        runs = [run for run in RUNS if f"{run[0]}:{run[1]}" in args.only]
        unknown = set(args.only) - {f"{run[0]}:{run[1]}" for run in RUNS}
        if unknown:
            sys.exit(f"no such proof: {', '.join(sorted(unknown))}")

    misses = 0
    for sby, task, mutants, expected in runs:
        for name, suffix in mutants:
            command = [sys.executable, str(PROOFS / "mutants_1_3.py"), name, "--out", str(mutant_root / name)]
            if suffix:
                command += ["--suffix", suffix]
            subprocess.run(command, check=True)
        work = out / f"{pathlib.Path(sby).stem}_{task}"
        moved = prepare(sby, task, work, mutant_root)
        # a proof that runs out of time is a miss, and its solvers are stopped with it
        process = subprocess.Popen(["sby", "-f", "proof.sby", "-d", "run", task], cwd=work, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            output, _ = process.communicate(timeout=args.timeout)
            found = re.search(r"DONE \((\w+), rc=\d+\)", output)
            status = found.group(1) if found else "ERROR"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            output, _ = process.communicate()
            status = "TIMEOUT"
        (work / "proof.log").write_text(output)
        if expected == "not PASS":
            good = status in ("FAIL", "UNKNOWN")
        else:
            good = status == expected
        if not good:
            misses += 1
        print(f"{'ok  ' if good else 'MISS'} {sby} {task}: {status}, expected {expected}, "
              f"{moved} register cells behind gates", flush=True)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
