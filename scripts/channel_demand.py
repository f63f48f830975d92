#!/usr/bin/env python3

import argparse
import json
import re
import sys

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = ("M3", "M5", "M7")
ROW_MACROS = ["u_map.u_store0."] + [f"u_table.g_bank[{k}]." for k in range(8)] + ["u_map.u_store1."]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    # yields (net, instances, segments) from the NETS section of a routed DEF
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"channel demand: no NETS section in {path}")
        item = []
        for line in text:
            if line.startswith("END NETS"):
                break
            item.append(line)
            if line.rstrip().endswith(";"):
                yield parse_net("".join(item))
                item = []


def parse_net(item):
    head, _, routing = item.partition("+ ROUTED")
    name = head.split()[1].replace("\\", "")
    instances = {inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
    segments = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.split()
        if not words or not re.fullmatch(r"M\d+", words[0]):
            continue
        layer = words[0]
        points = []
        x = y = None
        for px, py in POINT.findall(part):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for first, second in zip(points, points[1:]):
            segments.append((layer, first, second))
    return name, instances, segments


def main():
    parser = argparse.ArgumentParser(description="wires across each pin channel of the macro row, by layer and kind")
    parser.add_argument("def_file")
    parser.add_argument("plan", help="plan.json written by flow/floorplan.py")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    macros = [place for place in plan["macros"] if not place["name"].startswith("u_park.")]
    macros.sort(key=lambda place: place["x"])
    channels = []
    for index, box in enumerate(plan["channels"]):
        west, east = macros[2 * index]["name"], macros[2 * index + 1]["name"]
        x0, y0, x1, y1 = (round(value * args.units) for value in box)
        cuts = {"south mouth": y0 + args.units, "middle": (y0 + y1) // 2, "north mouth": y1 - args.units}
        channels.append({"name": f"channel_{index}", "x": (x0, x1), "cuts": cuts,
                         "macros": (west.rsplit(".", 1)[0], east.rsplit(".", 1)[0]), "width": (x1 - x0) / args.units})

    counts = {}
    for name, instances, segments in read_nets(args.def_file):
        for channel in channels:
            own = any(inst.startswith(prefix + ".") or inst == prefix
                      for inst in instances for prefix in channel["macros"])
            kind = "pin" if own else "through"
            for cut, y in channel["cuts"].items():
                layers = set()
                for layer, (ax, ay), (bx, by) in segments:
                    if layer in VERTICAL and ax == bx and channel["x"][0] <= ax <= channel["x"][1] \
                            and min(ay, by) < y < max(ay, by):
                        layers.add(layer)
                for layer in layers:
                    key = (channel["name"], cut, layer, kind)
                    counts[key] = counts.get(key, 0) + 1

    print(f"{'channel':10s} {'width':>7s} {'cut':12s} {'layer':5s} {'tracks':>6s} {'pin':>5s} {'through':>7s} {'used':>6s}")
    for channel in channels:
        for cut in channel["cuts"]:
            for layer in VERTICAL:
                tracks = int(channel["width"] / PITCH[layer])
                pin = counts.get((channel["name"], cut, layer, "pin"), 0)
                through = counts.get((channel["name"], cut, layer, "through"), 0)
                print(f"{channel['name']:10s} {channel['width']:7.3f} {cut:12s} {layer:5s} {tracks:6d} {pin:5d} "
                      f"{through:7d} {100.0 * (pin + through) / tracks:5.1f}%")


if __name__ == "__main__":
    main()
