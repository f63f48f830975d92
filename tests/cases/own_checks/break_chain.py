#!/usr/bin/env python3
"""Bad netlists for scan_shift.py: two chains crossed, or one flop's scan enable cut."""

import argparse
import json
import re
from pathlib import Path


def instance(text, name):
    escaped = re.escape(name)
    match = re.search(rf"^ \S+ \\?{escaped} +\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match


def set_pin(text, name, pin, net):
    match = instance(text, name)
    body = re.sub(rf"\.{pin}\((\\\S+ |[^()\s]+)\)", lambda found: f".{pin}({net})", match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def pin_net(text, name, pin):
    return re.search(rf"\.{pin}\((\\\S+ |[^()\s]+)\)", instance(text, name).group(1)).group(1)


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["cross", "cut"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chains.json of a run on the good netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
chains = json.loads(Path(args.chains).read_text())["chains"]
if args.mode == "cross":
    # the 10th flops of chains 3 and 5 take each other's scan input
    first, second = chains[3]["flops"][9], chains[5]["flops"][9]
    first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
    text = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
    print(f"crossed the scan inputs of {first} and {second}")
else:
    # the 100th flop of chain 7 loses its scan enable
    flop = chains[7]["flops"][99]
    text = set_pin(text, flop, "SE", "1'b0")
    print(f"tied the scan enable of {flop} low")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
