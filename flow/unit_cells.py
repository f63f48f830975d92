#!/usr/bin/env python3

import collections
import re
import sys

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
units = collections.Counter()
thresholds = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name = match.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        units[name.split(".")[0] if "." in name else "top"] += 1
        threshold = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        thresholds[threshold.group(1) if threshold else "macro"] += 1

total = sum(units.values())
print(f"{'unit':<16}{'cells':>8}")
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:<16}{count:>8}")
print(f"{'total':<16}{total:>8}")
print()
print(f"{'threshold':<16}{'cells':>8}{'share':>8}")
for threshold, count in sorted(thresholds.items()):
    print(f"{threshold:<16}{count:>8}{100.0 * count / total:>7.1f}%")
