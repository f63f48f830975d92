#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from pending import Failures

LIMIT_PS = 30.0
GROUPS = ("desc", "dec", "pt", "apb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table a corner and mode, written by port_skew.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()

    failures = Failures("port_skew", args.pending)
    worst = (0.0, "")
    for table in args.tables:
        try:
            lines = Path(table).read_text().splitlines()
        except OSError as error:
            print(f"FAIL: cannot read {table}: {error}")
            return 1
        header = lines[0].split() if lines else []
        if header[:1] != ["corner"] or len(header) < 8:
            print(f"FAIL: {table} has no header line")
            return 1
        corner, mode, parasitics = header[1], header[3], header[5]

        # each register once per clock, whichever groups it serves
        arrivals, counts = {}, dict.fromkeys(GROUPS, 0)
        for line in lines[1:]:
            words = line.split()
            if len(words) != 4 or words[0] not in GROUPS:
                print(f"FAIL: unparsed line in {table}: {line}")
                return 1
            group, clocks, pin, arrival = words
            if clocks == "-" or "INF" in arrival:
                failures.add(corner, f"{pin} in {mode} has clocks '{clocks}' and arrival {arrival}")
                continue
            counts[group] += 1
            arrivals.setdefault(clocks, {})[pin] = float(arrival)
        for group, count in counts.items():
            if not count:
                print(f"FAIL: no registers found on the {group} ports at {corner} in {mode}")
                return 1

        for clock, pins in sorted(arrivals.items()):
            mean = sum(pins.values()) / len(pins)
            pin = max(pins, key=lambda name: abs(pins[name] - mean))
            spread = pins[pin] - mean
            print(f"{corner:8s} {mode:6s} {clock:10s} {len(pins):5d} registers, mean arrival {mean:6.1f} ps, "
                  f"farthest {spread:+.1f} ps at {pin} ({parasitics} parasitics)")
            if abs(spread) > abs(worst[0]):
                worst = (spread, f"{clock} at {corner} in {mode}")
            late = [name for name, value in pins.items() if abs(value - mean) > LIMIT_PS]
            if late:
                failures.add(corner, f"{len(late)} {clock} registers in {mode} lie over {LIMIT_PS:.0f} ps from "
                             f"their mean, up to {spread:+.1f} ps at {pin}")
    return failures.verdict(f"largest distance from the mean {worst[0]:+.1f} ps ({worst[1]}), limit {LIMIT_PS:.0f} ps")


if __name__ == "__main__":
    sys.exit(main())
