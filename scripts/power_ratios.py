#!/usr/bin/env python3
"""Power of the full-load, one-axis and idle workloads from gate-level activity, with the ratios to full load."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
HARNESS = os.path.join(ROOT, "tests", "power")
PERIOD_NS = 8.695
THREADS = 4
# Each workload is a window of one bench run.
WORKLOADS = (("fullload", "workload"), ("partial", "partial"), ("idle", "idle"))
LABELS = {"fullload": "full load", "partial": "one axis", "idle": "idle"}


def make_variable(name):
    """A variable of flow/config.mk, as make expands it."""
    result = subprocess.run(["make", "-s", "-f", "Makefile", f"--eval=print-var: ; @echo $({name})", "print-var"],
                            cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip()


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env).returncode


def fail(message):
    sys.exit(f"power_ratios: {message}")


def newest(paths):
    return max(os.path.getmtime(path) for path in paths)


# NETLIST
WRITE_NETLIST_TCL = """read_db {odb}
write_verilog {netlist}
"""


def write_netlist(odb, work):
    netlist = os.path.join(work, "netlist.v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(odb):
        return netlist
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(WRITE_NETLIST_TCL.format(odb=os.path.abspath(odb), netlist=netlist))
    if run(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log")):
        fail(f"write_verilog failed, see {work}/write_netlist.log")
    return netlist


# CELL MODELS
def liberty_cells(path):
    """Pins, functions and state groups of each cell in a Liberty file."""
    cells = {}
    stack = []
    cell = None
    group = None
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as liberty:
        for line in liberty:
            match = header.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "latch": None}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    group = {"direction": None, "function": None}
                    cell["pins"][name] = group
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    group = {"state": name.split(",")[0].strip()}
                    cell[kind] = group
                else:
                    group = group if len(stack) > 3 else None
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if group is not None and len(stack) == 3:
                match = attribute.match(line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            elif cell is not None and len(stack) == 2:
                match = attribute.match(line)
                if match:
                    cell[match.group(1)] = match.group(2).strip()
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    stack.pop()
                if len(stack) < 3:
                    group = None
                if len(stack) < 2:
                    cell = None
    return cells


def verilog_expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def edge_of(expression):
    """The sensitivity and the condition of an asynchronous pin expression such as !RESET_B."""
    name = expression.strip().lstrip("!").strip("() ")
    return ("negedge" if expression.strip().startswith("!") else "posedge"), name


def cell_model(name, cell):
    inputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    state = cell["ff"] or cell["latch"]
    if state:
        lines.append(f"  reg {state['state']};")
        lines.append(f"  wire {state['state']}N = ~{state['state']};")
    if cell["ff"]:
        ff = cell["ff"]
        clock_edge = "negedge" if ff["clocked_on"].startswith("!") else "posedge"
        events = [f"{clock_edge} {ff['clocked_on'].lstrip('!')}"]
        body = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                edge, pin = edge_of(ff[key])
                events.append(f"{edge} {pin}")
                body.append(f"if ({verilog_expression(ff[key])}) {ff['state']} <= {value};")
        body.append(f"{ff['state']} <= {verilog_expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + " else ".join(body))
    elif cell["latch"]:
        latch = cell["latch"]
        body = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in latch:
                body.append(f"if ({verilog_expression(latch[key])}) {latch['state']} = {value};")
        body.append(f"if ({verilog_expression(latch['enable'])}) {latch['state']} = {verilog_expression(latch['data_in'])};")
        lines.append("  always_latch")
        lines.append("    " + " else ".join(body))
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            return None
        function = {"0": "1'b0", "1": "1'b1"}.get(function, function)
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(netlist, work):
    """Models of the netlist's cells from the slow Liberty; cells.v covers the clock gate, the pads and the kit cells of the RTL."""
    text = open(netlist).read()
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    masters = set(instances) - {"module", "input", "output", "inout", "wire", "assign"}
    known = set(re.findall(r"^module\s+(\w+)", open(os.path.join(HARNESS, "cells.v")).read(), re.M))
    known |= {name for name in masters if name.startswith("RM_IHPSG13")}
    cells = liberty_cells(STDCELL_LIB)
    models = []
    for master in sorted(masters - known):
        model = cell_model(master, cells[master]) if master in cells else None
        if model is None:
            # Physical cells (fillers, corners, bond pads) carry no logic.
            body = re.search(rf"^\s*{re.escape(master)}\s+\S+\s*\((.*?)\);", text, re.M | re.S)
            pins = sorted(set(re.findall(r"\.(\w+)\(", body.group(1)))) if body else []
            model = f"module {master} ({', '.join(f'input wire {pin}' for pin in pins)});\nendmodule"
        models.append(model)
    # The file is left alone when unchanged, so the simulation is not rebuilt.
    path = os.path.join(work, "liberty_cells.v")
    text = "`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n"
    if not os.path.isfile(path) or open(path).read() != text:
        with open(path, "w") as out:
            out.write(text)
    return path, sorted(masters)


# SIMULATION
def bench_files():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    return design, [os.path.join(ROOT, path) for path in design["bench"]["files"]]


def build(work, name, files, extra):
    binary = os.path.join(work, name, "sim")
    if os.path.isfile(binary) and os.path.getmtime(binary) > newest(files):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               f"-I{ROOT}/tb", f"-I{ROOT}/rtl", "--top-module", "power_top",
               "--Mdir", os.path.join(work, name), "-o", "sim", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *extra, *files]
    print(f"building the {name} simulation", flush=True)
    if run(command, os.path.join(work, f"{name}_build.log")):
        fail(f"verilator failed, see {work}/{name}_build.log")
    return binary


def simulate(binary, test, name, log, dump=None, start_ns=None):
    command = [binary, f"+test={test}", f"+period_ns={PERIOD_NS}"]
    if dump:
        command += [f"+dump={dump}", f"+dump_start_ns={start_ns}"]
    run(command, log)
    return bench_result(test, name, log)


def bench_result(test, name, log):
    if not os.path.isfile(log):
        fail(f"no log {log}")
    text = open(log).read()
    window = []
    for edge in ("start", "end"):
        figures = re.findall(rf"^FIGURE {name}_{edge}_ns (\d+)\s*$", text, re.M)
        if not figures:
            fail(f"run {test} printed no FIGURE {name}_{edge}_ns, see {log}")
        if len(figures) > 1:
            fail(f"run {test} printed FIGURE {name}_{edge}_ns {len(figures)} times, see {log}")
        window.append(int(figures[0]))
    if window[1] <= window[0]:
        fail(f"run {test}: window {name} ends at {window[1]} ns, not after its start at {window[0]} ns, see {log}")
    if any("BENCH FAIL" in line for line in text.splitlines()):
        verdict = "bench failed"
    elif "BENCH PASS" in text:
        verdict = "bench passed"
    else:
        verdict = "bench did not finish"
    return window, verdict


# The bench's real variables are left out, because OpenSTA's read_vcd stops
# on their values (stoll).
def cut_dump(raw, window_dump, end_ns):
    """Copy the dump up to the end of the window and close it there."""
    with open(raw) as source, open(window_dump, "w") as out:
        header = []
        for line in source:
            if not line.lstrip().startswith("$var real"):
                out.write(line)
            header.append(line)
            if "$enddefinitions" in line:
                break
        number, unit = re.search(r"\$timescale\s+(\d+)\s*(\w+)", " ".join(header)).groups()
        scale_ps = int(number) * {"fs": 0.001, "ps": 1, "ns": 1000}[unit]
        end = round(end_ns * 1000 / scale_ps)
        for line in source:
            if line.startswith("#") and int(line[1:]) > end:
                break
            if not line.startswith("r"):
                out.write(line)
        out.write(f"#{end}\n")
    os.remove(raw)


# POWER
POWER_TCL = """read_db {odb}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
source flow/rc.tcl
kit_rc
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"}} {{
    set routed 1
    break
  }}
}}
# The extraction must go through a SPEF file, because extract_parasitics
# alone leaves the timer without wire parasitics.
if {{"{spef}" ne ""}} {{
  read_spef {spef}
  puts "PARASITICS SPEF [file tail {spef}]"
}} elseif {{$routed}} {{
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef {work}/extracted.spef
  read_spef {work}/extracted.spef
  puts "PARASITICS extracted"
}} else {{
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}}

read_vcd -scope {scope} {vcd}
report_activity_annotation

# Standard cells only, by their library, so macros, pads and bond pads drop out.
set standard {{}}
foreach cell [get_lib_cells sg13g2_stdcell_*/*] {{
  dict set standard [get_name $cell] 1
}}
set scene [sta::cmd_scene]
set sums {{0 0 0 0}}
set counted 0
foreach inst [get_cells *] {{
  if {{![dict exists $standard [get_property $inst ref_name]]}} {{
    continue
  }}
  set sums [lmap sum $sums value [sta::instance_power $inst $scene] {{expr {{$sum + $value}}}}]
  incr counted
}}
puts "CELLS $counted"
puts "POWER [join $sums]"
set table [open {work}/instances_{name}.tsv w]
foreach inst [get_cells *] {{
  set ref [get_property $inst ref_name]
  if {{[dict exists $standard $ref]}} {{
    puts $table "[get_full_name $inst]\t$ref\t[join [sta::instance_power $inst $scene] \\t]"
  }}
}}
close $table
report_power
"""


def measure(name, odb, vcd, spef, scope, work):
    script = os.path.join(work, f"power_{name}.tcl")
    with open(script, "w") as out:
        out.write(POWER_TCL.format(odb=os.path.abspath(odb), libs=make_variable("SLOW_LIBS"), spef=spef or "",
                                   scope=scope, vcd=vcd, work=work, name=name))
    log = os.path.join(work, f"power_{name}.log")
    environment = dict(os.environ, PLATFORM_DIR=make_variable("PLATFORM_DIR"), TECH_LEF=make_variable("TECH_LEF"))
    if run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", script], log, env=environment):
        fail(f"power run {name} failed, see {log}")
    return read_power_log(name, log)


def read_power_log(name, log):
    if not os.path.isfile(log):
        fail(f"no log {log}")
    text = open(log).read()
    power = re.search(r"^POWER (\S+) (\S+) (\S+) (\S+)", text, re.M)
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M)
    cells = re.search(r"^CELLS (\d+)", text, re.M)
    if not power or not parasitics or not cells:
        fail(f"power run {name} printed no figure, see {log}")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing or int(annotated.group(1)) < 10 * int(missing.group(1)):
        fail(f"power run {name}: the dump annotated too few pins, see {log}")

    # report_power groups
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not match:
            fail(f"power run {name}: report_power gave no {group} line, see {log}")
        groups[group] = [float(value) for value in match.groups()]

    internal, switching, leakage, total = (float(value) for value in power.groups())
    return {"internal": internal, "switching": switching, "leakage": leakage, "total": total,
            "annotated": int(annotated.group(1)), "parasitics": parasitics.group(1), "cells": int(cells.group(1)),
            "groups": groups}


# GROUPS
def cell_kinds(cells):
    """Clock gates and state-holding cells among the Liberty's cells."""
    gates = {name for name, cell in cells.items() if "clock_gating_integrated_cell" in cell}
    flops = {name for name, cell in cells.items() if (cell["ff"] or cell["latch"]) and name not in gates}
    return gates, flops


def split(table, gates, flops):
    """Dynamic power of each group of standard cells and their leakage, in watts, from an instance table."""
    if not os.path.isfile(table):
        fail(f"no instance table {table}")
    sums = dict.fromkeys(GROUPS, 0.0)
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table} line {number}: not instance, cell and four power figures")
        name, ref = fields[0].lstrip("\\"), fields[1]
        # The tree's buffers are found by the names that the clock tree step gives them.
        if name.startswith("clkbuf_delay_"):
            group = "delay"
        elif name.startswith("clkbuf_"):
            group = "tree"
        elif ref in gates:
            group = "gates"
        elif ref in flops:
            group = "flops"
        else:
            group = "logic"
        sums[group] += internal + switching
        sums["leakage"] += leakage
    return sums


GROUPS = ("tree", "delay", "gates", "flops", "logic", "leakage")
ROWS = (("tree", "clock tree buffers"), ("delay", "clock tree delay buffers"), ("gates", "clock gates"),
        ("flops", "flops"), ("logic", "logic"), ("leakage", "standard-cell leakage"),
        ("standard", "standard cells"), ("sram_dynamic", "SRAMs"), ("sram_leakage", "SRAM leakage"),
        ("macro", "macros"), ("pad", "pads"), ("total", "total"))


def summary_rows(result, sums):
    """The lines of the summary in watts, checked against report_power's groups."""
    groups = result["groups"]
    rows = dict(sums)
    rows["standard"] = sum(sums.values())
    rows["sram_dynamic"] = groups["Macro"][0] + groups["Macro"][1]
    rows["sram_leakage"] = groups["Macro"][2]
    rows["macro"] = groups["Macro"][3]
    rows["pad"] = groups["Pad"][3]
    rows["total"] = groups["Total"][3]
    misses = []
    standard = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
    clock = sums["tree"] + sums["delay"] + sums["gates"]
    checks = (("standard cells", rows["standard"], standard), ("standard cells", rows["standard"], result["total"]),
              ("clock network", clock, groups["Clock"][0] + groups["Clock"][1]),
              ("total", rows["standard"] + rows["macro"] + rows["pad"], rows["total"]))
    # report_power prints three figures, so 2% is allowed.
    for label, ours, reported in checks:
        if abs(ours - reported) > 0.02 * reported:
            misses.append(f"{label}: {ours * 1e3:.3f} mW summed here, {reported * 1e3:.3f} mW reported")
    return rows, misses


def write_summary(results, work):
    names = [name for name, _ in WORKLOADS]
    full = results["fullload"]["rows"]["standard"]
    lines = [f"{'mW':28s}" + "".join(f"{LABELS[name]:>11s}" for name in names)]
    for key, label in ROWS:
        lines.append(f"{label:28s}" + "".join(f"{results[name]['rows'][key] * 1e3:11.3f}" for name in names))
    lines.append(f"{'standard cells, % of full':28s}"
                 + "".join(f"{100 * results[name]['rows']['standard'] / full:11.2f}" for name in names))
    with open(os.path.join(work, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "summary.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group"] + [LABELS[name] + " mW" for name in names])
        for key, label in ROWS:
            writer.writerow([label] + [f"{results[name]['rows'][key] * 1e3:.3f}" for name in names])
        writer.writerow(["standard cells, % of full"]
                        + [f"{100 * results[name]['rows']['standard'] / full:.2f}" for name in names])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate-level netlist (default: written from the database)")
    parser.add_argument("--odb", help="database (default: build/wigeon/6_final.odb)")
    parser.add_argument("--spef", help="parasitics (default: the SPEF beside the database, else extracted if routed, "
                        "else a placement estimate)")
    parser.add_argument("--idle-pct", type=float, default=15.0, help="limit on idle against full load")
    parser.add_argument("--axis-pct", type=float, default=45.0, help="limit on one axis against full load")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "pv", "power"))
    parser.add_argument("--report-only", action="store_true",
                        help="report from the logs and instance tables already in the work folder")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    gates, flops = cell_kinds(liberty_cells(STDCELL_LIB))
    if not gates or not flops:
        fail(f"no clock gate or no flop found in {STDCELL_LIB}")
    odb = args.odb or os.path.join(ROOT, "build", "wigeon", "6_final.odb")
    if args.report_only:
        results = {}
        for name, test in WORKLOADS:
            window, _ = bench_result(test, name, os.path.join(args.work, f"{test}_rtl.log"))
            gate_window, verdict = bench_result(test, name, os.path.join(args.work, f"{test}_gate.log"))
            if gate_window != window:
                fail(f"run {test}: gate-level window {gate_window} differs from the RTL's {window}")
            results[name] = read_power_log(name, os.path.join(args.work, f"power_{name}.log"))
            results[name].update(window=window, verdict=verdict)
        return report(results, gates, flops, odb, args)

    if not os.path.isfile(odb):
        fail(f"{odb} not found; name a 4_cts.odb or 3_place.odb with --odb")
    spef = args.spef
    if spef is None and os.path.isfile(os.path.splitext(odb)[0] + ".spef"):
        spef = os.path.splitext(odb)[0] + ".spef"
    netlist = args.netlist or write_netlist(odb, args.work)
    models, masters = write_models(netlist, args.work)

    # BUILDS
    design, bench = bench_files()
    sram = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in design["macros"]]
    sram.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    top = os.path.join(HARNESS, "power_top.sv")
    rtl = build(args.work, "rtl", [os.path.join(HARNESS, "cells.v")] + sram
                + [os.path.join(ROOT, path) for path in design["files"]] + bench + [top], [])

    # WINDOWS
    # The RTL runs go first, so that a missing window figure stops the script
    # before the long gate-level build.
    windows = {}
    for name, test in WORKLOADS:
        windows[name] = simulate(rtl, test, name, os.path.join(args.work, f"{test}_rtl.log"))

    # GATE-LEVEL BUILD
    # Verilator leaves names with a leading underscore (_90798_) out of the
    # trace unless told, and most of the netlist's cells are named so.
    gate = build(args.work, "gate", [os.path.join(HARNESS, "gate_trace.vlt"), os.path.join(HARNESS, "cells.v"),
                                     models] + sram + [netlist] + bench + [top], ["--trace", "--trace-underscore"])

    # ACTIVITY
    results = {}
    for name, test in WORKLOADS:
        window, rtl_verdict = windows[name]
        vcd = os.path.join(args.work, f"{name}.vcd")
        log = os.path.join(args.work, f"{test}_gate.log")
        if os.path.isfile(vcd) and os.path.getmtime(vcd) > os.path.getmtime(gate):
            gate_window, verdict = bench_result(test, name, log)
        else:
            raw = os.path.join(args.work, f"{name}_raw.vcd")
            gate_window, verdict = simulate(gate, test, name, log, raw, window[0])
            cut_dump(raw, vcd, window[1])
        if gate_window != window:
            fail(f"run {test}: gate-level window {gate_window} differs from the RTL's {window}")
        print(f"{LABELS[name]}: run {test}, window {window[0]} to {window[1]} ns, RTL {rtl_verdict}, "
              f"gate level {verdict}", flush=True)
        results[name] = measure(name, odb, vcd, spef, "power_top/bench/dut", args.work)
        results[name].update(window=window, verdict=verdict)
    return report(results, gates, flops, odb, args)


def report(results, gates, flops, odb, args):
    misses = []
    for name, _ in WORKLOADS:
        sums = split(os.path.join(args.work, f"instances_{name}.tsv"), gates, flops)
        results[name]["rows"], differences = summary_rows(results[name], sums)
        misses += [f"{LABELS[name]}: {difference}" for difference in differences]

    # RUNS
    print(f"power at slow_1p08V_125C, {os.path.basename(odb)}, {results['fullload']['parasitics']}, "
          f"gate-level activity")
    print(f"{'workload':10s} {'run':9s} {'window ns':>19s} {'cells':>6s} {'pins':>7s} {'internal mW':>12s} "
          f"{'switching mW':>13s} {'leakage mW':>11s} {'total mW':>9s}")
    for name, test in WORKLOADS:
        result = results[name]
        window = f"{result['window'][0]}-{result['window'][1]}"
        print(f"{LABELS[name]:10s} {test:9s} {window:>19s} {result['cells']:6d} {result['annotated']:7d} "
              f"{result['internal'] * 1e3:12.3f} {result['switching'] * 1e3:13.3f} {result['leakage'] * 1e3:11.3f} "
              f"{result['total'] * 1e3:9.3f}")
    print()
    for line in write_summary(results, args.work):
        print(line)
    print(f"summary written to {os.path.join(args.work, 'summary.txt')} and summary.csv")
    print()

    # RATIOS
    full = results["fullload"]["total"]
    axis = 100 * results["partial"]["total"] / full
    idle = 100 * results["idle"]["total"] / full
    if axis > args.axis_pct:
        misses.append(f"one axis {axis:.2f}% of full load, over {args.axis_pct:g}%")
    if idle > args.idle_pct:
        misses.append(f"idle {idle:.2f}% of full load, over {args.idle_pct:g}%")
    for name, test in WORKLOADS:
        if results[name]["verdict"] != "bench passed":
            misses.append(f"run {test}: {results[name]['verdict']}")
    print(f"standard cells: full load {full * 1e3:.3f} mW, one axis / full {axis:.2f}% (limit {args.axis_pct:g}%), "
          f"idle / full {idle:.2f}% (limit {args.idle_pct:g}%)")
    for miss in misses:
        print(f"FAIL {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
