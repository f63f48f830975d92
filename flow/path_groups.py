#!/usr/bin/env python3

import collections
import re
import sys

line_pattern = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s*$")


def register(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


# registers are named sN_ after their pipeline stage, and the SRAMs are read in S3
def stage(name):
    if "." not in name:
        return "port"
    if name.endswith("u_macro"):
        return "S3 SRAM"
    match = re.search(r"\.s(\d)_", name)
    return f"S{match.group(1)}" if match else name.split(".")[0]


def table(worst, count, total, limit, width):
    print(f"{'from':<{width}} {'to':<{width}} {'ends':>6} {'worst ps':>9} {'tns ps':>10}")
    for key in sorted(worst, key=worst.get)[:limit]:
        print(f"{key[0]:<{width}} {key[1]:<{width}} {count[key]:>6} {worst[key]:>9.1f} {total[key]:>10.1f}")


registers = ({}, collections.Counter(), collections.Counter())
stages = ({}, collections.Counter(), collections.Counter())
with open(sys.argv[1]) as report:
    for line in report:
        match = line_pattern.match(line.strip())
        if not match:
            continue
        start, end = register(match.group(1)), register(match.group(3))
        slack = float(match.group(5))
        for key, (worst, count, total) in (((start, end), registers), ((stage(start), stage(end)), stages)):
            worst[key] = min(worst.get(key, slack), slack)
            count[key] += 1
            total[key] += min(slack, 0.0)

if not registers[0]:
    sys.exit(f"path_groups: no paths in {sys.argv[1]}")
limit = int(sys.argv[2]) if len(sys.argv) > 2 else 40
table(*registers, limit, 40)
print()
table(*stages, limit, 16)
