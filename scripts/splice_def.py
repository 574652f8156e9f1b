#!/usr/bin/env python3
"""Puts the wiring of chosen nets from a routed DEF into another DEF of the same design."""

import argparse
import sys


def net_name(statement):
    return statement.split(None, 2)[1]


def read_nets(path, names):
    """Statements of the named nets in the NETS section, and the VIAS section's text."""
    found = {}
    vias = []
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in ("NETS", "VIAS"):
                    section = word
                continue
            if word == "END":
                section = None
                continue
            if section == "VIAS":
                vias.append(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = net_name(statement[0])
                if name in names:
                    found[name] = "".join(statement)
                statement = []
    return found, "".join(vias)


def connections(statement):
    """The net's head: its name, pins and attributes up to the wiring."""
    head = statement.split("+ ROUTED", 1)[0]
    return " ".join(head.replace(";", " ").split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets stay as they are")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as lines:
        names = {line.strip() for line in lines if line.strip()}
    routed, routed_vias = read_nets(args.routed, names)
    base, base_vias = read_nets(args.base, names)

    # Both files must name the same vias and give the nets the same pins.
    errors = []
    if routed_vias != base_vias:
        errors.append("the VIAS sections differ, so the routed wiring may name a via that the base lacks")
    for name in sorted(names):
        if name not in base:
            errors.append(f"net {name} is not in {args.base}")
        elif name not in routed:
            errors.append(f"net {name} is not in {args.routed}")
        elif connections(base[name]) != connections(routed[name]):
            errors.append(f"net {name} has other pins in {args.routed}")
        elif "+ ROUTED" not in routed[name] and len(connections(routed[name]).split("(")) > 2:
            errors.append(f"net {name} has no wiring in {args.routed}")
    if errors:
        for error in errors:
            print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)

    # Copy the base, with the nets' statements taken from the routed file
    spliced = 0
    section = None
    statement = []
    with open(args.base) as lines, open(args.out, "w") as out:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word == "NETS":
                    section = word
                out.write(line)
                continue
            if word == "END":
                section = None
                out.write(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = net_name(statement[0])
                if name in names:
                    out.write(routed[name])
                    spliced += 1
                else:
                    out.writelines(statement)
                statement = []
    print(f"splice: {spliced} nets from {args.routed} into {args.out}")
    if spliced != len(names):
        print(f"splice: {len(names)} nets named, {spliced} spliced", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
