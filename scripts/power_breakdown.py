#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import PHYSICAL, kind_of, read

HERE = os.path.dirname(os.path.abspath(__file__))
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
THRESHOLD_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
FAMILIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
ENABLED = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
FLOP = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_[A-Z0-9_]+_$")
KIND_ORDER = [
    "clock tree buffers", "register clock pins", "registers", "combinational logic", "port buffers",
    "repair: hold", "repair: setup buffering", "repair: logic rebuilt", "repair: slew, capacitance, fanout",
    "tie cells",
]
REPAIR = {
    "hold repair": "repair: hold",
    "setup repair, buffering": "repair: setup buffering",
    "setup repair, logic rebuilt": "repair: logic rebuilt",
    "slew, capacitance and fanout repair": "repair: slew, capacitance, fanout",
}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def run(command, log, **options):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        fail(f"{command[0]} failed with {result.returncode}, see {log}")
    return open(log).read()


# per-instance table

def read_table(path):
    table = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            table[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not table:
        fail(f"{path}: no instances")
    return table


# connectivity of the netlist

def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def read_netlist(path):
    text = open(path).read()
    cells, _ = read(path)
    pins = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(((?:[^()]|\{[^{}]*\})*?)\)")
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins[name] = {port: split_nets(nets) for port, nets in pin.findall(body)}
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        high, low, port = match.groups()
        if high is None:
            outputs.add(port)
        else:
            outputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path}: assign statements are not traced")
    return {name.lstrip("\\"): master for name, master in cells.items()}, \
        {name.lstrip("\\"): connections for name, connections in pins.items()}, outputs


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


def assign_units(cells, pins, outputs):
    # endpoints are registers, macros and output ports, numbered unit by unit
    endpoints = [name for name, master in cells.items() if REGISTER.match(master) or MACRO.match(master)]
    endpoint_units = {name: unit_of(name) for name in endpoints}
    for port in outputs:
        endpoint_units["port " + port] = "output ports"
    order = sorted(endpoint_units, key=lambda name: (endpoint_units[name], name))
    bit = {name: index for index, name in enumerate(order)}
    masks = collections.defaultdict(int)
    for name in order:
        masks[endpoint_units[name]] |= 1 << bit[name]

    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for port, nets in connections.items():
            if port in OUTPUTS:
                continue
            for net in nets:
                loads[net].append(name)
    traced = {name for name, master in cells.items()
              if not (REGISTER.match(master) or MACRO.match(master) or PHYSICAL.search(master))}

    reach = {}
    for start in traced:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            fanout = []
            for port, nets in pins[name].items():
                if port in OUTPUTS:
                    fanout.extend(nets)
            if not expanded:
                reach[name] = 0
                stack.append((name, True))
                for net in fanout:
                    for load in loads.get(net, []):
                        if load in traced and load not in reach:
                            stack.append((load, False))
                continue
            bits = 0
            for net in fanout:
                if net in outputs:
                    bits |= 1 << bit["port " + net]
                for load in loads.get(net, []):
                    bits |= 1 << bit[load] if load in bit else reach.get(load, 0)
            reach[name] = bits

    units = {name: endpoint_units[name] for name in endpoints}
    unassigned = 0
    for name in traced:
        counts = {unit: (reach[name] & mask).bit_count() for unit, mask in masks.items()}
        best = max(counts.items(), key=lambda item: (item[1], item[0] != "output ports"))
        if best[1] == 0:
            units[name] = "unassigned"
            unassigned += 1
        else:
            units[name] = best[0]
    return units, unassigned


# clock part of the registers' internal power

def platform_libs(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    libs = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family, date in FAMILIES:
            suffix = ".lib" if family == "SEQ" else ".lib.gz"
            libs.append(os.path.join(folder, f"asap7sc7p5t_{family}_{threshold}_TT_nldm_{date}{suffix}"))
    libs += [os.path.join(folder, f"{memory}.lib") for memory in ("fakeram7_256x256", "fakeram_256x128", "fakeram7_64x28")]
    missing = [lib for lib in libs if not os.path.exists(lib)]
    if missing:
        fail(f"missing Liberty files: {' '.join(missing)}")
    return libs


def clock_pin_loads(platform, masters):
    # switching power of each register's clock pin capacitance at one toggle a second, from Liberty
    loads = {}
    for lib in platform_libs(platform):
        if "_SEQ_" not in lib:
            continue
        text = open(lib).read()
        unit = {"ff": 1e-15, "pf": 1e-12}[re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)", text).group(1).lower()]
        voltage = float(re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", text).group(1))
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            pin = text.find("pin (CLK)", start)
            capacitance = float(re.search(r"capacitance\s*:\s*([\d.]+)", text[pin:]).group(1)) * unit
            loads[master] = 0.5 * capacitance * voltage ** 2
    missing = set(masters) - set(loads)
    if missing:
        fail(f"no clock pin capacitance for {' '.join(sorted(missing))}")
    return loads


def measure_registers(args, out):
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(platform_libs(args.platform)), POWER_ODB=args.odb, POWER_SPEF=args.spef,
                       POWER_SDC=args.sdc, POWER_ACTIVITY=args.activity, POWER_REGISTERS=REGISTER.pattern,
                       POWER_CLOCK_PIN="CLK", POWER_OUT=out)
    log = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), os.path.join(HERE, "power_breakdown.tcl")],
              out + ".log", env=environment)
    if "DONE" not in log:
        fail(f"the power session did not finish, see {out}.log")


def read_registers(path):
    registers = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if len(header) != 8 or header[0] != "instance":
            fail(f"{path}: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path}:{number}: {len(fields)} fields")
            registers[fields[0]] = [fields[1]] + [float(value) for value in fields[2:]]
    if not registers:
        fail(f"{path}: no registers")
    return registers


# enable registers and their loads in the workload run

def loads_command(args):
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    design = json.load(open(args.design))
    root = os.path.dirname(os.path.abspath(args.design))
    files = [os.path.join(root, name) for name in design["files"]]
    models = [os.path.join(root, "tb", "models", f"{macro}.v") for macro in design["macros"]]
    netlist = os.path.join(args.work, "rtl.json")
    verilog = os.path.join(args.work, "rtl.v")

    # the macros stay black boxes, and memories inside the units become flops, as in synthesis
    script = os.path.join(args.work, "enables.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog -lib {' '.join(models)}\n")
        out.write(f"read_slang --ignore-assertions --top {design['top']} {' '.join(files)}\n")
        out.write(f"hierarchy -top {design['top']}\nproc\nopt_expr\nopt_clean\n")
        out.write(f"memory -nomap {design['top']}\nmemory_map {design['top']}\n")
        out.write("opt_expr\nopt_clean\nopt_dff\nopt_clean\nbwmuxmap\nbmuxmap\ndemuxmap\n")
        out.write(f"write_json {netlist}\nwrite_verilog -noattr -norename {verilog}\n")
    run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), script], os.path.join(args.work, "yosys.out"))

    module = json.load(open(netlist))["modules"][design["top"]]
    names = {}
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        offset, upto, width = net.get("offset", 0), net.get("upto", 0), len(net["bits"])
        for position, signal in enumerate(net["bits"]):
            if isinstance(signal, str):
                continue
            index = offset + (width - 1 - position if upto else position)
            public = not net.get("hide_name", 0)
            if public:
                aliases[signal].append(f"{name}[{index}]" if width > 1 else name)
            if signal not in names or (public and not names[signal][2]):
                names[signal] = (name, index if width > 1 else None, public)
    sources = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for signal in cell["connections"][port]:
                    sources[signal] = cell.get("attributes", {}).get("src", "")

    def reference(signal, polarity):
        if isinstance(signal, str):
            return "1'b1" if signal == str(polarity) else "1'b0"
        name, index, _ = names[signal]
        text = f"\\{name} " + (f"[{index}]" if index is not None else "")
        return text if polarity else f"!{text}"

    groups = []
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind not in ENABLED and kind not in ("$dff", "$sdff", "$adff"):
            continue
        connections, parameters = cell["connections"], cell["parameters"]
        # a flop is known by every public name of its output, since synthesis may keep any of them
        flops = [aliases[signal] or [names[signal][0]] for signal in connections["Q"]]
        clock = names[connections["CLK"][0]][0]
        if kind in ENABLED:
            terms = [reference(connections["EN"][0], int(parameters["EN_POLARITY"], 2))]
            # a synchronous reset that wins over the enable also loads the flop
            if kind == "$sdffe":
                terms.append(reference(connections["SRST"][0], int(parameters["SRST_POLARITY"], 2)))
            signal = connections["EN"][0]
            if isinstance(signal, str):
                label = "constant"
            elif names[signal][2]:
                label = names[signal][0]
            else:
                source = re.sub(r"\.\d+(-\d+\.\d+)?$", "", sources.get(signal, "").split("|")[0])
                label = "logic at " + os.path.basename(source) if source else "internal"
            groups.append({"flops": flops, "clock": clock, "load": " || ".join(terms), "enable": label})
        else:
            groups.append({"flops": flops, "clock": clock, "load": None, "enable": ""})

    binds = os.path.join(args.work, "bind.sv")
    with open(binds, "w") as out:
        for clock in sorted({group["clock"] for group in groups if group["load"]}):
            # one counter for each distinct load condition
            members = {}
            for group in groups:
                if group["load"] and group["clock"] == clock:
                    group["counter"] = (clock, members.setdefault(group["load"], len(members)))
            enables = ",\n    ".join(reversed(list(members)))
            counts = os.path.abspath(os.path.join(args.work, f"loads_{clock}.txt"))
            out.write(f"bind {design['top']} power_probe #(.COUNT({len(members)}), .FILE(\"{counts}\")) "
                      f"power_probe_{clock} (\n  .clock({clock}),\n  .enable({{\n    {enables}}}));\n")

    bench = design["bench"]
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--Mdir", objects, "--cc", "--main", "--exe", "--build", "-j", str(args.threads),
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               f"-I{os.path.join(root, 'tb')}", *models, verilog, *[os.path.join(root, name) for name in bench["files"]],
               os.path.join(HERE, "power_probe.sv"), binds]
    run(command, os.path.join(args.work, "build.log"))

    # once over the whole run, as the activity of the power table, and once between the marks of the
    # workload, where descriptors arrive every cycle
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    bench_run = [os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period}"]
    clocks = sorted({group["clock"] for group in groups if group["load"]})
    results = {}
    marks = None
    for window in ("run", "marks"):
        window_args = [f"+power_from_ns={marks[0]}", f"+power_to_ns={marks[1]}"] if marks else []
        log = run(bench_run + window_args, os.path.join(args.work, f"{window}.log"), cwd=root)
        if "BENCH PASS" not in log:
            fail(f"the workload run did not pass, see {args.work}/{window}.log")
        found = dict(re.findall(r"^FIGURE (mark[12])_ns (\S+)", log, re.M))
        if len(found) != 2:
            fail(f"no marks in {args.work}/{window}.log")
        marks = (found["mark1"], found["mark2"])
        for clock in clocks:
            lines = open(os.path.join(args.work, f"loads_{clock}.txt")).read().split("\n")
            counts = dict(tuple(map(int, line.split())) for line in lines[1:] if line)
            results[window, clock] = (int(lines[0].split()[1]), counts)
    for group in groups:
        if group["load"]:
            clock, position = group["counter"]
            group["cycles"], group["loads"] = results["run", clock][0], results["run", clock][1][position]
            group["window_cycles"], group["window_loads"] = results["marks", clock][0], results["marks", clock][1][position]
    with open(args.out, "w") as out:
        out.write("flop\tclock\tenable\tsignal\tloads\tcycles\tmarked_loads\tmarked_cycles\n")
        for group in groups:
            for names_of_flop in group["flops"]:
                for flop in names_of_flop:
                    if group["load"]:
                        out.write(f"{flop}\t{group['clock']}\t{group['enable']}\t{group['counter'][1]}\t"
                                  f"{group['loads']}\t{group['cycles']}\t{group['window_loads']}\t{group['window_cycles']}\n")
                    else:
                        out.write(f"{flop}\t{group['clock']}\t\t\t\t\t\t\n")
    for window in ("run", "marks"):
        print(f"workload cycles, {window}: {', '.join(f'{clock} {results[window, clock][0]}' for clock in clocks)}")
    print(f"enable flops in the RTL: {sum(len(group['flops']) for group in groups if group['load'])}")
    print(f"flops without enable in the RTL: {sum(len(group['flops']) for group in groups if not group['load'])}")


def read_loads(path):
    loads = {}
    with open(path) as lines:
        if next(lines, "").rstrip("\n").split("\t") != ["flop", "clock", "enable", "signal", "loads", "cycles",
                                                         "marked_loads", "marked_cycles"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path}:{number}: {len(fields)} fields")
            flop, clock, enable, signal, count, cycles, marked, marked_cycles = fields
            loads[flop] = (clock, enable, f"{clock} {signal}", int(count) / int(cycles) if count else None,
                           int(marked) / int(marked_cycles) if count else None)
    return loads


def register_group(flop):
    return re.sub(r"(\[\d+\])+$", "", flop)


# report

def milliwatts(value):
    return f"{value * 1e3:8.3f}"


def report_command(args):
    table = read_table(args.instances)
    cells, pins, outputs = read_netlist(args.netlist)

    missing = [name for name, master in cells.items() if not PHYSICAL.search(master) and name not in table]
    if missing:
        fail(f"{len(missing)} netlist instances are not in {args.instances}, for example {missing[0]}")
    # the netlist leaves out fill, decap and tap cells, which the table holds at zero power
    extra = [name for name, row in table.items() if name not in cells and not PHYSICAL.search(row[0])]
    if extra:
        fail(f"{len(extra)} table instances are not in {args.netlist}, for example {extra[0]}")

    registers_path = args.registers or os.path.join(args.work, "registers.tsv")
    if not args.registers:
        os.makedirs(args.work, exist_ok=True)
        measure_registers(args, registers_path)
    registers = read_registers(registers_path)
    expected = {name for name, master in cells.items() if REGISTER.match(master)}
    if set(registers) != expected:
        fail(f"the power session measured {len(registers)} registers, the netlist holds {len(expected)}")

    units, unassigned = assign_units(cells, pins, outputs)

    total = sum(row[4] for row in table.values())
    memory = sum(row[4] for name, row in table.items() if MACRO.match(row[0]))
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_threshold = collections.defaultdict(lambda: [0, 0.0])
    session_error = 0.0
    for name, (master, internal, switching, leakage, power) in table.items():
        if MACRO.match(master) or PHYSICAL.search(master):
            if not MACRO.match(master) and power != 0.0:
                fail(f"{name}: physical cell with power {power}")
            continue
        threshold = THRESHOLD.search(master)
        if not threshold:
            fail(f"{name}: no threshold voltage in {master}")
        by_threshold[THRESHOLD_NAMES[threshold.group(1)]][0] += 1
        by_threshold[THRESHOLD_NAMES[threshold.group(1)]][1] += leakage
        unit = units.get(name, "unassigned")
        if REGISTER.match(master):
            clock = registers[name][5]
            session_error = max(session_error, abs(registers[name][4] - power))
            parts = {"register clock pins": (clock, 0.0, 0.0), "registers": (internal - clock, switching, leakage)}
        else:
            kind = kind_of(name, master)
            if kind in ("clock tree buffers", "SRAM clock buffers"):
                kind = "clock tree buffers"
            elif kind == "synthesis":
                kind = "combinational logic"
            kind = REPAIR.get(kind, kind)
            parts = {kind: (internal, switching, leakage)}
        for kind, (part_internal, part_switching, part_leakage) in parts.items():
            row = by_kind[kind]
            row[0] += kind != "register clock pins"
            row[1] += part_internal
            row[2] += part_switching
            row[3] += part_leakage
            row[4] += part_internal + part_switching + part_leakage
            by_unit[unit][kind] += part_internal + part_switching + part_leakage
    registers_count = sum(1 for master in cells.values() if REGISTER.match(master))
    by_kind["register clock pins"][0] = registers_count

    non_memory = sum(row[4] for row in by_kind.values())
    print(f"instances: {args.instances}")
    print(f"total {total * 1e3:.3f} mW, SRAMs {memory * 1e3:.3f} mW, everything else {non_memory * 1e3:.3f} mW")
    if abs(total - memory - non_memory) > 1e-6:
        fail("kinds do not add up to the total less the SRAMs")
    print(f"register power of the own session against the table: largest difference {session_error * 1e6:.3f} uW")
    print()
    print(f"{'kind':36s} {'cells':>7s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for kind in KIND_ORDER:
        count, internal, switching, leakage, power = by_kind.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{kind:36s} {count:7d} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
              f"{milliwatts(power)} {100 * power / non_memory:5.1f}%")
    unknown = set(by_kind) - set(KIND_ORDER)
    if unknown:
        fail(f"kinds outside the table: {unknown}")
    sums = [sum(row[index] for row in by_kind.values()) for index in range(1, 5)]
    print(f"{'total without SRAMs':36s} {'':7s} {' '.join(milliwatts(value) for value in sums)}")

    print()
    print(f"leakage by threshold voltage (mW)")
    for threshold in ("LVT", "RVT", "SLVT"):
        count, leakage = by_threshold.get(threshold, [0, 0.0])
        print(f"{threshold:6s} {count:7d} cells {milliwatts(leakage)}")

    print()
    columns = ["register clock pins", "registers", "combinational logic", "clock tree buffers", "repair", "other"]
    print(f"{'unit':16s} " + " ".join(f"{column[:10]:>10s}" for column in columns) + f" {'total':>9s}")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        row = by_unit[unit]
        values = [row.get("register clock pins", 0.0), row.get("registers", 0.0), row.get("combinational logic", 0.0),
                  row.get("clock tree buffers", 0.0), sum(value for kind, value in row.items() if kind.startswith("repair"))]
        values.append(sum(row.values()) - sum(values))
        print(f"{unit:16s} " + " ".join(f"{value * 1e3:10.3f}" for value in values) + f" {sum(row.values()) * 1e3:9.3f}")
    print(f"cells left unassigned by the forward trace: {unassigned}")

    if not args.loads:
        return
    loads = read_loads(args.loads)
    pin_loads = clock_pin_loads(args.platform, {master for master in cells.values() if REGISTER.match(master)})
    groups = collections.defaultdict(lambda: {"flops": 0, "enables": set(), "weighted": 0.0, "power": 0.0,
                                              "clock": 0.0, "saving": 0.0, "wire": 0.0,
                                              "marked": 0.0, "signals": set()})
    plain_in_rtl = enabled_in_netlist = 0
    matched = unmatched_enable = 0
    netlist_enable = 0
    for name, master in cells.items():
        if not REGISTER.match(master):
            continue
        netlist_enable += "$_DFFE_" in name or "$_SDFFE_" in name or "$_SDFFCE_" in name
        match = FLOP.match(name)
        if not match:
            fail(f"{name}: register name not understood")
        flop = match.group(1) + (f"[{match.group(2)}]" if match.group(2) is not None else "")
        if flop not in loads:
            unmatched_enable += "$_DFFE_" in name
            continue
        matched += 1
        clock, enable, signal, share, marked = loads[flop]
        if share is None:
            plain_in_rtl += "$_DFFE_" in name
            continue
        enabled_in_netlist += "$_DFFE_" in name
        group = groups[register_group(flop)]
        group["flops"] += 1
        group["enables"].add(enable)
        group["signals"].add(signal)
        group["weighted"] += share
        group["marked"] += marked
        group["power"] += table[name][4]
        group["clock"] += registers[name][5]
        group["saving"] += (1 - share) * registers[name][5]
        group["wire"] += (1 - share) * pin_loads[master] * registers[name][6]
    enable_flops = sum(group["flops"] for group in groups.values())
    print()
    print(f"netlist registers named with an enable: {netlist_enable}; RTL enable flops found in the netlist: {enable_flops}, "
          f"{enabled_in_netlist} of them named with an enable; named with an enable but without one in the RTL: {plain_in_rtl}; "
          f"netlist registers not found in the RTL: {registers_count - matched} ({unmatched_enable} of them with an enable)")
    keys = ("flops", "weighted", "marked", "power", "clock", "saving", "wire")
    per_unit = collections.defaultdict(lambda: dict.fromkeys(keys, 0))
    for name, group in groups.items():
        for key in keys:
            per_unit[unit_of(name)][key] += group[key]
    per_unit["all"] = {key: sum(row[key] for row in per_unit.values()) for key in keys}
    print(f"{'unit':16s} {'flops':>6s} {'load':>6s} {'marked':>6s} {'power mW':>9s} {'clock mW':>9s} {'saving mW':>9s} "
          f"{'pins mW':>8s}")
    for unit, row in per_unit.items():
        print(f"{unit:16s} {row['flops']:6d} {100 * row['weighted'] / row['flops']:5.1f}% "
              f"{100 * row['marked'] / row['flops']:5.1f}% {row['power'] * 1e3:9.3f} {row['clock'] * 1e3:9.3f} "
              f"{row['saving'] * 1e3:9.3f} {row['wire'] * 1e3:8.3f}")
    print()
    print(f"{'register':28s} {'flops':>6s} {'enables':>7s} {'load':>6s} {'marked':>6s} {'power mW':>9s} {'clock mW':>9s} "
          f"{'saving mW':>9s} {'pins mW':>8s}  enable")
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["saving"]):
        print(f"{name:28s} {group['flops']:6d} {len(group['signals']):7d} {100 * group['weighted'] / group['flops']:5.1f}% "
              f"{100 * group['marked'] / group['flops']:5.1f}% {group['power'] * 1e3:9.3f} {group['clock'] * 1e3:9.3f} "
              f"{group['saving'] * 1e3:9.3f} {group['wire'] * 1e3:8.3f}  {', '.join(sorted(group['enables']))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    report = commands.add_parser("report")
    report.add_argument("--instances", required=True, help="per-instance power table")
    report.add_argument("--netlist", required=True)
    report.add_argument("--odb", required=True, help="layout database")
    report.add_argument("--spef", required=True, help="parasitics at TT")
    report.add_argument("--activity", required=True, help="activity of the workload run, as Tcl")
    report.add_argument("--sdc", required=True, help="port loads and transitions of the power run")
    report.add_argument("--loads", help="load table of the enable registers, from the loads command")
    report.add_argument("--registers", help="register table of an earlier power session, to skip the session")
    report.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    report.add_argument("--work", default="build/power")
    report.add_argument("--threads", type=int, default=4)

    loads = commands.add_parser("loads")
    loads.add_argument("--design", default="design.json")
    loads.add_argument("--work", default="build/power/loads")
    loads.add_argument("--out", default="build/power/loads.tsv")
    loads.add_argument("--threads", type=int, default=4)

    args = parser.parse_args()
    (report_command if args.command == "report" else loads_command)(args)


if __name__ == "__main__":
    main()
