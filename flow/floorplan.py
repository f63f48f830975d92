#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

UTILIZATION = 0.48
ASPECT = 2.2
MIN_CHANNEL = 16.0
PAIR_GAP = 2.0
DIE_MARGIN = 2.16
HALO = 1.08
TAP_DISTANCE = 25.0
PARK_DROP = 18.9
CORE_WIDTH = 412.236
CORE_HEIGHT = 187.920

# scan flops replace these after the floorplan, so the core is sized for the scan twins
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

PORT_SIDES = [
    ("clk", "top"), ("rst_n", "top"), ("pclk", "top"), ("presetn", "top"),
    ("desc_*", "top"),
    ("dec_*", "bottom"), ("scan_*", "bottom"),
    ("pt_in_*", "left"),
    ("pt_out_*", "right"),
    ("apb_*", "right_south"),
]


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    instances = []
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def macro_role(name):
    if re.match(r"u_map\.u_store0\.", name):
        return ("map", 0)
    if re.match(r"u_map\.u_store1\.", name):
        return ("map", 1)
    bank = re.match(r"u_table\.g_bank\[(\d+)\]\.", name)
    if bank:
        return ("bank", int(bank.group(1)))
    if re.match(r"u_park\.", name):
        return ("park", 0)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    cell_area = 0.0
    macros = []
    for master, name in instances:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        if classes.get(master) == "BLOCK":
            macros.append((name, master))
            continue
        stem = master.split("_ASAP7")[0]
        if stem in SCAN_TWINS:
            master = master.replace(stem, SCAN_TWINS[stem], 1)
        width, height = sizes[master]
        cell_area += width * height

    row = {}
    park = None
    for name, master in macros:
        role = macro_role(name)
        if role is None:
            sys.exit(f"floorplan: macro {name} ({master}) has no place in the plan")
        if role[0] == "park":
            park = (name, master)
        else:
            row[role] = (name, master)
    order = [("map", 0)] + [("bank", k) for k in range(8)] + [("map", 1)]
    missing = [role for role in order if role not in row]
    if missing or park is None or len(row) != len(order):
        sys.exit(f"floorplan: macro row incomplete, missing {missing}, park {park}")

    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master in macros)
    park_width, park_height = sizes[park[1]]

    # The outline was frozen at RTL freeze, where the netlist's cells at 48% utilization and 2.2:1
    # gave this core. Logic removed later leaves the outline as it is, and the channels take what the
    # macro row leaves of its width.
    row_macros = sum(sizes[row[role][1]][0] for role in order) + (len(order) // 2 - 1) * PAIR_GAP
    channel = max(MIN_CHANNEL, snap_down((CORE_WIDTH - row_macros) / (len(order) // 2), 2 * SITE_WIDTH))

    # the west macro of each pair is mirrored, so that both have their pins on the channel between them
    places = []
    x = 0.0
    for index, role in enumerate(order):
        name, master = row[role]
        width, height = sizes[master]
        orientation = "MY" if index % 2 == 0 else "R0"
        places.append({"name": name, "master": master, "x": x, "width": width,
                       "height": height, "orient": orientation})
        x += width
        if index % 2 == 0:
            x += channel
        elif index < len(order) - 1:
            x += PAIR_GAP
    row_width = x
    core_width = snap_up(row_width, SITE_WIDTH)
    row_height = max(place["height"] for place in places)

    core_height = CORE_HEIGHT
    if abs(core_width - CORE_WIDTH) > SITE_WIDTH / 2:
        sys.exit(f"floorplan: macro row and channels give a core {core_width:.3f} um wide, not the frozen {CORE_WIDTH:.3f}")
    if core_height < row_height + 2 * 20.0:
        sys.exit(f"floorplan: core height {core_height:.2f} leaves no bands around the macro row")

    south_band = snap_down((core_height - row_height) / 2, ROW_HEIGHT)
    origin = DIE_MARGIN
    die = [0.0, 0.0, core_width + 2 * DIE_MARGIN, core_height + 2 * DIE_MARGIN]
    core = [origin, origin, origin + core_width, origin + core_height]
    row_y = origin + south_band
    for place in places:
        place["x"] = round(origin + place["x"], 3)
        place["y"] = round(row_y, 3)

    channels = []
    gaps = []
    for index in range(0, len(places), 2):
        west, east = places[index], places[index + 1]
        channels.append([round(west["x"] + west["width"], 3), round(row_y, 3),
                         east["x"], round(row_y + row_height, 3)])
        if index + 2 < len(places):
            neighbour = places[index + 2]
            gaps.append([round(east["x"] + east["width"], 3), round(row_y - HALO, 3),
                         neighbour["x"], round(row_y + row_height + HALO, 3)])

    # park store below centre channel
    centre = channels[len(channels) // 2]
    park_x = snap_up((centre[0] + centre[2]) / 2, SITE_WIDTH)
    park_y = snap_down(row_y - PARK_DROP - park_height, ROW_HEIGHT)
    places.append({"name": park[0], "master": park[1], "x": round(park_x, 3), "y": round(park_y, 3),
                   "width": park_width, "height": park_height, "orient": "R0"})

    # apb pins below macro row
    pin_regions = []
    for pattern, side in PORT_SIDES:
        if side == "right_south":
            pin_regions.append((pattern, "right", [origin, round(row_y - HALO, 3)]))
        else:
            pin_regions.append((pattern, side, None))

    plan = {
        "die": die, "core": core, "site_width": SITE_WIDTH, "row_height": ROW_HEIGHT,
        "utilization_target": UTILIZATION, "cell_area": round(cell_area, 3),
        "macro_area": round(macro_area, 3), "channel_width": channel, "aspect_target": ASPECT, "pair_gap": PAIR_GAP,
        "halo": HALO, "tap_distance": TAP_DISTANCE, "macros": places, "channels": channels,
        "gap_blockages": gaps, "pin_regions": pin_regions,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"# written by flow/floorplan.py from {args.netlist}\n")
        out.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write(f"set macro_halo {HALO}\n")
        out.write(f"set tap_distance {TAP_DISTANCE}\n")
        out.write("set macro_places {\n")
        for place in places:
            out.write(f"  {{{{{place['name']}}} {place['x']:.3f} {place['y']:.3f} {place['orient']}}}\n")
        out.write("}\n")
        out.write("set gap_blockages {\n")
        for box in gaps:
            out.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write(f"set macro_row {{{core[0]:.3f} {row_y:.3f} {core[2]:.3f} {row_y + row_height:.3f}}}\n")
        out.write("set channels {\n")
        for box in channels:
            out.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write("set pin_regions {\n")
        for pattern, side, span in pin_regions:
            region = f"{side}:*" if span is None else f"{side}:{span[0]:.3f}-{span[1]:.3f}"
            out.write(f"  {{{pattern} {region}}}\n")
        out.write("}\n")

    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um ({core_width / core_height:.2f}:1), "
          f"channels {channel:.3f} um, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, {utilization * 100:.1f}% before taps")


if __name__ == "__main__":
    main()
