#!/usr/bin/env python3
import math
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLACED = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/wigeon/3_place.odb"))
SPARE_KINDS = {"NAND2": r"sg13g2_nand2_", "NOR2": r"sg13g2_nor2_", "inverter": r"sg13g2_inv_", "flop": r"sg13g2_s?df"}
GRID_LINE = re.compile(r"^  (ok  |FAIL) (\d+) of (\d+) logic cells within .* \((\d+) beyond")


def kind_reach_um():
    for line in open(os.path.join(ROOT, "flow/config.mk")):
        if match := re.match(r"export\s+SPARE_KIND_REACH\s*[:?]?=\s*(\S+)", line):
            return float(match[1])
    sys.exit("spare_fault: SPARE_KIND_REACH is not set in flow/config.mk")


def centre(inst, unit):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit


def is_logic(inst, module_of):
    master = inst.getMaster()
    return (master.isCore() and master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP",
                                                         "CORE_TIEHIGH", "CORE_TIELOW")
            and not re.match(r"sg13g2_(tie|fill|decap|tap|antenna)", master.getName()) and inst.getName() not in module_of)


def run_check(database):
    result = subprocess.run(["openroad", "-no_init", "-exit", "-python", CHECK, "--spares", database],
                            cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    grid = next((match for line in lines if (match := GRID_LINE.match(line))), None)
    return result.returncode, grid, lines


def stranded_by(module, spares, logic, reach):
    """Logic cells whose only spare of some kind within reach is in this module."""
    own = [(x, y) for owner, _, x, y in spares if owner == module]
    x0, x1 = min(x for x, _ in own) - reach, max(x for x, _ in own) + reach
    y0, y1 = min(y for _, y in own) - reach, max(y for _, y in own) + reach
    found = []
    for name, (x, y) in logic:
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        for kind in SPARE_KINDS:
            near = {owner for owner, spare_kind, sx, sy in spares
                    if spare_kind == kind and math.hypot(sx - x, sy - y) <= reach}
            if near == {module}:
                found.append(name)
                break
    return found


def main():
    reach = kind_reach_um()
    db = odb.dbDatabase.create()
    odb.read_db(db, PLACED)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    # SPARE CELLS AND LOGIC
    module_of = {}
    for inst in block.getInsts():
        if (prop := odb.dbStringProperty.find(inst, "spare")) is not None:
            module_of[inst.getName()] = prop.getValue()
    spares = []
    for inst in block.getInsts():
        for kind, pattern in SPARE_KINDS.items():
            if inst.getName() in module_of and re.match(pattern, inst.getMaster().getName()):
                spares.append((module_of[inst.getName()], kind, *centre(inst, unit)))
    # Leave out held cells: channel capture registers among them have a longer reach.
    logic = [(inst.getName(), centre(inst, unit)) for inst in block.getInsts()
             if is_logic(inst, module_of) and odb.dbBoolProperty.find(inst, "held") is None]
    if not spares or not logic:
        print(f"spare_fault: {len(spares)} spare cells and {len(logic)} logic cells in {PLACED}")
        return 1

    # MODULE TO REMOVE
    # Try modules nearest the middle of the logic first.
    middle_x = sum(x for _, (x, _) in logic) / len(logic)
    middle_y = sum(y for _, (_, y) in logic) / len(logic)
    members = {}
    for module, _, x, y in spares:
        members.setdefault(module, []).append((x, y))
    offsets = {module: math.hypot(sum(x for x, _ in points) / len(points) - middle_x,
                                  sum(y for _, y in points) / len(points) - middle_y)
               for module, points in members.items()}
    victim, stranded = None, []
    for module in sorted(offsets, key=offsets.get):
        if stranded := stranded_by(module, spares, logic, reach):
            victim = module
            break
    if victim is None:
        print(f"spare_fault: no module is the only one within {reach:g} um of any logic cell")
        return 1
    print(f"removing {victim}: {len(stranded)} logic cells have it as their only spare of some kind within {reach:g} um "
          f"(first: {stranded[:3]})")

    # FAULTED COPY
    doomed = [inst for inst in block.getInsts() if module_of.get(inst.getName()) == victim]
    nets = {iterm.getNet() for inst in doomed for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
    # Clear dont_touch first: placement sets it on the gates, ties and tie nets, and destroy refuses them.
    for net in nets:
        net.setDoNotTouch(False)
    for inst in doomed:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for net in nets:
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet.destroy(net)
    print(f"  {len(doomed)} cells and {len(nets)} tie nets destroyed")

    with tempfile.TemporaryDirectory(prefix="spare_fault_") as work:
        faulted = os.path.join(work, "faulted.odb")
        odb.write_db(db, faulted)

        # BOTH CHECKS
        base_code, base_grid, base_lines = run_check(PLACED)
        code, grid, lines = run_check(faulted)

    reasons = []
    if base_grid is None or grid is None:
        reasons.append("check_floorplan --spares printed no grid line")
    else:
        print(f"unmodified: {base_grid.string.strip()}")
        print(f"without {victim}: {grid.string.strip()}")
        if base_code != 0 or base_grid[1] != "ok  ":
            failed = [line.strip() for line in base_lines if line.startswith("  FAIL")]
            reasons.append(f"the unmodified database failed the spare check (exit {base_code}: {failed})")
        if code == 0 or grid[1] != "FAIL":
            reasons.append(f"the copy without {victim} passed the grid check (exit {code})")
        elif int(grid[4]) < len(stranded):
            reasons.append(f"{grid[4]} logic cells beyond reach without {victim}, expected at least {len(stranded)}")
    print("spare_fault: " + ("passed: the grid check caught the missing module" if not reasons else "; ".join(reasons)))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
