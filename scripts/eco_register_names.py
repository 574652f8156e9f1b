#!/usr/bin/env python3
"""Copy of a patched netlist whose new flops, found by their Q nets, carry the register names of the patch."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic as logic  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--patch", action="append", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
outputs = {}
for match in logic.INSTANCE.finditer(text):
    if match.group(1) in logic.KEYWORDS:
        continue
    for pin, connection in logic.CONNECTION.findall(match.group(3)):
        if pin == "Q":
            outputs.setdefault(logic.net_name(connection), []).append(match)

renames = []
for path in args.patch:
    for flop in json.loads(Path(path).read_text())["flops"]:
        found = outputs.get(flop["pins"]["Q"], [])
        if len(found) != 1:
            raise SystemExit(f"{flop['name']}: {len(found)} flops drive {flop['pins']['Q']}")
        renames.append((found[0], flop["name"]))

pieces = []
position = 0
for match, name in sorted(renames, key=lambda item: item[0].start()):
    start = match.start(2)
    pieces.append(text[position:start])
    pieces.append(f"\\{name} ")
    position = match.end(2)
    print(f"{logic.net_name(match.group(2))} -> {name}")
pieces.append(text[position:])
Path(args.output).write_text("".join(pieces))
