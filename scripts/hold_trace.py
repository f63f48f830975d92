#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import statistics
import sys


def endpoint_kind(row):
    pin = row["endpoint"]
    unit = pin.split(".")[0] if pin.startswith("u_") else "ports"
    if "u_macro/" in pin:
        kind = "SRAM " + re.sub(r"\[\d+\]$", "", pin.split("/")[-1])
    elif pin.endswith("/SI"):
        kind = "scan input"
    elif pin.endswith("/D"):
        kind = "register data"
    elif pin.endswith("/ENA"):
        kind = "clock gate enable"
    elif "/" not in pin:
        kind = "output port"
    else:
        kind = "other"
    # a port's input delay is not a clock arrival, so its paths are kept apart
    if "/" not in row["startpoint"]:
        kind += " from a port"
    return unit, kind


def read(path):
    chains = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                values = {key: float(row[key]) for key in ("launch_ps", "capture_ps", "slack_ps", "chain_ps")}
            except (KeyError, TypeError, ValueError):
                sys.exit(f"FAIL: hold_trace: {path}: unreadable row {row}")
            chains[row["chain"]] = dict(row, **values)
    if not chains:
        sys.exit(f"FAIL: hold_trace: {path} holds no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Sort the hold chains of a trace by endpoint and clock skew.")
    parser.add_argument("trace", nargs="+", help="tables written by hold_trace.tcl, one a corner of one mode")
    parser.add_argument("--margin", type=float, default=15.0, help="hold margin of the repair, ps")
    args = parser.parse_args()

    traces = [read(path) for path in args.trace]
    names = set(traces[0])
    for path, trace in zip(args.trace[1:], traces[1:]):
        if set(trace) != names:
            sys.exit(f"FAIL: hold_trace: {path} traces other chains than {args.trace[0]}")

    # a chain is needed where its path without the chain's delay would fall under the margin in
    # any of the traces; the load of the removed cells is not taken into account
    groups = collections.defaultdict(list)
    for name in names:
        rows = [trace[name] for trace in traces]
        skew = max(row["capture_ps"] - row["launch_ps"] for row in rows)
        needed = any(row["slack_ps"] - row["chain_ps"] < args.margin for row in rows)
        missed = any(row["slack_ps"] - row["chain_ps"] < 0 for row in rows)
        groups[endpoint_kind(rows[0])].append((skew, rows[0]["chain_ps"], int(rows[0]["cells"]), needed, missed))

    print(f"{len(names)} chains in {', '.join(args.trace)}")
    print(f"{'unit':14s} {'endpoint':28s} {'chains':>6s} {'cells':>6s} {'skew median':>11s} {'skew max':>8s} "
          f"{'chain median':>12s} {'under margin':>12s} {'missed':>6s}")
    print("(cells: hold cells on the chains' worst paths, shared cells counted on each)")
    totals = collections.Counter()
    for (unit, kind), values in sorted(groups.items(), key=lambda item: -len(item[1])):
        skews = [value[0] for value in values]
        cells = sum(value[2] for value in values)
        needed = sum(value[3] for value in values)
        missed = sum(value[4] for value in values)
        totals.update(chains=len(values), cells=cells, needed=needed, missed=missed)
        print(f"{unit:14s} {kind:28s} {len(values):6d} {cells:6d} {statistics.median(skews):11.1f} {max(skews):8.1f} "
              f"{statistics.median(value[1] for value in values):12.1f} {needed:12d} {missed:6d}")
    print(f"{'total':14s} {'':28s} {totals['chains']:6d} {'':6s} {'':11s} {'':8s} {'':12s} "
          f"{totals['needed']:12d} {totals['missed']:6d}")


if __name__ == "__main__":
    main()
