#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 0.5
OUTLINE_RATIO = 2.2
OUTLINE_TOLERANCE = 0.1
ROW_ORDER = ["u_map.u_store0."] + [f"u_table.g_bank[{k}]." for k in range(8)] + ["u_map.u_store1."]
MIN_CHANNEL = 16.0
PAIR_GAP = 2.0
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 15
REPEATERS = ("BUF", "INV", "HB", "CKINV")
OUTPUT_PINS = ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L")
APB_CHAINS = 1

# port edges (Daetra-SLB design specification, section Floorplan)
PORT_SIDES = [
    (r"clk|rst_n|pclk|presetn", "north"),
    (r"desc_.*", "north"),
    (r"dec_.*", "south"),
    (r"scan_.*", "south"),
    (r"pt_in_.*", "west"),
    (r"pt_out_.*", "east"),
    (r"apb_.*", "east_south"),
]

DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270",
                    "FW": "MX90", "FE": "MY90"}


class Failures(list):
    def __init__(self, pending):
        super().__init__()
        self.pending = pending
        self.item = None

    def add(self, message):
        key = f"floorplan_{self.item}"
        self.append((key, message))
        state = "PENDING" if key in self.pending else "FAIL"
        print(f"{state}: {key}: {message}")


def read_pending(path):
    pending = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and words[0].startswith("floorplan_"):
                pending.add(words[0])
    return pending


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    design["rows"] = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for item in section("PINS"):
        name = unescape(item.split()[1])
        net = re.search(r"\+ NET (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": "+ SPECIAL" in item,
        }
    for item in section("NETS"):
        name = unescape(item.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        design["nets"][name] = connections
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    for item in section("BLOCKAGES"):
        box = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if box:
            design["blockages"].append([int(value) for value in box.groups()])
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(floorplan, plan, sizes, classes, failures):
    scale = floorplan["units"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in floorplan["components"].items():
        kind = classes.get(component["master"], "")
        if "SPACER" in kind:
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    print(f"utilization at the floorplan: {utilization:.2f}% of {core_area:.0f} um2 (cells, taps and macros)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.add(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}%")
    failures.item = "outline"
    die = [value / scale for value in floorplan["die"]]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    print(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.2f}:1")
    if abs(ratio - OUTLINE_RATIO) > OUTLINE_TOLERANCE:
        failures.add(f"outline ratio {ratio:.2f}:1 is not within {OUTLINE_TOLERANCE} of {OUTLINE_RATIO}:1")


def check_macros(design, plan, sizes, classes, failures):
    scale = design["units"]
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"]) == "BLOCK"}
    row = []
    for prefix in ROW_ORDER:
        found = [name for name in macros if name.startswith(prefix)]
        if len(found) != 1:
            failures.add(f"the macro row needs one macro under {prefix}, found {len(found)}")
            return
        row.append(found[0])
    park = [name for name in macros if name.startswith("u_park.")]
    if len(park) != 1 or len(macros) != 11:
        failures.add(f"expected 10 row macros and one park store, found {len(macros)} macros")

    core = [value * scale for value in plan["core"]]
    boxes = {}
    for name, component in macros.items():
        width, height = sizes[component["master"]]
        orientation = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
        if component["status"] not in ("FIXED", "PLACED"):
            failures.add(f"macro {name} is not placed")
            continue
        if orientation not in ("R0", "MY"):
            failures.add(f"macro {name} has orientation {orientation}, only R0 and MY are allowed")
        boxes[name] = [component["x"], component["y"], component["x"] + round(width * scale),
                       component["y"] + round(height * scale)]
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.add(f"macro {name} lies outside the core")
    for name in boxes:
        for other in boxes:
            if name < other and overlaps(boxes[name], boxes[other]):
                failures.add(f"macros {name} and {other} overlap")

    if any(name not in boxes for name in row):
        return
    bottoms = {boxes[name][1] for name in row}
    if len(bottoms) != 1:
        failures.add("the ten tall macros do not share one row")
    for index, name in enumerate(row):
        wanted = "MY" if index % 2 == 0 else "R0"
        orientation = DEF_ORIENTATIONS.get(macros[name]["orient"])
        if orientation != wanted:
            failures.add(f"macro {name} is {orientation}, its pins must face the channel ({wanted})")
        if index + 1 < len(row):
            space = (boxes[row[index + 1]][0] - boxes[name][2]) / scale
            wanted_space = plan["channel_widths"][index // 2] if index % 2 == 0 else PAIR_GAP
            if abs(space - wanted_space) > 0.01:
                failures.add(f"{space:.3f} um between {name} and {row[index + 1]}, planned {wanted_space}")
    for index, width in enumerate(plan["channel_widths"]):
        if width < MIN_CHANNEL:
            failures.add(f"pin channel {index} is {width:.3f} um wide, under {MIN_CHANNEL} um")
    if abs(boxes[row[0]][0] - core[0]) > 0.06 * scale or abs(core[2] - boxes[row[-1]][2]) > 0.06 * scale:
        failures.add("the macro row is not flush with the west and east core edges")
    return boxes


def check_keepouts(design, plan, sizes, classes, boxes, failures):
    scale = design["units"]
    halo = round(plan["halo"] * scale)
    keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in boxes.values()]
    for gap in plan["gap_blockages"]:
        gap_box = [round(value * scale) for value in gap]
        if not any(blockage[0] <= gap_box[0] and blockage[2] >= gap_box[2] and blockage[1] <= gap_box[1]
                   and blockage[3] >= gap_box[3] for blockage in design["blockages"]):
            failures.add(f"no placement blockage covers the pair gap {gap}")
        keepouts.append(gap_box)
    intruders = 0
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        box = [component["x"], component["y"], component["x"] + round(width * scale),
               component["y"] + round(height * scale)]
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
            if intruders <= 5:
                failures.add(f"cell {name} lies in a macro keep-out or pair gap")
    if intruders > 5:
        failures.add(f"{intruders} cells in all lie in keep-outs")


def check_pins(design, boxes, failures):
    die = design["die"]
    row = [box for name, box in boxes.items() if not name.startswith("u_park.")]
    row_bottom = min(box[1] for box in row) if row else die[3]
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        port = name.split("[")[0]
        sides = [side for pattern, side in PORT_SIDES if re.fullmatch(pattern, port)]
        if not sides:
            failures.add(f"port {name} is not in the port table")
            continue
        if pin["x"] is None:
            failures.add(f"port {name} is not placed")
            continue
        side = sides[0]
        near = design["units"]
        at = {"north": pin["y"] >= die[3] - near, "south": pin["y"] <= die[1] + near,
              "west": pin["x"] <= die[0] + near, "east": pin["x"] >= die[2] - near}
        good = at["east"] and pin["y"] < row_bottom if side == "east_south" else at[side]
        if not good:
            wrong += 1
            if wrong <= 5:
                failures.add(f"port {name} at ({pin['x']}, {pin['y']}) is not on the {side.replace('_', ' ')} edge")
        layer = int(pin["layer"][1:]) if pin["layer"] else 99
        if layer > TOP_SIGNAL_LAYER:
            failures.add(f"port {name} is on {pin['layer']}, above M{TOP_SIGNAL_LAYER}")
    if wrong > 5:
        failures.add(f"{wrong} ports in all are on the wrong edge")


def check_routing_layers(design, flow_dir, failures):
    for layer in design["layers"]:
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            failures.add(f"signal wiring on {layer}, above M{TOP_SIGNAL_LAYER}")
    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", script.read_text()):
            settings.append((script.name, int(match.group(1)), int(match.group(2))))
    if not settings:
        failures.add(f"no set_routing_layers -signal in {flow_dir}")
    for script, low, high in settings:
        if low < 1 or high > TOP_SIGNAL_LAYER:
            failures.add(f"{script} routes signals on M{low} to M{high}, beyond M1 to M{TOP_SIGNAL_LAYER}")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.components = design["components"]
        self.readers = {}
        self.drivers = {}
        self.pin_of = {}
        self.inputs_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.readers.setdefault(net, []).append((inst, pin))
                self.pin_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (inst, pin)
                else:
                    self.inputs_of.setdefault(inst, []).append(pin)

    def master(self, inst):
        return self.components[inst]["master"]

    # clock port behind a net
    def clock_port(self, net, depth=0):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN" and pin in ("clk", "pclk"):
                return pin
        driver = self.drivers.get(net)
        if driver is None or depth > 32:
            return None
        source_pin = "CLK" if self.master(driver[0]).startswith("ICG") else "A"
        return self.clock_port(self.pin_of.get((driver[0], source_pin)), depth + 1)

    def driven_from_port(self, net, port, depth=0):
        if ("PIN", port) in self.design["nets"].get(net, []):
            return True
        driver = self.drivers.get(net)
        if driver is None or depth > 32 or not self.master(driver[0]).startswith(REPEATERS):
            return False
        return self.driven_from_port(self.pin_of.get((driver[0], "A")), port, depth + 1)

    # loads of a net through buffers and inverters, which repair puts on chain nets too
    def loads(self, net, depth=0):
        found = []
        for inst, pin in self.readers.get(net, []):
            if inst == "PIN" or pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and self.master(inst).startswith(REPEATERS) and depth < 32:
                found.extend(self.loads(self.pin_of.get((inst, "Y")), depth + 1))
        return found

    # fan-in from another domain
    def crosses_domain(self, flop, domain):
        frontier = [self.pin_of.get((flop, "D"))]
        for _ in range(6):
            following = []
            for net in frontier:
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                inst = driver[0]
                if (inst, "CLK") in self.pin_of:
                    if self.clock_port(self.pin_of[(inst, "CLK")]) != domain:
                        return True
                    continue
                following.extend(self.pin_of[(inst, pin)] for pin in self.inputs_of.get(inst, []))
            frontier = following
        return False


def check_chains(design, failures):
    netlist = Netlist(design)
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    seen = set()
    for index in range(CORE_CHAINS + APB_CHAINS):
        domain = "clk" if index < CORE_CHAINS else "pclk"
        net = netlist.pin_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        flop = None
        while net is not None:
            loads = netlist.loads(net)
            scan_loads = [inst for inst, pin in loads if pin == "SI"]
            if ("PIN", f"scan_out[{index}]") in loads and not scan_loads and length:
                break
            if len(scan_loads) != 1:
                failures.add(f"chain {index} has {len(scan_loads)} scan loads after {length} flops")
                break
            flop = scan_loads[0]
            if flop in seen:
                failures.add(f"chain {index} meets {flop} a second time")
                break
            seen.add(flop)
            length += 1
            if netlist.clock_port(netlist.pin_of.get((flop, "CLK"))) != domain:
                failures.add(f"chain {index} holds {flop}, which is not clocked from {domain}")
            net = netlist.pin_of.get((flop, "QN"))
        if net is None:
            failures.add(f"chain {index} is open after {length} flops")
        elif flop and netlist.crosses_domain(flop, domain):
            failures.add(f"chain {index} ends on {flop}, which takes data from another clock domain")
        print(f"chain {index:2d} on {domain}: {length} flops")
    missing = scan_flops - seen
    if missing:
        failures.add(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    off_enable = [flop for flop in scan_flops if not netlist.driven_from_port(netlist.pin_of.get((flop, "SE")), "scan_en")]
    if off_enable:
        failures.add(f"{len(off_enable)} scan flops are not enabled from scan_en, such as {off_enable[0]}")
    plain = [name for name, component in components.items() if re.match(r"DFFH", component["master"])]
    if plain:
        failures.add(f"{len(plain)} flops without reset were not swapped for scan flops, such as {plain[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, with taps and scan flops")
    parser.add_argument("--plan", required=True, help="plan.json written by flow/floorplan.py")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    plan = json.loads(Path(args.plan).read_text())
    failures = Failures(read_pending(args.pending))
    try:
        floorplan = read_def(args.floorplan)
        design = read_def(args.placed)
    except (OSError, AttributeError) as error:
        print(f"FAIL: cannot read the layout: {error}")
        return 1

    unknown = {component["master"] for component in design["components"].values()} - sizes.keys()
    if unknown:
        print(f"FAIL: masters without a LEF view: {sorted(unknown)[:5]}")
        return 1
    failures.item = "utilization"
    check_utilization(floorplan, plan, sizes, classes, failures)
    failures.item = "macros"
    boxes = check_macros(design, plan, sizes, classes, failures) or {}
    failures.item = "keepouts"
    check_keepouts(design, plan, sizes, classes, boxes, failures)
    failures.item = "pins"
    check_pins(design, boxes, failures)
    failures.item = "layers"
    check_routing_layers(design, args.flow, failures)
    failures.item = "chains"
    check_chains(design, failures)

    failed = {key for key, _ in failures if key not in failures.pending}
    stale = sorted(failures.pending - {key for key, _ in failures})
    for key in stale:
        print(f"FAIL: {key} is pending, but nothing under it fails; remove the row")
    if failed or stale:
        print(f"check_floorplan: {len(failed) + len(stale)} items fail")
        return 1
    held = sorted({key for key, _ in failures})
    print("check_floorplan: pass" + (f", with pending {', '.join(held)}" if held else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
