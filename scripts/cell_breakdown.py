#!/usr/bin/env python3

import argparse
import collections
import re
import sys

KINDS = [
    ("port buffers", r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$"),
    ("SRAM clock buffers", r"^clkbuf_memory_\d+$"),
    ("clock tree buffers", r"^(clkbuf|clkload|cts)_"),
    ("hold repair", r"^hold\d+$"),
    ("setup repair, buffering", r"^(rebuffer|split)\d+$"),
    ("setup repair, logic rebuilt", r"^remap\d+$"),
    ("slew, capacitance and fanout repair", r"^(load_slew|max_cap|max_length|fanout|wire)\d+$"),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILL)|TAPCELL|FILLER|DECAP")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read(path):
    text = open(path).read()
    cells = {}
    pins = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = master
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body) if net.strip()}
    if not cells:
        sys.exit(f"cell_breakdown: no instances read from {path}")
    return cells, pins


def kind_of(name, master):
    if PHYSICAL.search(master):
        return "physical"
    if master.startswith("TIE"):
        return "tie cells"
    bare = name.lstrip("\\").split(".")[-1]
    for kind, pattern in KINDS:
        if re.search(pattern, bare):
            return kind
    return "synthesis"


def hold_sinks(cells, pins):
    driver = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    sinks = collections.Counter()
    for name, master in cells.items():
        if not re.match(r"hold\d+$", name):
            continue
        # the last hold buffer of a chain counts once, by the pins it drives
        output = pins[name].get("Y")
        for load, pin in loads.get(output, []):
            if re.match(r"hold\d+$", load):
                continue
            if pin == "SI":
                sinks["scan input"] += 1
            elif pin == "D" and cells[load].startswith(("DFF", "SDF")):
                sinks["register data input"] += 1
            elif cells[load].startswith("fakeram"):
                sinks["SRAM input"] += 1
            else:
                sinks["other logic"] += 1
    return sinks


def scan_hops(cells, pins):
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name

    # the clock gate above a clock net, or none for the free tree
    gates = {}

    def gate_of(net):
        start = net
        if start in gates:
            return gates[start]
        gate = None
        while net in driver:
            source = driver[net]
            if cells[source].startswith("ICG"):
                gate = source
                break
            if "A" not in pins[source]:
                break
            net = pins[source]["A"]
        gates[start] = gate
        return gate

    hops = collections.Counter()
    buffered = collections.Counter()
    for name, master in cells.items():
        if not master.startswith("SDF") or "SI" not in pins[name]:
            continue
        net = pins[name]["SI"]
        buffers = 0
        while net in driver and not cells[driver[net]].startswith("SDF") and "A" in pins[driver[net]]:
            buffers += 1
            net = pins[driver[net]]["A"]
        source = driver.get(net)
        if source is None or not cells[source].startswith("SDF"):
            continue
        launch = pins[source].get("CLK")
        capture = pins[name].get("CLK")
        if launch == capture:
            kind = "within one clock leaf"
        elif gate_of(launch) == gate_of(capture):
            kind = "between leaves of one gate" if gate_of(launch) else "between leaves of the free tree"
        else:
            kind = "between leaves of different gates or the free tree"
        hops[kind] += 1
        buffered[kind] += buffers > 0
    return hops, buffered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--reference", help="netlist of synthesis, for the cells added after it")
    args = parser.parse_args()

    cells, pins = read(args.netlist)
    counts = collections.Counter(kind_of(name, master) for name, master in cells.items())
    logic = sum(count for kind, count in counts.items() if kind != "physical")
    print(f"{'kind':40s} {'cells':>8s}")
    for kind in ["synthesis"] + [kind for kind, _ in KINDS] + ["tie cells"]:
        print(f"{kind:40s} {counts.get(kind, 0):8d}")
    print(f"{'total, without fill, decap and taps':40s} {logic:8d}")
    print(f"{'fill, decap, tap and end cells':40s} {counts.get('physical', 0):8d}")
    if args.reference:
        reference, _ = read(args.reference)
        print(f"{'cells of synthesis in the reference':40s} {len(reference):8d}")
        print(f"{'added after synthesis':40s} {logic - len(reference):8d}")

    print()
    for sink, count in hold_sinks(cells, pins).most_common():
        print(f"hold chains ending on a {sink}: {count}")
    hops, buffered = scan_hops(cells, pins)
    for kind in ["within one clock leaf", "between leaves of one gate", "between leaves of the free tree",
                 "between leaves of different gates or the free tree"]:
        print(f"scan hops {kind}: {hops[kind]}, {buffered[kind]} of them behind buffers")


if __name__ == "__main__":
    main()
