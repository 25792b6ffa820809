#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py [FLOORPLAN_ODB [PLACED_ODB]]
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

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_UM = 80.0
HALO_UM = 40.0
MAX_PADS_PER_SIDE = 19
PAD_COUNT = 75
TOP_SIGNAL_LAYER = "Metal5"
SCAN_SHARE = 0.90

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


print(f"settings ({CONFIG})")
config = settings()
check(abs(float(config.get("CORE_UTILIZATION", "0")) * 100 - UTILIZATION_PCT) < 1e-6,
      f"CORE_UTILIZATION = {config.get('CORE_UTILIZATION')} (target {UTILIZATION_PCT / 100:g})")
check(float(config.get("MACRO_CHANNEL", "0")) >= CHANNEL_UM, f"MACRO_CHANNEL = {config.get('MACRO_CHANNEL')} um (at least {CHANNEL_UM:g})")
check(float(config.get("MACRO_HALO", "0")) >= HALO_UM, f"MACRO_HALO = {config.get('MACRO_HALO')} um (at least {HALO_UM:g})")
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
check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, f"utilization {utilization:.2f}% (52 +- 1)")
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

keep_out = [(inst.getBBox(), HALO_UM * unit) for inst in blocks]
crowded = 0
for inst in insts:
    if not inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    for macro, halo in keep_out:
        if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
            crowded += 1
            break
check(crowded == 0, f"{crowded} cells inside a macro's halo")

flops = [inst.getMaster().getName() for inst in insts if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
scan = sum(name.startswith("sg13g2_sdf") for name in flops)
share = scan / len(flops) if flops else 0.0
check(share >= SCAN_SHARE, f"scan flops {scan} of {len(flops)} flops ({100 * share:.1f}%, at least {100 * SCAN_SHARE:g}%)")

top = block.getDb().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high = [net.getName() for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND") and net.getWire()
        and any(box.getTechLayer() and box.getTechLayer().getRoutingLevel() > top for box in net.getWire().getGeometry())]
check(not high, f"signal nets routed above {TOP_SIGNAL_LAYER}: {len(high)}")

print("check_floorplan: " + (f"{len(failures)} failed" if failures else "all passed"))
sys.exit(1 if failures else 0)
