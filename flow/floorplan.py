#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.0025
ASPECT = 2.2
MIN_CHANNEL = 16.0
PAIR_GAP = 2.0
DIE_MARGIN = 2.16
HALO = 1.08
TAP_DISTANCE = 25.0
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
PARK_DROP = 18.9

# outline recorded in the specification (section Floorplan) for the netlist of release 1.2
CORE_WIDTH = 408.024
CORE_HEIGHT = 183.060

# vertical track demand of each pin channel, west to east, in um of channel width: the busiest
# vertical layer's use at the first global route of release 1.1 (20.952 um channels) times that
# width. The end channels serve a map and a bank; the centre one also carries the traffic between
# the bands.
CHANNEL_DEMAND = [20.952 * use for use in (0.227, 0.343, 0.754, 0.456, 0.251)]
CHANNEL_USE = 0.60

# the bands share the height left by the macro row in proportion to their horizontal track demand
# at that route (M2, M4 and M6 usage, north 1,117,189 against south 1,037,974)
NORTH_SHARE = 1117189 / (1117189 + 1037974)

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

    row_macros = sum(sizes[row[role][1]][0] for role in order) + (len(order) // 2 - 1) * PAIR_GAP
    row_height = max(sizes[row[role][1]][1] for role in order)
    tap_area = sizes[TAP_MASTER][0] * sizes[TAP_MASTER][1]

    # endcaps at both ends of every row segment, and taps in a checkerboard across the bands
    def taps(width, height):
        band_rows = (height - row_height) / ROW_HEIGHT
        return band_rows * (2 + width / (2 * TAP_DISTANCE)) + row_height / ROW_HEIGHT * 2 * len(CHANNEL_DEMAND)

    # core of this area whose die, with its margin, has the aspect target
    def outline(area):
        slack = (ASPECT - 1) * 2 * DIE_MARGIN
        height = (-slack + math.sqrt(slack * slack + 4 * ASPECT * area)) / (2 * ASPECT)
        return ASPECT * height + slack, height

    # channel widths by demand: each at least the plan's minimum and its demand at the use target,
    # and what the outline leaves over shared in proportion to demand
    def channel_widths(core_width):
        total = core_width - row_macros
        widths = [max(MIN_CHANNEL, demand / CHANNEL_USE) for demand in CHANNEL_DEMAND]
        surplus = total - sum(widths)
        if surplus < 0:
            sys.exit(f"floorplan: a core {core_width:.3f} um wide leaves {total:.3f} um for channels that need {sum(widths):.3f}")
        widths = [snap_down(width + surplus * demand / sum(CHANNEL_DEMAND), 2 * SITE_WIDTH)
                  for width, demand in zip(widths, CHANNEL_DEMAND)]
        centre = len(widths) // 2
        widths[centre] = snap_down(total - sum(widths) + widths[centre], SITE_WIDTH)
        return widths

    # the outline of this netlist at the utilization target
    width, height = outline((cell_area + macro_area) / UTILIZATION)
    for _ in range(4):
        width, height = outline((cell_area + macro_area + taps(width, height) * tap_area) / UTILIZATION)
    derived_width = snap_up(row_macros + sum(channel_widths(width)), SITE_WIDTH)
    derived_height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    print(f"floorplan: this netlist at {UTILIZATION * 100:.0f}% and {ASPECT}:1 gives a core of "
          f"{derived_width:.3f} x {derived_height:.3f} um")

    # The outline is recorded, so that a later netlist change is noticed here rather than absorbed
    # into a new outline. The run stops when the recorded core no longer gives this netlist the
    # target utilization.
    if not CORE_WIDTH or not CORE_HEIGHT:
        sys.exit("floorplan: no outline is recorded")
    core_width, core_height = CORE_WIDTH, CORE_HEIGHT
    recorded = (cell_area + macro_area + taps(core_width, core_height) * tap_area) / (core_width * core_height)
    if abs(recorded - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit(f"floorplan: the recorded core {core_width:.3f} x {core_height:.3f} um gives this netlist "
                 f"{recorded * 100:.2f}% utilization, off the target {UTILIZATION * 100:.0f}% by more than "
                 f"{UTILIZATION_TOLERANCE * 100:.2f} points; derive the outline again")
    channels_wide = channel_widths(core_width)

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
            x += channels_wide[index // 2]
        elif index < len(order) - 1:
            x += PAIR_GAP
    if x > core_width + 1e-6:
        sys.exit(f"floorplan: the macro row is {x:.3f} um wide, over the core's {core_width:.3f}")

    south_band = snap_down((core_height - row_height) * (1 - NORTH_SHARE), ROW_HEIGHT)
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
        "macro_area": round(macro_area, 3), "channel_widths": channels_wide, "aspect_target": ASPECT, "pair_gap": PAIR_GAP,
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

    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um "
          f"({die[2] / die[3]:.3f}:1, {die[2] * die[3]:.0f} um2), channels "
          f"{' '.join(f'{width:.3f}' for width in channels_wide)} um, bands {south_band:.2f} and "
          f"{core_height - south_band - row_height:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"{recorded * 100:.2f}% with the estimated taps")


if __name__ == "__main__":
    main()
