import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Top cell and outline of the handoff GDS against the die.")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--die", required=True, help="file with the die's x0 y0 x1 y1 in um")
arguments = parser.parse_args()

die = [float(value) for value in open(arguments.die).read().split()]
if len(die) != 4:
    sys.exit(f"handoff_gds: no die box in {arguments.die}")

layout = kdb.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"handoff_gds: top cells {tops}, expected {arguments.top}")

box = layout.top_cell().dbbox()
corners = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
print(f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
print(f"bounding box {corners} um")

# The seal ring is drawn on the die's edge, so the outline must match it to
# the grid.
grid = layout.dbu
if any(abs(found - wanted) > grid for found, wanted in zip((box.left, box.bottom, box.right, box.top), die)):
    sys.exit("handoff_gds: the bounding box differs from the die")
print(f"top cell {tops[0]} with {layout.top_cell().child_cells()} child cells, bounding box {corners} um as the die")
