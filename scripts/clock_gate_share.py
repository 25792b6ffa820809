#!/usr/bin/env python3
"""Share of flops whose clock passes a clock-gate cell, on a mapped netlist.

Usage: clock_gate_share.py [NETLIST] [--top NAME] [--min-share 0.90] [--depth 2]
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
IO_LIBERTY = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_typ_1p20V_25C.lib")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = []
        self.storage = None
        self.clock_gate = False
        self.enable_pins = []

    @property
    def passes_clock(self):
        # Buffers, inverters and delay cells: one input, one output that is it or its inverse.
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.storage or self.clock_gate:
            return False
        pin = self.inputs[0]
        function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())))
        return function in (pin, f"!{pin}", f"{pin}'")


def read_liberty(path):
    text = open(path).read()
    cells = {}
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for number, head in enumerate(heads):
        end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
        body = text[head.end():end]
        cell = Cell(head.group(1))
        cell.clock_gate = "clock_gating_integrated_cell" in body
        for group in ("ff", "latch"):
            if re.search(rf"^\s*{group}\s*\(", body, re.M):
                cell.storage = group
        for expression in re.findall(r"^\s*(?:clocked_on|enable)\s*:\s*\"([^\"]+)\"", body, re.M):
            cell.clock_pins += [pin for pin in re.findall(r"\w+", expression) if pin not in cell.clock_pins]
        pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
        for index, pin in enumerate(pins):
            pin_end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
            if direction and direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
                if re.search(r"clock_gate_enable_pin\s*:\s*\"?true", pin_body):
                    cell.enable_pins.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                cell.outputs[pin.group(1)] = function.group(1) if function else ""
        cells[cell.name] = cell
    return cells


def netlist_json(netlist, top, work):
    text = open(netlist).read()
    libraries = [LIBERTY, IO_LIBERTY]
    for macro in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))):
        libraries.append(SRAM_LIBERTY.format(macro))
    output = os.path.join(work, "netlist.json")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {netlist}",
               f"hierarchy -top {top}" if top else "hierarchy -auto-top",
               "flatten",
               f"write_json {output}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"clock_gate_share: yosys failed\n{result.stderr[-2000:]}")
    design = json.load(open(output))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    return design["modules"][tops[0]]


def prefix(name, depth):
    path = name.lstrip("\\").split("$")[0].split(".")[:-1]
    return ".".join(path[:depth]) if path else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/wigeon/synth.v"))
    parser.add_argument("--top", help="top module (default: found by yosys)")
    parser.add_argument("--min-share", type=float, default=0.90)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in the group names")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "clock_gate"))
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"clock_gate_share: no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    library = read_liberty(LIBERTY)
    module = netlist_json(args.netlist, args.top, tempfile.mkdtemp(dir=args.work))

    # DRIVERS
    drivers = {}
    for name, instance in module["cells"].items():
        for port, bits in instance["connections"].items():
            if instance.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)

    # CLOCK PATHS
    def source(bit):
        # Walks back through buffers and inverters to the first other driver.
        seen = set()
        while bit in drivers and bit not in seen:
            seen.add(bit)
            name, port = drivers[bit]
            cell = library.get(module["cells"][name]["type"])
            if cell is None or not cell.passes_clock:
                return name
            bit = module["cells"][name]["connections"][cell.inputs[0]][0]
        return None

    # A gate whose enable is tied high, such as the free-running root gate,
    # passes every clock edge and saves nothing.
    def always_on(gate):
        instance = module["cells"][gate]
        for pin in library[instance["type"]].enable_pins:
            bit = instance["connections"][pin][0]
            tie = drivers.get(bit)
            if bit != "1" and not (tie and module["cells"][tie[0]]["type"].startswith("sg13g2_tiehi")):
                return False
        return bool(library[instance["type"]].enable_pins)

    flops = collections.Counter()
    gated = 0
    ungated = collections.defaultdict(collections.Counter)
    roots = collections.Counter()
    for name, instance in module["cells"].items():
        cell = library.get(instance["type"])
        if cell is None or cell.storage is None:
            continue
        flops[instance["type"]] += 1
        driver = source(instance["connections"][cell.clock_pins[0]][0])
        driver_type = module["cells"][driver]["type"] if driver else ""
        if driver_type in library and library[driver_type].clock_gate and not always_on(driver):
            gated += 1
        elif driver_type in library and library[driver_type].clock_gate:
            ungated[prefix(name, args.depth)][instance["type"]] += 1
            roots[f"{driver} ({driver_type}, enable tied high)"] += 1
        else:
            ungated[prefix(name, args.depth)][instance["type"]] += 1
            roots[f"{driver or 'port or constant'} ({driver_type or '-'})"] += 1

    # REPORT
    total = sum(flops.values())
    if total == 0:
        sys.exit("clock_gate_share: no flops in the netlist")
    share = gated / total
    print(f"netlist {args.netlist}")
    print("flops by cell: " + ", ".join(f"{kind} {count}" for kind, count in sorted(flops.items())))
    print(f"gated {gated} of {total} flops, {100 * share:.2f}% (target {100 * args.min_share:.0f}%)")
    print("ungated flops by hierarchy:")
    for group, kinds in sorted(ungated.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {sum(kinds.values()):6d}  {group}")
    print("clock sources of the ungated flops:")
    for root, count in roots.most_common(10):
        print(f"  {count:6d}  {root}")
    if share < args.min_share:
        print("FAIL: share below target")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
