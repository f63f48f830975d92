#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

from pending import Failures

COLUMNS = ["round", "wns_ps", "tns_ps", "hold_ps", "slvt_pct", "added", "removed", "resized", "swapped",
           "moved", "touched", "touched_total", "touched_pct"]
KINDS = ["added", "removed", "resized", "swapped", "moved"]

# the specification's ECO limits
TOUCHED_PCT = 4.0
SLVT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="rounds.csv written by eco/eco.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()
    try:
        lines = Path(args.record).read_text().splitlines()
    except OSError as error:
        print(f"FAIL: cannot read the record: {error}")
        return 1
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        print(f"FAIL: {args.record} does not start with the record's header")
        return 1
    if len(rows) < 2:
        print(f"FAIL: {args.record} has no round")
        return 1

    records = []
    for number, row in enumerate(rows[1:]):
        try:
            values = dict(zip(COLUMNS, row, strict=True))
            record = {key: (int(value) if key in KINDS + ["round", "touched", "touched_total"] else float(value))
                      for key, value in values.items()}
        except ValueError as error:
            print(f"FAIL: unparsed line {number + 2} of {args.record}: {','.join(row)} ({error})")
            return 1
        records.append(record)

    failures = Failures("eco_record", args.pending)
    total = 0
    instances = None
    print(f"{'round':>5} {'wns ps':>8} {'tns ps':>9} {'hold ps':>8} {'slvt %':>7} {'touched':>8} {'total %':>8}")
    for index, record in enumerate(records):
        print(f"{record['round']:>5} {record['wns_ps']:>8.1f} {record['tns_ps']:>9.1f} {record['hold_ps']:>8.1f} "
              f"{record['slvt_pct']:>7.2f} {record['touched']:>8} {record['touched_pct']:>8.2f}")
        if record["round"] != index:
            failures.add("order", f"line {index + 2} holds round {record['round']}, expected {index}")
        if record["touched"] != sum(record[kind] for kind in KINDS):
            failures.add("sum", f"round {record['round']}: touched {record['touched']} is not the sum of its kinds")
        total += record["touched"]
        if record["touched_total"] != total:
            failures.add("sum", f"round {record['round']}: total {record['touched_total']} where the rounds add to {total}")
        if total and record["touched_pct"] > 0:
            instances = 100.0 * total / record["touched_pct"]
        if record["touched_pct"] > TOUCHED_PCT:
            failures.add("touched", f"round {record['round']}: {record['touched_pct']:.2f}% of instances touched "
                                    f"over all rounds, above {TOUCHED_PCT:.0f}%")
        if record["slvt_pct"] > SLVT_PCT:
            failures.add("slvt", f"round {record['round']}: {record['slvt_pct']:.2f}% of cells are SLVT, "
                                 f"above {SLVT_PCT:.0f}%")
    last = records[-1]
    scale = f" of about {instances:,.0f}" if instances else ""
    return failures.verdict(f"{len(records) - 1} rounds, {last['touched_total']} instances touched{scale} "
                            f"({last['touched_pct']:.2f}%), last WNS {last['wns_ps']:+.1f} ps, "
                            f"hold {last['hold_ps']:+.1f} ps, SLVT {last['slvt_pct']:.2f}%")


if __name__ == "__main__":
    sys.exit(main())
