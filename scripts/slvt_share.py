#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from pending import Failures

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def masters_of_def(text):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError("no COMPONENTS section")
    masters = []
    for item in components.group(1).split(";"):
        words = item.split()
        if words[:1] == ["-"] and re.search(r"\+ (PLACED|FIXED|COVER) ", item):
            masters.append(words[2])
    return masters


def masters_of_netlist(text):
    return [match.group(1) for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    args = parser.parse_args()
    try:
        text = Path(args.layout).read_text()
        masters = masters_of_def(text) if re.search(r"^DESIGN ", text, re.M) else masters_of_netlist(text)
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.layout}: {error}")
        return 1

    # placed instances without fill, taps, decap and macros, as the sign-off counts cells
    flavours = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL: no cells found in {args.layout}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"{cells} cells: {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT")

    failures = Failures("slvt_share", args.pending)
    if share > LIMIT_PCT:
        failures.add("", f"{share:.1f}% of cells are SLVT, above {LIMIT_PCT:.0f}%")
    return failures.verdict(f"SLVT share {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%)")


if __name__ == "__main__":
    sys.exit(main())
