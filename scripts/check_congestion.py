#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from pending import Failures

CHANNELS = [f"channel_{index}" for index in range(5)]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# each channel is held to 70% of its global capacity on every layer. The detailed router needs
# tracks there for the vias and jogs to the macro pins, which global routing does not count, and
# the B-step's buffers land there too.
CHANNEL_USAGE_PCT = 70.0

ROW = re.compile(r"(\S+)\s+(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion.rpt written by flow/congestion.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()
    try:
        lines = Path(args.report).read_text().splitlines()
    except OSError as error:
        print(f"FAIL: cannot read the report: {error}")
        return 1
    if not lines or lines[0].split() != ["region", "layer", "capacity", "usage", "used", "overflow"]:
        print(f"FAIL: {args.report} does not start with the region table's header")
        return 1

    rows = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            print(f"FAIL: unparsed line in {args.report}: {line.strip()}")
            return 1
        region, layer, capacity, usage, used, overflow = match.groups()
        if int(capacity) == 0:
            print(f"FAIL: {region} {layer} has no routing capacity in the report")
            return 1
        rows[(region, layer)] = (100.0 * int(usage) / int(capacity), int(overflow))
    missing = [f"{channel} {layer}" for channel in CHANNELS for layer in LAYERS if (channel, layer) not in rows]
    if missing:
        print(f"FAIL: the report has no row for {', '.join(missing)}")
        return 1

    failures = Failures("congestion", args.pending)
    for (region, layer), (used, overflow) in rows.items():
        if overflow:
            failures.add(region, f"{overflow} tracks of overflow on {layer}")
        if region in CHANNELS and used > CHANNEL_USAGE_PCT:
            failures.add(region, f"{used:.1f}% of {layer} is used, above {CHANNEL_USAGE_PCT:.0f}%")
    busiest = max(CHANNELS, key=lambda channel: max(rows[(channel, layer)][0] for layer in LAYERS))
    layer = max(LAYERS, key=lambda name: rows[(busiest, name)][0])
    for region in sorted({region for region, _ in rows}):
        peak = max((rows[(region, name)][0], name) for name in LAYERS if (region, name) in rows)
        print(f"{region:12s} busiest layer {peak[1]} at {peak[0]:.1f}%, "
              f"overflow {sum(rows[(region, name)][1] for name in LAYERS if (region, name) in rows)}")
    return failures.verdict(f"busiest channel {busiest} at {rows[(busiest, layer)][0]:.1f}% on {layer} "
                            f"(bound {CHANNEL_USAGE_PCT:.0f}%), {sum(overflow for _, overflow in rows.values())} "
                            f"tracks of overflow in all regions")


if __name__ == "__main__":
    sys.exit(main())
