#!/usr/bin/env python3

import argparse
import collections
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
# the A-step ECO rounds after this stage repair func mode at these corners only
REPAIRED_LATER = {("func", "slow"), ("func", "fast")}
# a path that was under the margin already fails only where it lost more than this, in ps
TOLERANCE = 0.5


def fail(message):
    print(f"FAIL: hold_removal: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def run(command, log, environment):
    line = " ".join(f"{key}='{value}'" for key, value in environment.items()) + " " + command
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        print(Path(log).read_text()[-3000:])
        fail(f"session exited with {status}, log in {log}")
    return time.monotonic() - started


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def read_ends(path):
    ends = {}
    for row in read_table(path):
        try:
            ends[row["endpoint"]] = (float(row["slack_ps"]), set(row["pins"].split(" ")))
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row {row}")
    return ends


def read_buffers(path):
    buffers = {}
    for row in read_table(path):
        row["driver"] = plain(row["driver"])
        row["loads"] = [plain(load) for load in row["loads"].split(" ") if load]
        buffers[row["buffer"]] = row
    if not buffers:
        fail(f"{path} holds no hold buffer")
    return buffers


def chains(buffers):
    # buffers in series share a chain, found through the buffer that drives each one
    parent = {name: name for name in buffers}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, row in buffers.items():
        driver = row["driver"].split("/")[0]
        if driver in buffers and row["driver"].endswith("/Y"):
            parent[root(name)] = root(driver)
    groups = collections.defaultdict(list)
    for name in buffers:
        groups[root(name)].append(name)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser(description="Take out the hold buffers of a routed layout that timing does not need.")
    parser.add_argument("--layout", required=True, help="command that runs a layout script, with its settings")
    parser.add_argument("--start", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="stage folder")
    parser.add_argument("--libs", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"),
                        help="Liberty files of each corner, each list as one argument")
    parser.add_argument("--fast-libs", required=True, help="Liberty files of the edit sessions' fast corner")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--margin", type=float, required=True, help="hold margin, ps")
    parser.add_argument("--guard", type=float, required=True, help="hold kept on top of the margin in the selection, ps")
    parser.add_argument("--setup-margin", type=float, required=True, help="setup margin, ps")
    parser.add_argument("--touch-percent", type=float, required=True, help="instance budget of the step, percent")
    parser.add_argument("--share", type=float, required=True, help="share of that budget the removal may take, percent")
    parser.add_argument("--rounds", type=int, required=True, help="most edit rounds")
    parser.add_argument("--force-out", type=int, default=0,
                        help="also take out this many buffers that the selection keeps, to see them put back")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = Path(args.out)
    scenes_dir = out / "scenes"
    scenes_dir.mkdir(parents=True, exist_ok=True)
    libs = dict(zip(CORNERS, args.libs))
    sdcs = dict(zip(MODES, args.sdc))
    began = time.monotonic()

    def edit(round_number, database, extra=None):
        environment = {"FLOW_STAGE": "hold_removal", "FLOW_OUT": out, "FLOW_FAST_LIBS": args.fast_libs,
                       "HOLD_START_DB": database, "HOLD_ROUND": round_number,
                       "ECO_TOUCH_PERCENT": args.touch_percent}
        environment.update(extra or {})
        log = out / f"round_{round_number}.log"
        seconds = run(f"{args.layout} flow/hold_removal.tcl", log, environment)
        print(f"round {round_number}: {seconds:.0f} s, log in {log}")
        return log

    def scenes(label, database, spef, select):
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                prefix = scenes_dir / f"{label}_{mode}_{corner}"
                environment = {"FLOW_STAGE": "hold_scene", "HOLD_DB": database, "HOLD_SPEF": spef,
                               "HOLD_LIBS": libs[corner], "HOLD_SDC": sdcs[mode], "HOLD_OUT": prefix,
                               "HOLD_MARGIN": args.margin, "HOLD_SETUP_MARGIN": args.setup_margin,
                               "HOLD_GUARD": args.guard}
                if select:
                    environment["HOLD_SELECT"] = 1
                seconds = run(f"{args.layout} flow/hold_scene.tcl", f"{prefix}.log", environment)
                figures = read_table(f"{prefix}.figures")[0]
                print(f"{label} {mode} {corner}: setup {float(figures['setup_wns_ps']):+.1f} ps "
                      f"(tns {float(figures['setup_tns_ps']):.1f}), hold {float(figures['hold_wns_ps']):+.1f} ps "
                      f"(tns {float(figures['hold_tns_ps']):.1f}), {seconds:.0f} s")
                results[mode, corner] = {"hold": read_ends(f"{prefix}.hold.tsv"),
                                         "setup": read_ends(f"{prefix}.setup.tsv"), "figures": figures}
                if select:
                    results[mode, corner]["buffers"] = read_table(f"{prefix}.buffers.tsv")
        return results

    # round 0: parasitics, the record's first line and the hold buffers
    log = edit(0, args.start)
    found = re.search(r"^hold removal: (\d+) instances, (\d+) hold buffers$", log.read_text(), re.M)
    if not found:
        fail(f"no instance count in {log}")
    instances = int(found.group(1))
    limit = int(instances * args.touch_percent / 100.0)
    buffers = read_buffers(out / "buffers.tsv")
    ratio = re.search(r"^hold removal round 0: slew limit ratio (\S+), capacitance limit ratio (\S+)$", log.read_text(), re.M)
    if not ratio:
        fail(f"no limit ratios in {log}")
    start_slew, start_capacitance = float(ratio.group(1)), float(ratio.group(2))
    groups = chains(buffers)
    print(f"{len(buffers)} hold buffers in {len(groups)} chains, {instances} instances, "
          f"at most {limit} touched in the A-step ECO")

    # selection: a buffer goes where every scene lets it go
    before = scenes("before", args.start, out / "round_0.spef", select=True)
    spare = collections.defaultdict(lambda: float("inf"))
    removable = set(buffers)
    for key, result in before.items():
        allowed = set()
        for row in result["buffers"]:
            if row["removable"] == "1":
                allowed.add(row["buffer"])
            if row["slack_ps"] != "none":
                own = max(float(row["rise_ps"]), float(row["fall_ps"]))
                spare[row["buffer"]] = min(spare[row["buffer"]], float(row["slack_ps"]) - own)
        if set(row["buffer"] for row in result["buffers"]) != set(buffers):
            fail(f"scene {key} timed other hold buffers than round 0 found")
        print(f"{key[0]} {key[1]}: {len(allowed)} removable")
        removable &= allowed
    # a buffer next to a port or on a path from a data input is kept (flow/hold_removal.tcl)
    ported = {name for name in removable if buffers[name]["port"] == "1"}
    removable -= ported
    cap = int(limit * args.share / 100.0)
    if len(removable) > cap:
        print(f"{len(removable)} removable, the budget share allows {cap}: those with the least spare stay")
        removable = set(sorted(removable, key=lambda name: -spare[name])[:cap])
    whole = sum(1 for group in groups if all(name in removable for name in group))
    partial = sum(1 for group in groups if any(name in removable for name in group)) - whole
    print(f"selected {len(removable)} buffers ({len(ported)} on port paths kept): {whole} chains whole, {partial} in part")
    if not removable:
        fail("no hold buffer can go")
    forced = set()
    if args.force_out:
        needed = [name for name in buffers if name not in removable and buffers[name]["port"] == "0"
                  and spare[name] < args.margin]
        forced = set(sorted(needed, key=lambda name: spare[name])[:args.force_out])
        removable |= forced
        print(f"forced out: {len(forced)} buffers that the selection keeps, spare {max(spare[name] for name in forced):.1f} ps "
              f"at most")

    # edit rounds: take out, then put back what the six scenes name
    out_now = set(removable)
    to_remove, to_restore = sorted(removable), []
    touched = 0
    database = args.start
    history = []
    for round_number in range(1, args.rounds + 1):
        (out / "remove.txt").write_text("".join(f"{name}\n" for name in to_remove))
        (out / "restore.txt").write_text("".join(f"{name}\n" for name in to_restore))
        log = edit(round_number, database, {"HOLD_REMOVE": out / "remove.txt", "HOLD_RESTORE": out / "restore.txt",
                                            "HOLD_INSTANCES": instances, "HOLD_TOUCHED": touched})
        rows = list(csv.DictReader(open(out / "rounds.csv")))
        touched = int(rows[-1]["touched_total"])
        database = out / f"round_{round_number}.odb"
        after = scenes(f"round_{round_number}", database, out / f"round_{round_number}.spef", select=False)

        # every end under its margin that was not, or that lost slack, is traced to the buffers out
        # whose driver or loads its worst path passes
        pins = collections.defaultdict(set)
        for name in out_now:
            pins[buffers[name]["driver"]].add(name)
            for load in buffers[name]["loads"]:
                pins[load].add(name)
        back = set()
        unexplained = []
        misses = 0
        for key in after:
            for side, limit_ps in (("hold", args.margin), ("setup", args.setup_margin)):
                for end, (slack, path) in after[key][side].items():
                    old = before[key][side].get(end)
                    if old is not None and slack >= old[0] - TOLERANCE:
                        continue
                    misses += 1
                    cause = set().union(*(pins.get(plain(pin), set()) for pin in path))
                    if cause:
                        back |= cause
                    else:
                        unexplained.append((key, side, end, slack, old[0] if old else None))
        history.append((round_number, len(to_remove), len(to_restore), misses, len(back)))
        print(f"round {round_number}: {misses} ends newly under their margin or worse, {len(back)} buffers to put back, "
              f"{len(unexplained)} ends not traced to a buffer")
        for key, side, end, slack, old in unexplained:
            before_text = f"{old:.1f}" if old is not None else "at or above the margin"
            print(f"  not traced: {key[0]} {key[1]} {side} {end}: {slack:.1f} ps, before {before_text}")
        blocking = [entry for entry in unexplained if entry[0] not in REPAIRED_LATER]
        if blocking:
            fail(f"{len(blocking)} ends fall under the margin in scenes that no later stage repairs, and no removed "
                 f"buffer lies on their paths")
        ratio = re.search(r"^hold removal round \d+: slew limit ratio (\S+), capacitance limit ratio (\S+)$",
                          log.read_text(), re.M)
        if not ratio:
            fail(f"no limit ratios in {log}")
        slew, capacitance = float(ratio.group(1)), float(ratio.group(2))
        print(f"round {round_number}: slew limit ratio {slew:.3f} (round 0: {start_slew:.3f}), "
              f"capacitance limit ratio {capacitance:.3f} (round 0: {start_capacitance:.3f})")
        if not back:
            break
        if round_number == args.rounds:
            fail(f"{len(back)} buffers still to put back after {args.rounds} rounds")
        out_now -= back
        to_remove, to_restore = [], sorted(back)

    final = out / "removed.odb"
    shutil.copyfile(database, final)
    shutil.copyfile(out / f"round_{history[-1][0]}.spef", out / "removed.spef")
    with open(out / "removed.txt", "w") as listing:
        listing.writelines(f"{name}\n" for name in sorted(out_now))
    if forced:
        print(f"forced out and put back: {len(forced - out_now)} of {len(forced)}")
    kept_whole = sum(1 for group in groups if all(name in out_now for name in group))
    print(f"hold removal: {len(out_now)} of {len(buffers)} hold buffers out, {kept_whole} chains whole, "
          f"{touched} instances touched of {limit} allowed, {time.monotonic() - began:.0f} s")
    print("round,taken_out,put_back,ends_under_margin,to_put_back")
    for entry in history:
        print(",".join(str(value) for value in entry))
    print(Path(out / "rounds.csv").read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
