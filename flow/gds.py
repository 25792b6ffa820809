import os
import re
import subprocess
import sys

import klayout.db as db

build_dir = os.environ["BUILD_DIR"]
design = os.environ["DESIGN_NAME"]
platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ.get("GDS_DEF", os.path.join(build_dir, "6_final.def"))
out_file = os.environ.get("GDS_OUT", os.path.join(build_dir, "6_final.gds"))
merged_file = os.path.join(build_dir, "6_1_merged.gds")
sealed_file = os.path.join(build_dir, "6_2_sealed.gds")
scripts_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/scripts")

# The SRAM views hold empty placeholder cells of their bit array.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# MERGE
# The LEFs are named in full, because the .lyt's own list counts from the
# DEF's folder and a missing LEF only costs the vias, with a warning.
tech = db.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
final.write(merged_file)
print(f"merged {def_file} with {len(os.environ['GDS_FILES'].split())} libraries")

# SEAL RING
# The ring fills the die outline from the DEF, in the design's own top cell.
with open(def_file) as handle:
    text = handle.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) / units for value in
                  re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout"))
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts_dir, "sealring.py"),
                "-rd", f"input={merged_file}", "-rd", f"output={sealed_file}",
                "-rd", f"width={x1 - x0}", "-rd", f"height={y1 - y0}",
                "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}"],
               env=environment, check=True)
print(f"seal ring {x1 - x0:.1f} x {y1 - y0:.1f} um at ({x0:.1f}, {y0:.1f})")

# FILL
# Fill of every density-checked layer in the top cell (flow/fill.py). The
# kit's filler.py falls short on Metal1, Metal2 and Metal5 here, and its
# Activ and poly step takes half an hour.
subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill.py"),
                sealed_file, out_file], check=True)

check = db.Layout()
check.read(out_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [design]:
    print(f"error: top cells {tops}, expected only {design}")
    sys.exit(1)
print(f"wrote {out_file}")
