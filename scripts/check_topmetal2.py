#!/usr/bin/env python3
"""Fail if a GDS holds any shape on TopMetal2 (GDS layer 134), which belongs to the chip."""

import sys

import klayout.db as db

TOPMETAL2 = 134


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py LAYOUT.gds")
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        print(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
        found += count
    if found:
        print(f"FAIL  {found} shapes on TopMetal2 in {top.name}")
        return 1
    print(f"PASS  nothing on TopMetal2 in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
