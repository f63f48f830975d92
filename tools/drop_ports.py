#!/usr/bin/env python3

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");") + 2
header = text[:header_end]
for port in ports:
    header, count = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|\))", r"\1", header)
    if count != 1:
        sys.exit(f"drop_ports: {port} is not a port of {source}")
header = re.sub(r",\s*\)", ")", header).replace("(,", "(")
# the cells still drive the dropped outputs, which stay as wires
body = text[header_end:]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")
open(target, "w").write(header + body)
