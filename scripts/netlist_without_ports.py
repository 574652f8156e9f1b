#!/usr/bin/env python3
# Copy of a flat netlist whose named output ports become internal wires
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()
ports = set(args.port)

text = open(args.netlist).read()
header_end = text.index(");")
header = text[:header_end]
names = re.split(r"\s*,\s*", header[header.index("(") + 1:].strip())
missing = ports - set(names)
if missing:
    raise SystemExit(f"not a port of the netlist: {' '.join(sorted(missing))}")
kept = [name for name in names if name not in ports]
header = header[:header.index("(") + 1] + ",\n    ".join(kept)

body = text[header_end:]
found = set()
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body)
    if count != 1:
        raise SystemExit(f"{port}: {count} output declarations")
open(args.output, "w").write(header + body)
