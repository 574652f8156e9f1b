#!/usr/bin/env python3
"""Compares two DEF files of one design net by net: every net but the changed ones must keep its pins and wiring to the byte."""

import argparse
import hashlib
import sys


def statements(path):
    """Yields (section, name, text) for COMPONENTS, PINS, SPECIALNETS and NETS."""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in wanted:
                    section = word
                continue
            if word == "END":
                section = None
                statement = []
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                yield section, text.split(None, 2)[1], text
                statement = []


def digests(path):
    table = {}
    for section, name, text in statements(path):
        table[(section, name)] = hashlib.sha256(text.encode()).digest()
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="file of the changed nets' names, one a line")
    parser.add_argument("--report", help="file that gets the differences and the changed nets with other text")
    args = parser.parse_args()

    with open(args.changed) as lines:
        changed = {line.strip() for line in lines if line.strip()}
    before = digests(args.before)
    after = digests(args.after)

    differences = []
    held = {"COMPONENTS": 0, "PINS": 0, "SPECIALNETS": 0, "NETS": 0}
    for key in sorted(before.keys() | after.keys()):
        section, name = key
        if section == "NETS" and name in changed:
            if key not in after:
                differences.append(f"changed net {name} is missing")
            continue
        if key not in after:
            differences.append(f"{section} {name} is gone")
        elif key not in before:
            differences.append(f"{section} {name} is new")
        elif before[key] != after[key]:
            differences.append(f"{section} {name} differs")
        else:
            held[section] += 1

    rerouted = sorted(name for name in changed
                      if ("NETS", name) in after and after[("NETS", name)] != before.get(("NETS", name)))
    print(f"wiring: {held['NETS']} nets kept to the byte, {len(changed)} changed ({len(rerouted)} with other text), "
          f"{held['COMPONENTS']} components, {held['PINS']} pins, {held['SPECIALNETS']} supply nets kept")
    if args.report:
        with open(args.report, "w") as out:
            out.writelines(line + "\n" for line in differences)
            out.writelines(f"rerouted {name}\n" for name in rerouted)
    for line in differences[:20]:
        print(f"wiring: {line}")
    if differences:
        print(f"FAIL  wiring: {len(differences)} differences outside the changed nets")
        sys.exit(1)
    print("PASS  wiring: nothing but the changed nets differs")


if __name__ == "__main__":
    main()
