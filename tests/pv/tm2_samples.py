#!/usr/bin/env python3
"""Small TopMetal2 layouts that tm2_spacing.py must pass and fail."""

import argparse
import os

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_sample")
    layer = layout.layer(*TOPMETAL2)
    for left, bottom, right, top_edge in boxes:
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)
    print(f"wrote {path} ({len(boxes)} TopMetal2 boxes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="/var/cache/wigeon-build/pv")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # ALLOWED
    # Wide lines exactly 5 um apart (as the core ring), a wide line 4 um from
    # a 40 um stub, and narrow lines 2.5 um apart.
    clean = [
        (0, 0, 100, 10), (0, 15, 100, 25),
        (0, 60, 100, 70), (30, 74, 70, 76),
        (0, 120, 100, 122), (0, 124.5, 100, 126.5),
    ]
    write(os.path.join(args.out, "tm2_pass.gds"), clean)

    # VIOLATION
    # Two 10 um lines, 100 um long and 4 um apart.
    write(os.path.join(args.out, "tm2_fail.gds"), clean + [(200, 0, 300, 10), (200, 14, 300, 24)])


if __name__ == "__main__":
    main()
