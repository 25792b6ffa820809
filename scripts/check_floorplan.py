#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py [FLOORPLAN_ODB [PLACED_ODB]]
       check_floorplan.py --spares DB
"""

import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", *sys.argv])

FLOORPLAN = sys.argv[1] if len(sys.argv) > 1 else "build/wigeon/2_1_floorplan.odb"
PLACED = sys.argv[2] if len(sys.argv) > 2 else "build/wigeon/3_place.odb"
CONFIG = "flow/config.mk"

CORE_UM = (1338.24, 1338.12)
CORE_AREA_UM2 = (1_780_000, 1_791_000)
DIE_AREA_MAX_UM2 = 4_840_000
TRACK_GRID_UM = (0.48, 0.42)
UTILIZATION_MAX_PCT = 60.0
CAPTURE_HPWL_UM = 60.0
LEAF_DIAMETER_UM = 150.0
CHANNEL_UM = 80.0
HALO_UM = 40.0
# Each macro input pin that logic drives has an antenna diode on its net within
# this distance of the pin (the floorplan's diode rows lie 1 um and one row
# beyond the pin edge).
DIODE_REACH_UM = 12.0
MAX_PADS_PER_SIDE = 19
PAD_COUNT = 75
TOP_SIGNAL_LAYER = "Metal5"
SCAN_SHARE = 0.90
# Capture registers in a channel are served from the spare module at its mouth.
CHANNEL_SPARE_REACH_UM = 310.0
DECAP_MASTERS = ("sg13g2_decap_4", "sg13g2_decap_8")
SPARE_KINDS = {"NAND2": r"sg13g2_nand2_", "NOR2": r"sg13g2_nor2_", "inverter": r"sg13g2_inv_", "flop": r"sg13g2_s?df"}

PWM = [f"pwm{axis}_{phase}" for axis in range(4) for phase in ("uh", "ul", "vh", "vl", "wh", "wl")]
SIGNAL_SIDES = {
    "west": {"scan_en", "trst_n", "tdo", "tdi", "tms", "tck", "adc_cs_n", "adc_sclk", "spi_miso", "spi_mosi",
             "spi_cs_n", "spi_sck", *(f"adc_sdo[{lane}]" for lane in range(5))},
    "south": {"clk", "rst_n", "pwm_sync", "irq", "fault_n", "drv_en",
              *(f"enc{axis}_{line}" for axis in range(4) for line in "ab")},
    "east": {*PWM[:12], "trip0_n", "trip1_n"},
    "north": {*PWM[12:], "trip2_n", "trip3_n"},
}
SUPPLY_SIDES = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}

failures = []


def check(ok, what):
    print(f"  {'ok  ' if ok else 'FAIL'} {what}")
    if not ok:
        failures.append(what)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def area_um2(master, unit):
    return master.getWidth() / unit * master.getHeight() / unit


def settings():
    found = {}
    for line in open(CONFIG):
        if match := re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line):
            found[match[1]] = match[2]
    return found


def side_of(box, die):
    """The die side nearest a pad's centre."""
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def separation_um(one, other, unit):
    gap_x = max(other.xMin() - one.xMax(), one.xMin() - other.xMax())
    gap_y = max(other.yMin() - one.yMax(), one.yMin() - other.yMax())
    return max(gap_x, gap_y) / unit


def spare_modules(block):
    module_of = {}
    for inst in block.getInsts():
        if (prop := odb.dbStringProperty.find(inst, "spare")) is not None:
            module_of[inst.getName()] = prop.getValue()
    return module_of


def is_tie(master):
    return master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW") or master.getName() in ("sg13g2_tiehi", "sg13g2_tielo")


def bucket_grid(points, size):
    grid = {}
    for x, y, name in points:
        grid.setdefault((int(x // size), int(y // size)), []).append((x, y, name))
    return grid


def nearest(grid, size, x, y):
    """The nearest point's distance and name, searched one ring of buckets at a time."""
    if not grid:
        return math.inf, None
    column, row = int(x // size), int(y // size)
    best, found = math.inf, None
    ring = 0
    while True:
        for i in range(-ring, ring + 1):
            for j in range(-ring, ring + 1) if abs(i) == ring else (-ring, ring):
                for px, py, name in grid.get((column + i, row + j), ()):
                    if (distance := math.hypot(px - x, py - y)) < best:
                        best, found = distance, name
        if best <= ring * size:
            return best, found
        ring += 1


def check_spares(block, config):
    unit = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())
    blocks = [inst for inst in insts if inst.getMaster().isBlock()]
    module_of = spare_modules(block)
    kind_reach = float(config["SPARE_KIND_REACH"]) if "SPARE_KIND_REACH" in config else None
    reach = {name: f"{config[name]} um" if name in config else "unset" for name in ("SPARE_REACH", "SPARE_KIND_REACH")}
    print(f"spare modules (SPARE_REACH {reach['SPARE_REACH']} from a module's centre, "
          f"SPARE_KIND_REACH {reach['SPARE_KIND_REACH']} to each kind, "
          f"channel capture registers {CHANNEL_SPARE_REACH_UM:g} um)")
    if kind_reach is None:
        check(False, f"SPARE_KIND_REACH is not set in {CONFIG}, so logic cells have no limit to their spares")

    def centre_um(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit

    def is_logic(inst):
        master = inst.getMaster()
        return (master.isCore() and master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")
                and not is_tie(master) and not re.match(r"sg13g2_(fill|decap|tap|antenna)", master.getName())
                and inst.getName() not in module_of)

    # Modules and their cells
    spares = [inst for inst in insts if inst.getName() in module_of]
    modules = set(module_of.values())
    by_master = {}
    for inst in spares:
        by_master[inst.getMaster().getName()] = by_master.get(inst.getMaster().getName(), 0) + 1
    ties = sum(is_tie(inst.getMaster()) for inst in spares)
    gates = len(spares) - ties
    logic = [inst for inst in insts if is_logic(inst)]
    print(f"  {len(modules)} modules, {gates} spare cells and {ties} tie cells")
    for master, count in sorted(by_master.items()):
        print(f"    {master:20s} {count:5d}")
    print(f"  spare cells {100 * gates / max(len(logic), 1):.2f}% of {len(logic)} logic cells")
    check(bool(modules), f"{len(modules)} spare modules")

    open_supply = [inst.getName() for inst in spares
                   if any(iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None for iterm in inst.getITerms())]
    check(not open_supply, f"{len(open_supply)} spare cells with an open supply pin (first: {open_supply[:3]})")

    def pins_on_top(macro):
        ys = [iterm.getAvgXY()[2] for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getNet()]
        box = macro.getBBox()
        return bool(ys) and sum(ys) / len(ys) > (box.yMin() + box.yMax()) / 2

    # Channels between facing pin edges
    channels = []
    for lower in blocks:
        for upper in blocks:
            low, high = lower.getBBox(), upper.getBBox()
            if (0 <= high.yMin() - low.yMax() < 2 * CHANNEL_UM * unit and low.xMin() < high.xMax()
                    and high.xMin() < low.xMax() and pins_on_top(lower) and not pins_on_top(upper)):
                channels.append((max(low.xMin(), high.xMin()) / unit, low.yMax() / unit,
                                 min(low.xMax(), high.xMax()) / unit, high.yMin() / unit))
    capture_rows = []
    for row in block.getRows():
        if row.getName().startswith("CAPTURE_ROW"):
            x, y = row.getOrigin()
            capture_rows.append((x / unit, y / unit, (x + row.getSiteCount() * row.getSite().getWidth()) / unit,
                                 (y + row.getSite().getHeight()) / unit))

    def inside(boxes, x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)

    def in_channel_capture(inst, x, y):
        held = odb.dbBoolProperty.find(inst, "held")
        return held is not None and held.getValue() and inside(capture_rows, x, y) and inside(channels, x, y)

    # Nearest spare of each kind
    limits = {"logic": kind_reach, "channel": CHANNEL_SPARE_REACH_UM}
    bucket = max(kind_reach or 0.0, 50.0)
    grids = {}
    for kind, pattern in SPARE_KINDS.items():
        points = [(*centre_um(inst), inst.getName()) for inst in spares if re.match(pattern, inst.getMaster().getName())]
        grids[kind] = bucket_grid(points, bucket)
    worst = {"logic": (0.0, None, None), "channel": (0.0, None, None)}
    beyond = {"logic": [], "channel": []}
    counts = {"logic": 0, "channel": 0}
    for inst in logic:
        x, y = centre_um(inst)
        group_name = "channel" if in_channel_capture(inst, x, y) else "logic"
        limit = limits[group_name]
        counts[group_name] += 1
        far_kinds = []
        for kind, grid in grids.items():
            distance, _ = nearest(grid, bucket, x, y)
            if distance > worst[group_name][0]:
                worst[group_name] = (distance, inst.getName(), kind)
            if limit is not None and distance > limit:
                far_kinds.append(f"{kind} {distance:.1f} um")
        if far_kinds:
            beyond[group_name].append(f"{inst.getName()} at ({x:.0f}, {y:.0f}) ({', '.join(far_kinds)})")
    for group_name, label in (("logic", "logic cells"), ("channel", "channel capture registers")):
        distance, name, kind = worst[group_name]
        far = beyond[group_name]
        if name is not None:
            print(f"  {label}: worst {distance:.1f} um, {name} to a spare {kind}")
        if limits[group_name] is not None:
            check(not far, f"{counts[group_name] - len(far)} of {counts[group_name]} {label} within {limits[group_name]:g} um "
                  f"of a spare NAND2, NOR2, inverter and flop ({len(far)} beyond, first: {far[:3]})")


def finish():
    print("check_floorplan: " + (f"{len(failures)} failed" if failures else "all passed"))
    sys.exit(1 if failures else 0)


# SPARES ONLY
if sys.argv[1:2] == ["--spares"]:
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py --spares DB")
    block, _ = load(sys.argv[2])
    check_spares(block, settings())
    decaps = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in DECAP_MASTERS:
            decaps[inst.getMaster().getName()] = decaps.get(inst.getMaster().getName(), 0) + 1
    print(f"decap cells: {sum(decaps.values())} "
          f"({', '.join(f'{master} {decaps.get(master, 0)}' for master in DECAP_MASTERS)})")
    finish()


print(f"settings ({CONFIG})")
config = settings()
check((float(config.get("CORE_WIDTH", "0")), float(config.get("CORE_HEIGHT", "0"))) == CORE_UM,
      f"CORE_WIDTH x CORE_HEIGHT = {config.get('CORE_WIDTH')} x {config.get('CORE_HEIGHT')} um (frozen {CORE_UM[0]} x {CORE_UM[1]})")
check(float(config.get("MACRO_CHANNEL", "0")) >= CHANNEL_UM, f"MACRO_CHANNEL = {config.get('MACRO_CHANNEL')} um (at least {CHANNEL_UM:g})")
check(float(config.get("MACRO_HALO", "0")) >= HALO_UM, f"MACRO_HALO = {config.get('MACRO_HALO')} um (at least {HALO_UM:g})")
check(float(config.get("SPARE_REACH", "0")) > 0, f"SPARE_REACH = {config.get('SPARE_REACH')} um")
check(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')} (at most {TOP_SIGNAL_LAYER})")

# FLOORPLAN
print(f"floorplan ({FLOORPLAN})")
block, unit = load(FLOORPLAN)
core, die = block.getCoreArea(), block.getDieArea()
width, height = (core.xMax() - core.xMin()) / unit, (core.yMax() - core.yMin()) / unit
row_height = max((row.getSite().getHeight() / unit for row in block.getRows()), default=0.0)
cells = sum(area_um2(inst.getMaster(), unit) for inst in block.getInsts() if inst.getMaster().isCore())
macros = sum(area_um2(inst.getMaster(), unit) for inst in block.getInsts() if inst.getMaster().isBlock())
utilization = 100.0 * (cells + macros) / (width * height)
print(f"  core {width:.2f} x {height:.2f} um, die {(die.xMax() - die.xMin()) / unit:.2f} um, "
      f"cells {cells:.0f} um2, macros {macros:.0f} um2")
die_area = (die.xMax() - die.xMin()) / unit * (die.yMax() - die.yMin()) / unit
check(abs(width - CORE_UM[0]) < 1e-6 and abs(height - CORE_UM[1]) < 1e-6, f"core {width:.2f} x {height:.2f} um (frozen {CORE_UM[0]} x {CORE_UM[1]})")
check(CORE_AREA_UM2[0] <= width * height <= CORE_AREA_UM2[1], f"core area {width * height:,.0f} um2 ({CORE_AREA_UM2[0]:,} to {CORE_AREA_UM2[1]:,})")
check(die_area <= DIE_AREA_MAX_UM2, f"die area {die_area:,.0f} um2 (at most {DIE_AREA_MAX_UM2:,})")
on_grid = all(abs(value / unit / pitch - round(value / unit / pitch)) < 1e-6
              for value, pitch in ((core.xMin(), TRACK_GRID_UM[0]), (core.yMin(), TRACK_GRID_UM[1])))
check(on_grid, f"core corner ({core.xMin() / unit:.2f}, {core.yMin() / unit:.2f}) on the {TRACK_GRID_UM[0]} x {TRACK_GRID_UM[1]} um track grid")
check(utilization <= UTILIZATION_MAX_PCT, f"utilization {utilization:.2f}% (at most {UTILIZATION_MAX_PCT:g})")
check(abs(width - height) <= row_height + 1e-6, f"square core: sides differ by {abs(width - height):.2f} um (at most a row, {row_height:.2f})")

# PLACED DESIGN
print(f"placed design ({PLACED})")
block, unit = load(PLACED)
core, die = block.getCoreArea(), block.getDieArea()
insts = list(block.getInsts())

pads = [inst for inst in insts if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"
        and inst.getMaster().getName() != "sg13g2_Corner"]
check(len(pads) == PAD_COUNT, f"{len(pads)} pads ({PAD_COUNT})")
by_side = {side: [] for side in SIGNAL_SIDES}
for pad in pads:
    by_side[side_of(pad.getBBox(), die)].append(pad)
pins_of = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    for iterm in net.getITerms() if net and net.getSigType() in ("SIGNAL", "CLOCK") else []:
        if iterm.getInst().getMaster().isPad() and iterm.getMTerm().getName() == "pad":
            pins_of[iterm.getInst().getName()] = bterm.getName()
for side, members in by_side.items():
    signals = {pins_of[pad.getName()] for pad in members if pad.getName() in pins_of}
    supplies = {}
    for pad in members:
        if pad.getName() not in pins_of:
            supplies[pad.getMaster().getName()] = supplies.get(pad.getMaster().getName(), 0) + 1
    check(len(members) <= MAX_PADS_PER_SIDE, f"{side}: {len(members)} pads (at most {MAX_PADS_PER_SIDE})")
    check(signals == SIGNAL_SIDES[side], f"{side}: signal pads as listed" +
          ("" if signals == SIGNAL_SIDES[side] else f" (missing {sorted(SIGNAL_SIDES[side] - signals)}, extra {sorted(signals - SIGNAL_SIDES[side])})"))
    check(supplies == SUPPLY_SIDES[side], f"{side}: supply pads {supplies}")
south = sorted(by_side["south"], key=lambda pad: pad.getBBox().xMin())
check(bool(south) and pins_of.get(south[0].getName()) == "clk", "clk is the first pad of the south side")

blocks = [inst for inst in insts if inst.getMaster().isBlock()]
macro_count = 4 + int(settings()["NUM_BANKS"])
check(len(blocks) == macro_count, f"{len(blocks)} macros ({macro_count})")
for inst in blocks:
    box = inst.getBBox()
    halo = inst.getHalo()
    halo_um = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / unit if halo else 0.0
    print(f"  {inst.getName():40s} {inst.getMaster().getName():32s} ({box.xMin() / unit:8.2f}, {box.yMin() / unit:8.2f}) "
          f"{inst.getOrient():3s} halo {halo_um:g}")
    check(inst.getOrient() in ("R0", "MX"), f"{inst.getName()}: orientation {inst.getOrient()} (R0 or MX)")
    check(halo_um >= HALO_UM, f"{inst.getName()}: halo {halo_um:g} um (at least {HALO_UM:g})")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"{inst.getName()}: inside the core")

for index, one in enumerate(blocks):
    for other in blocks[index + 1:]:
        gap = separation_um(one.getBBox(), other.getBBox(), unit)
        if gap < 2 * CHANNEL_UM:
            check(gap >= CHANNEL_UM, f"channel {one.getName()} to {other.getName()}: {gap:.2f} um (at least {CHANNEL_UM:g})")


def group(name):
    return sorted((inst for inst in blocks if inst.getMaster().getName() == name), key=lambda inst: inst.getName())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 - core.xMin()) / unit, ((box.yMin() + box.yMax()) / 2 - core.yMin()) / unit


mid = (core.xMax() - core.xMin()) / unit / 2
tables, programs, banks = group("RM_IHPSG13_1P_256x48_c2_bm_bist"), group("RM_IHPSG13_1P_512x32_c2_bm_bist"), group("RM_IHPSG13_1P_256x32_c2_bm_bist")
check(len(tables) == 2 and all(inst.getOrient() == "R0" and core.yMax() - inst.getBBox().yMax() < row_height * unit + 1 for inst in tables)
      and max(inst.getBBox().xMax() for inst in tables) > core.xMax() - unit and sum(centre(inst)[0] for inst in tables) / 2 > mid,
      "tables along the north edge, eastern part, R0")
programs.sort(key=lambda inst: inst.getBBox().yMin())
check(len(programs) == 2 and [inst.getOrient() for inst in programs] == ["MX", "R0"]
      and all(core.xMax() - inst.getBBox().xMax() < unit for inst in programs), "program macros at the east edge, lower MX, upper R0")
banks.sort(key=lambda inst: inst.getBBox().yMin())
half = len(banks) // 2
check(len(banks) in (2, 4, 8) and [inst.getOrient() for inst in banks] == ["MX"] * half + ["R0"] * half
      and banks[0].getBBox().yMin() - core.yMin() < unit and all(centre(inst)[0] > mid * 0.6 for inst in banks),
      "data banks against the south edge, east of centre, lower MX, upper R0")

# SRAM capture cells
capture = set()
for macro in blocks:
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if not iterm.getMTerm().getName().startswith("A_DOUT") or net is None:
            continue
        loads = [other for other in net.getITerms() if other.getInst().getName() != macro.getName()]
        points = [other.getAvgXY()[1:] for other in net.getITerms()]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / unit
        held = all(load.getInst().getPlacementStatus() == "FIRM" for load in loads)
        check(bool(loads) and held and hpwl <= CAPTURE_HPWL_UM,
              f"{net.getName()}: {len(loads)} load{'s' * (len(loads) != 1)}, {'held' if held else 'not held'}, half-perimeter {hpwl:.1f} um (at most {CAPTURE_HPWL_UM:g})")
        capture.update(load.getInst().getName() for load in loads)


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


def source_registers(net, depth):
    driver = driver_of(net)
    if driver is None:
        return set()
    inst = driver.getInst()
    if re.match(r"sg13g2_s?df", inst.getMaster().getName()):
        return set() if ".u_tap." in inst.getName() else {inst}
    if depth == 0:
        return set()
    step = 0 if re.match(r"sg13g2_buf_", inst.getMaster().getName()) else 1
    found = set()
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet():
            found |= source_registers(iterm.getNet(), depth - step)
    return found


# PWM output registers
for axis in range(4):
    flops = set()
    for phase in ("uh", "ul", "vh", "vl", "wh", "wl"):
        for iterm in block.findBTerm(f"pwm{axis}_{phase}").getNet().getITerms():
            if iterm.getInst().getMaster().isPad():
                for pin in iterm.getInst().getITerms():
                    if pin.isInputSignal() and pin.getNet() and pin.getNet().getSigType() == "SIGNAL":
                        flops |= source_registers(pin.getNet(), 3)
    # Scan chain ends reach the pads through their output stages, which are
    # held with the axis.
    held = sorted((flop for flop in flops if flop.getPlacementStatus() == "FIRM" and flop.getName() not in capture),
                  key=lambda flop: flop.getName())
    boxes = [flop.getBBox() for flop in held]
    diameter = math.hypot(max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes),
                          max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)) / unit if boxes else math.inf
    for flop in held:
        print(f"  pwm{axis} {flop.getName():36s} ({flop.getBBox().xMin() / unit:8.2f}, {flop.getBBox().yMin() / unit:8.2f})")
    # The six output flops, the axis's own hold flop and its two scan-out stages.
    hold = f"u_core.g_pwm_hold\\[{axis}\\].u_hold"
    stages = {f"u_core.g_scan_out\\[{chain}\\].u_stage" for chain in (2 * axis, 2 * axis + 1)}
    names = {flop.getName() for flop in held}
    check(len(held) == 9 and hold in names and stages <= names and diameter <= LEAF_DIAMETER_UM,
          f"pwm{axis}: {len(held)} held registers of {len(flops)} in the fan-in, across {diameter:.1f} um (at most {LEAF_DIAMETER_UM:g})")

def is_pin_diode(inst):
    """An antenna cell on the net of a macro pin."""
    if inst.getMaster().getType() != "CORE_ANTENNACELL":
        return False
    net = inst.findITerm("A").getNet()
    return net is not None and any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms())


pins = 0
far = []
for macro in blocks:
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if iterm.getIoType() != "INPUT" or iterm.getSigType() != "SIGNAL" or net is None:
            continue
        driver = net.getFirstOutput()
        if driver is not None and "tie" in driver.getInst().getMaster().getName():
            continue
        pins += 1
        found, x, y = iterm.getAvgXY()
        reach = math.inf
        for other in net.getITerms():
            if other.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                box = other.getInst().getBBox()
                dx = max(box.xMin() - x, 0, x - box.xMax())
                dy = max(box.yMin() - y, 0, y - box.yMax())
                reach = min(reach, (dx + dy) / unit)
        if reach > DIODE_REACH_UM:
            far.append(f"{macro.getName()}/{iterm.getMTerm().getName()}")
check(pins > 0 and not far, f"{pins - len(far)} of {pins} macro input pins driven by logic have a diode within "
      f"{DIODE_REACH_UM:g} um (first without: {far[:3]})")

keep_out = [(inst.getBBox(), HALO_UM * unit) for inst in blocks]
crowded = 0
for inst in insts:
    if not inst.getMaster().isCore() or inst.getName() in capture or is_pin_diode(inst):
        continue
    box = inst.getBBox()
    for macro, halo in keep_out:
        if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
            crowded += 1
            break
check(crowded == 0, f"{crowded} cells other than capture cells and pin diodes inside a macro's halo")

# Scan share, spare flops apart
module_of = spare_modules(block)

flops = [inst.getMaster().getName() for inst in insts if re.match(r"sg13g2_s?df", inst.getMaster().getName())
         and inst.getName() not in module_of]
spare_flops = sum(bool(re.match(r"sg13g2_s?df", inst.getMaster().getName())) for inst in insts
                  if inst.getName() in module_of)
# A cell kept off the chains (the property scan_kept) counts as a plain flop.
scan = sum(inst.getMaster().getName().startswith("sg13g2_sdf") and not odb.dbStringProperty.find(inst, "scan_kept")
           for inst in insts if re.match(r"sg13g2_s?df", inst.getMaster().getName()) and inst.getName() not in module_of)
share = scan / len(flops) if flops else 0.0
print(f"  {spare_flops} spare flops, not counted below")
check(share >= SCAN_SHARE, f"scan flops {scan} of {len(flops)} flops ({100 * share:.1f}%, at least {100 * SCAN_SHARE:g}%)")

check_spares(block, config)

top = block.getDb().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high = [net.getName() for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND") and net.getWire()
        and any(box.getTechLayer() and box.getTechLayer().getRoutingLevel() > top for box in net.getWire().getGeometry())]
check(not high, f"signal nets routed above {TOP_SIGNAL_LAYER}: {len(high)}")

finish()
