import collections
import multiprocessing
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: fill.py INPUT.gds OUTPUT.gds")
input_file, output_file = sys.argv[1:]

layout = db.Layout()
layout.read(input_file)
if len(layout.top_cells()) != 1:
    sys.exit(f"fill: {input_file} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
die = top.bbox()


def um(value):
    return round(value / layout.dbu)


def flatten(layers, skipped):
    region = db.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skipped)
            region.insert(shapes)
    return region


# RULES
# Where the kit's rule table and its decks differ, the larger spacing holds:
# 0.6 um between metal fill tiles (MFil.b) and 1.0 um between Activ fill
# tiles (AFil.b).
NO_FILL = (160, 0)
TRANS = (26, 0)
ALONG_X = [(5, 5), (5, 2), (2, 2), (5, 1), (2, 1), (1, 1)]
ALONG_Y = [(height, width) for width, height in ALONG_X]
TOP_TILES = [(10, 10), (10, 5), (5, 10), (5, 5)]
Layer = collections.namedtuple("Layer", "name filler inset counted global_range window_range floor")
Job = collections.namedtuple("Job", "layers keep_out space trans gap tiles clear_of_cells short_only")


def metal(name, number, tiles, space=0.42, trans=1.0, gap=0.6, global_range=(0.35, 0.60),
          window_range=(0.25, 0.75), floor=0.35, short_only=False):
    return Job([Layer(name, (number, 22), 0, [(number, 0), (number, 22)], global_range, window_range, floor)],
               [(number, 0), (number, 2), (number, 23), (number, 24), NO_FILL],
               space, trans, gap, tiles, False, short_only)


# Each Activ tile lies under a GatPoly tile 0.2 um wider all round, the
# 0.18 um cover of GFil.j. Magic reads the two fill layers onto separate
# planes, so the stack extracts as no device.
FEOL = Job([Layer("Activ", (1, 22), 0.2, [(1, 0), (1, 20), (1, 22)], (0.35, 0.55), (0.25, 0.65), 0.35),
            Layer("GatPoly", (5, 22), 0, [(5, 0), (5, 22)], (0.15, 1.0), (0, 1.0), 0)],
           [(1, 0), (1, 20), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0),
            (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), NO_FILL],
           1.5, 1.5, 0.8, [(4.8, 4.8), (2.4, 2.4)], True, False)

# largest jobs first
JOBS = [
    metal("Metal1", 8, ALONG_X),
    metal("Metal2", 10, ALONG_Y),
    metal("Metal3", 30, ALONG_X),
    FEOL,
    metal("Metal4", 50, ALONG_Y),
    metal("Metal5", 67, ALONG_X),

    # TopMetal only when short
    metal("TopMetal1", 126, TOP_TILES, 3.0, 4.9, 3.0, (0.25, 0.70), (0, 1.0), 0, True),
    metal("TopMetal2", 134, TOP_TILES, 3.0, 4.9, 3.0, (0.25, 0.70), (0, 1.0), 0, True),
]

# CELL OUTLINES
# Macros, I/O cells and bond pads keep all fill out of their outlines, and
# every placed cell keeps out the Activ and GatPoly fill.
standard_cell = re.compile(r"sg13g2_[a-z0-9]")
fill_cells = {cell.cell_index() for cell in layout.each_cell()
              if {layout.get_info(index).datatype for index in layout.layer_indexes()
                  if not cell.bbox_per_layer(index).empty()} == {22}}
blocks = db.Region()
cells = db.Region()
blocked = set()
outlined = set()

# vias and fill looked into
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.cell_index() in fill_cells:
        continue
    outlined.add(cell.cell_index())
    if cell.name == "sealring":
        blocked.add(cell.cell_index())
        continue
    cells.insert(instance.bbox())

    # macros, I/O cells, bond pads
    if not standard_cell.match(cell.name):
        blocks.insert(instance.bbox())
        blocked.add(cell.cell_index())
blocked = list(blocked)
outlined = list(outlined)

# SEAL RING
# Fill stays 5 um inside the ring, past the 4.9 um of Seal.b.
inside = flatten([(39, 0)], []).holes()
if inside.is_empty():
    inside = db.Region(die)
inside.size(-um(5.0))

# DENSITY BINS
BIN = um(40)


class Bins(db.TileOutputReceiver):
    def __init__(self):
        self.area = collections.defaultdict(int)

    def put(self, column, row, tile, area, dbu, clip):
        self.area[column, row] = area


def fill(job):
    # DRAWN DENSITY
    drawn = []
    for layer in job.layers:
        bins = Bins()
        processor = db.TilingProcessor()
        processor.dbu = layout.dbu
        processor.frame = die.to_dtype(layout.dbu)
        processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
        processor.tile_size(BIN * layout.dbu, BIN * layout.dbu)
        processor.threads = 1
        names = []
        for counted in layer.counted:
            index = layout.find_layer(*counted)
            if index is not None:
                names.append(f"layer{len(names)}")
                processor.input(names[-1], top.begin_shapes_rec(index))
        processor.output("bins", bins)
        if names:
            processor.queue(f"_output(bins, (({' + '.join(names)}) & _tile).area)")
            processor.execute(f"{layer.name} density")
        drawn.append(bins.area)
    lead = job.layers[0]
    lead_drawn = sum(drawn[0].values())
    if job.short_only and lead_drawn >= lead.global_range[0] * die.area():
        return drawn, [[] for _ in job.layers]

    # FREE AREA
    space = um(job.space)
    trans = um(job.trans)
    gap = um(job.gap)
    keep_out = flatten(job.keep_out, outlined if job.clear_of_cells else blocked).sized(space)
    keep_out += flatten([layer.filler for layer in job.layers], blocked).sized(max(space, gap))
    keep_out += flatten([TRANS], blocked).sized(trans)
    keep_out += (cells if job.clear_of_cells else blocks).sized(max(space, trans))
    free = inside - keep_out

    # TILES
    work = db.Layout()
    work.dbu = layout.dbu
    marker = work.layer(1, 0)
    canvas = work.create_cell("canvas")
    for width, height in job.tiles:
        tile = work.create_cell(f"tile_{width}x{height}")
        box = db.Box(0, 0, um(width), um(height))
        tile.shapes(marker).insert(box)
        parts = db.Region()
        unfilled = db.Region()
        canvas.fill_region(free, tile.cell_index(), box, db.Vector(box.width() + gap, 0),
                           db.Vector(0, box.height() + gap), None, parts, db.Vector(gap, gap), unfilled, db.Box())

        # left-overs for the next pass
        free = parts + unfilled
    tiles = [polygon.bbox() for polygon in db.Region(canvas.begin_shapes_rec(marker)).each()]

    # CLOSE TILES
    # Separate free areas get a grid each, so their tiles can come nearer
    # than the gap where the areas meet. Tiles grown by half the gap merge
    # with such a neighbour, and both go.
    reach = gap // 2 - 1
    grown = db.Region()
    for tile in tiles:
        grown.insert(tile.enlarged(reach, reach))
    alone = {polygon.bbox() for polygon in grown.merged().each() if polygon.is_box()}
    tiles = [tile for tile in tiles if tile.enlarged(reach, reach) in alone]

    # TRIMMING
    # Every bin keeps fill up to one density, drawn shapes included, set so
    # that the job's first layer lands mid-range on the whole die, but never
    # below a floor that keeps the 800 um windows off their minimum.
    inset = um(lead.inset)
    by_bin = collections.defaultdict(list)
    for tile in sorted(tiles, key=lambda box: (box.bottom, box.left)):
        center = tile.center()
        by_bin[(center.x - die.left) // BIN, (center.y - die.bottom) // BIN].append(tile)
    offered = {key: sum(tile.enlarged(-inset, -inset).area() for tile in group) for key, group in by_bin.items()}
    needed = sum(lead.global_range) / 2 * die.area() - lead_drawn
    share = {key: 1.0 for key in offered}

    # density limit
    if sum(offered.values()) > needed:
        low, high = lead.floor, 1.0
        for _ in range(30):
            limit = (low + high) / 2
            kept = sum(min(area, max(0, limit * BIN * BIN - drawn[0][key])) for key, area in offered.items())
            low, high = (limit, high) if kept < needed else (low, limit)
        share = {key: min(1.0, max(0, high * BIN * BIN - drawn[0][key]) / area) for key, area in offered.items()}

    # even share per bin
    chosen = []
    for key, group in by_bin.items():
        credit = 0.0
        for tile in group:
            credit += share[key]
            if credit >= 1.0 - 1e-9:
                chosen.append(tile)
                credit -= 1.0

    # filler layers
    shapes = []
    for layer in job.layers:
        inset = um(layer.inset)
        shapes.append([(tile.left + inset, tile.bottom + inset, tile.right - inset, tile.top - inset)
                       for tile in chosen])
    return drawn, shapes


# FILL
# The four processes fork after the read to share the layout, and only the
# tiles come back.
with multiprocessing.get_context("fork").Pool(4) as pool:
    results = pool.map(fill, JOBS)

# REPORT
# The kit adds a last row and column of windows flush with the far edges.
WINDOW = 800 // 40
STEP = 400 // 40
columns = -(-die.width() // BIN)
rows = -(-die.height() // BIN)


def window_starts(count):
    last = max(count - WINDOW, 0)
    return sorted(set(range(0, last + 1, STEP)) | {last})


failures = 0
for job, (drawn, shapes) in zip(JOBS, results):
    for layer, drawn_bins, boxes in zip(job.layers, drawn, shapes):
        filler = top.shapes(layout.layer(*layer.filler))
        totals = collections.defaultdict(int, drawn_bins)
        for left, bottom, right, top_edge in boxes:
            filler.insert(db.Box(left, bottom, right, top_edge))
            key = ((left + right) // 2 - die.left) // BIN, ((bottom + top_edge) // 2 - die.bottom) // BIN
            totals[key] += (right - left) * (top_edge - bottom)

        # global and window densities
        before = sum(drawn_bins.values()) / die.area()
        after = sum(totals.values()) / die.area()
        windows = [sum(totals[column, row] for column in range(x, min(x + WINDOW, columns))
                       for row in range(y, min(y + WINDOW, rows))) / (WINDOW * WINDOW * BIN * BIN)
                   for x in window_starts(columns) for y in window_starts(rows)]
        print(f"{layer.name:9s} {100 * before:5.1f}% -> {100 * after:5.1f}%, 800 um windows "
              f"{100 * min(windows):5.1f} to {100 * max(windows):5.1f}%, {len(boxes)} tiles")

        # range checks
        low, high = layer.global_range
        if not low <= after <= high:
            print(f"error: {layer.name} density {100 * after:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")
            failures += 1
        low, high = layer.window_range
        if not low <= min(windows) <= max(windows) <= high:
            print(f"error: {layer.name} windows outside {100 * low:.0f} to {100 * high:.0f}%")
            failures += 1

layout.write(output_file)
print(f"wrote {output_file}")
if failures:
    sys.exit(1)
