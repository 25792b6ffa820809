#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR) on a GDS."""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/wigeon/6_final.gds")
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--space", type=float, default=5.0, help="um kept beside a wide line")
    parser.add_argument("--width", type=float, default=5.0, help="um above which a line is wide")
    parser.add_argument("--run", type=float, default=50.0, help="um of parallel run above which the rule applies")
    parser.add_argument("--show", type=int, default=20, help="violations listed")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"tm2_spacing: {args.gds} not found")
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        names = ", ".join(cell.name for cell in layout.top_cells())
        sys.exit(f"tm2_spacing: several top cells ({names}), name one with --top")
    if top is None:
        sys.exit(f"tm2_spacing: no cell {args.top} in {args.gds}")

    # LAYERS
    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2) - region(INDUCTOR)
    unit = layout.dbu

    # WIDE LINES
    # Shrinking by half the width and growing back keeps the parts that are
    # wider than the limit, as the kit's deck derives them.
    half = round(args.width / 2 / unit)
    wide = metal.sized(-half).sized(half)

    # SPACING
    # Shielding is off because the wide copy's edges lie on the line's own
    # edges and would hide every pair. A violation then shows twice, once from
    # each line, so locations are counted after merging the pairs. The kit's
    # rule takes runs of more than the limit, hence the extra database unit.
    pairs = metal.separation_check(wide, round(args.space / unit), False, db.Metrics.Projection, None,
                                   round(args.run / unit) + 1, None, False)
    places = pairs.polygons().merged()

    print(f"{args.gds} ({top.name}): TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}, "
          f"{metal.count()} shapes, {wide.count()} wider than {args.width:g} um")
    print(f"rule: at least {args.space:g} um beside a line wider than {args.width:g} um "
          f"over a parallel run of more than {args.run:g} um")
    print(f"violations: {places.count()}")
    for number, place in enumerate(places.each()):
        if number == args.show:
            print(f"  ... {places.count() - number} more")
            break
        box = place.bbox()
        gap = min(box.width(), box.height()) * unit
        run = max(box.width(), box.height()) * unit
        print(f"  ({box.left * unit:.3f}, {box.bottom * unit:.3f}) to ({box.right * unit:.3f}, {box.top * unit:.3f}) um: "
              f"{gap:.3f} um apart over {run:.1f} um")
    if places.count():
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
