#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
STDCELL = os.path.join(KIT, "libs.ref", "sg13g2_stdcell")
NGSPICE = os.path.join(KIT, "libs.tech", "ngspice")
CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
CORNERS = [
    ("typ", "mos_tt", 1.20, 25, "typ_1p20V_25C"),
    ("slow", "mos_ss", 1.08, 125, "slow_1p08V_125C"),
    ("fast", "mos_ff", 1.32, -40, "fast_1p32V_m40C"),
]
FREQUENCY = 100e6
PLAUSIBLE = (1e-15, 1e-12)
POWER_UNITS = {"1pW": 1.0, "1nW": 1e3, "1uW": 1e6, "1mW": 1e9}


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def kit_path(path):
    return os.path.relpath(path, PDK_ROOT)


def subcircuit(netlist, cell):
    text = open(netlist).read()
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s.*?^\.ends\b.*?$", text, re.I | re.M | re.S)
    if not match:
        fail(f"no subcircuit {cell} in {netlist}")
    return match.group(0)


def liberty_cell(path, cell):
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
    if not unit or unit.group(1) not in POWER_UNITS:
        fail(f"leakage_power_unit missing or unknown in {path}")
    head = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", text, re.M)
    if not head:
        fail(f"no cell {cell} in {path}")
    following = re.compile(r"^\s*cell\s*\(", re.M).search(text, head.end())
    body = text[head.end():following.start() if following else len(text)]
    area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", body, re.M)
    if not area or not leakage:
        fail(f"no area or cell_leakage_power for {cell} in {path}")
    return float(area.group(1)), float(leakage.group(1)) * POWER_UNITS[unit.group(1)]


def simulate(work, models, spiceinit, cell, block, section, volts, celsius):
    os.makedirs(work, exist_ok=True)
    shutil.copy(spiceinit, os.path.join(work, ".spiceinit"))
    deck = os.path.join(work, "deck.sp")
    with open(deck, "w") as out:
        out.write(f"* {cell} {section} {volts} V {celsius} C\n")
        out.write(f".lib {models} {section}\n{block}\n")
        out.write(f".temp {celsius}\n")
        out.write(f"Xdut supply 0 {cell}\n")
        out.write(f"Vsupply supply 0 DC {volts} AC 1\n")
        out.write(".control\n")
        out.write(f"ac lin 1 {FREQUENCY} {FREQUENCY}\n")
        out.write("let capacitance = real(-imag(i(vsupply)) / (2 * pi * frequency))\n")
        out.write("print capacitance\n")
        out.write("op\n")
        out.write(f"let leakage = -i(vsupply) * {volts}\n")
        out.write("print leakage\n")
        out.write(".endc\n.end\n")

    # The kit's .spiceinit loads the PSP OSDI models and expands $PDK_ROOT/$PDK,
    # so it goes into the run folder and both variables are set for ngspice.
    env = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=work, env=env,
                            capture_output=True, text=True, timeout=300)
    log = os.path.join(work, "ngspice.log")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)

    values = {}
    for name in ("capacitance", "leakage"):
        match = re.search(rf"^{name}\s*=\s*([-+\d.eE]+)\s*$", result.stdout, re.M)
        if not match:
            errors = [line for line in open(log) if re.search(r"error|unable", line, re.I)]
            print("".join(errors[:10]), end="", file=sys.stderr)
            fail(f"no {name} in the ngspice output for {cell} {section}, see {log}")
        values[name] = float(match.group(1))
    return values["capacitance"], values["leakage"]


def main():
    parser = argparse.ArgumentParser(description="VDD to VSS capacitance of the kit decap cells")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--models", default=os.path.join(NGSPICE, "models", "cornerMOSlv.lib"))
    parser.add_argument("--netlist", default=os.path.join(STDCELL, "spice", "sg13g2_stdcell.spice"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "decap"))
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "wigeon", "reports",
                                                         "decap_capacitance.txt"))
    args = parser.parse_args()

    # INPUTS
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    spiceinit = os.path.join(NGSPICE, ".spiceinit")
    for path in (args.models, args.netlist, spiceinit):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    models = os.path.abspath(args.models)
    sections = set(re.findall(r"^\s*\.lib\s+(\w+)\s*$", open(models).read(), re.I | re.M))
    corners = [corner for corner in CORNERS if corner[1] in sections]
    if not corners or corners[0][1] != "mos_tt":
        fail(f"no mos_tt section in {models}")
    skipped = [corner[1] for corner in CORNERS if corner not in corners]

    # Take the spice view: its CDL twin uses M cards, while the ngspice kit
    # defines sg13_lv_nmos and sg13_lv_pmos as subcircuits around the PSP model.
    blocks = {cell: subcircuit(args.netlist, cell) for cell in args.cells}

    # SIMULATE
    rows = []
    for cell in args.cells:
        for name, section, volts, celsius, liberty in corners:
            lib = os.path.join(STDCELL, "lib", f"sg13g2_stdcell_{liberty}.lib")
            area, lib_leakage = liberty_cell(lib, cell)
            work = os.path.join(args.work, f"{cell}_{name}")
            capacitance, leakage = simulate(work, models, spiceinit, cell, blocks[cell],
                                            section, volts, celsius)
            if not PLAUSIBLE[0] <= capacitance <= PLAUSIBLE[1]:
                fail(f"{cell} {section}: {capacitance:.4g} F is outside "
                     f"{PLAUSIBLE[0]:g} to {PLAUSIBLE[1]:g} F")
            femto = capacitance * 1e15
            rows.append((cell, f"{name} {section}", f"{volts:.2f}", f"{celsius}", f"{femto:.2f}",
                         f"{area:.4f}", f"{femto / area:.3f}", f"{lib_leakage:.1f}",
                         f"{leakage * 1e12:.1f}"))

    # REPORT
    header = ("cell", "corner", "VDD V", "temp C", "C fF", "area um2", "fF/um2",
              "leak pW lib", "leak pW sim")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = [f"decap capacitance VDD to VSS, AC at {FREQUENCY / 1e6:g} MHz, C = Im(I) / (2 pi f V)"]
    lines.append(f"netlist {kit_path(args.netlist)}")
    lines.append(f"models  {kit_path(models)} with {kit_path(spiceinit)}")
    lines.append(f"liberty {kit_path(os.path.join(STDCELL, 'lib'))}/sg13g2_stdcell_<corner>.lib "
                 f"({', '.join(corner[4] for corner in corners)})")
    if skipped:
        lines.append(f"no model section for {', '.join(skipped)}, corner left out")
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
