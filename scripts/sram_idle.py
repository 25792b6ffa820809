#!/usr/bin/env python3
"""Duty of each SRAM macro's A_MEN over the bench's idle window, in an RTL simulation.

Usage: sram_idle.py [--max-pct 5] [--judge idle] [--compare workload] [--work DIR] [--rebuild]
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
HARNESS = os.path.join(ROOT, "tests", "power")
PERIOD_NS = 8.695
THREADS = 4


def sources():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    models = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in design["macros"]]
    models.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    harness = [os.path.join(HARNESS, name) for name in ("trace.vlt", "cells.v")]
    return harness + models + files + [os.path.join(HARNESS, "sram_idle_top.sv")]


def build(work, force):
    binary = os.path.join(work, "obj", "sim")
    files = sources()
    top = open(os.path.join(ROOT, "rtl", "wigeon.sv")).read()
    banks = re.search(r"parameter\s+int\s+NUM_BANKS\s*=\s*(\d+)", top).group(1)
    if not force and os.path.isfile(binary):
        if os.path.getmtime(binary) > max(os.path.getmtime(path) for path in files):
            return binary
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               f"-I{ROOT}/tb", f"-I{ROOT}/rtl", "--top-module", "sram_idle_top", f"-GNUM_BANKS={banks}",
               "--Mdir", os.path.join(work, "obj"), "-o", "sim", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *files]
    print("building the simulation (several minutes)", flush=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"sram_idle: verilator failed, see {log.name}")
    return binary


def simulate(binary, test, work):
    dump = os.path.join(work, f"{test}.vcd")
    log = os.path.join(work, f"{test}.log")
    with open(log, "w") as out:
        subprocess.run([binary, f"+test={test}", f"+period_ns={PERIOD_NS}", f"+dump={dump}"],
                       cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    window = []
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {test}_{edge}_ns (\d+)", text, re.M)
        if not match:
            sys.exit(f"sram_idle: run {test} printed no FIGURE {test}_{edge}_ns, see {log}")
        window.append(int(match.group(1)))
    failure = next((line for line in text.splitlines() if "BENCH FAIL" in line), None)
    if failure:
        verdict = f"bench failed ({failure.strip()})"
    elif "BENCH PASS" in text:
        verdict = "bench passed"
    else:
        verdict = "bench did not finish"
    return dump, window, verdict


def duty(dump, start_ns, end_ns):
    codes = {}
    macros = []
    scale_ps = 1
    with open(dump) as vcd:
        scopes = []
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                value = " ".join(words[1:-1]) if len(words) > 2 else next(vcd).strip()
                number, unit = re.match(r"(\d+)\s*(\w+)", value).groups()
                scale_ps = int(number) * {"fs": 0.001, "ps": 1, "ns": 1000}[unit]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                signal = words[4]
                if len(scopes) == 1 and signal == "clk":
                    codes.setdefault(words[3], []).append("clk")
                elif signal.endswith(("_men", "_clk")):
                    macro = ".".join(scopes[1:] + [signal[:-4]])
                    if macro not in macros:
                        macros.append(macro)
                    codes.setdefault(words[3], []).append((macro, signal[-3:]))
            elif words[0] == "$enddefinitions":
                break
        if not macros or not any("clk" in names for names in codes.values()):
            sys.exit(f"sram_idle: no bench clock or macro probe in {dump}")

        # An edge samples the values from before its own time step.
        value = {name: "x" for names in codes.values() for name in names}
        cycles = 0
        enabled = dict.fromkeys(macros, 0)
        accesses = dict.fromkeys(macros, 0)
        time_ns = 0.0
        changes = []

        def settle():
            nonlocal cycles
            new = dict(value)
            for code, level in changes:
                for name in codes.get(code, ()):
                    new[name] = level
            if start_ns <= time_ns < end_ns:
                if value["clk"] == "0" and new["clk"] == "1":
                    cycles += 1
                    for macro in macros:
                        enabled[macro] += value[(macro, "men")] == "1"
                for macro in macros:
                    pin = (macro, "clk")
                    if value[pin] == "0" and new[pin] == "1" and value[(macro, "men")] == "1":
                        accesses[macro] += 1
            value.update(new)
            changes.clear()

        for line in vcd:
            if line[0] == "#":
                settle()
                time_ns = int(line[1:]) * scale_ps / 1000.0
                if time_ns >= end_ns:
                    break
            elif line[0] in "01xz":
                changes.append((line[1:].strip(), line[0]))
        settle()
    return cycles, enabled, accesses


def report(test, window, verdict, cycles, enabled, accesses, limit):
    print(f"run {test}: window {window[0]} to {window[1]} ns, {cycles} clk cycles, {verdict}")
    print(f"  {'macro':18s} {'A_MEN cycles':>12s} {'duty %':>8s} {'accesses':>9s}")
    worst = 0.0
    for macro in enabled:
        share = 100.0 * enabled[macro] / cycles
        worst = max(worst, share)
        mark = "" if share < limit else "  over"
        print(f"  {macro:18s} {enabled[macro]:12d} {share:8.3f} {accesses[macro]:9d}{mark}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--max-pct", type=float, default=5.0, help="limit on each macro's A_MEN duty")
    parser.add_argument("--judge", default="idle", help="bench run held to the limit")
    parser.add_argument("--compare", default="workload", help="bench run printed for comparison, or none")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power"))
    parser.add_argument("--rebuild", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.rebuild)
    runs = [args.judge] + ([args.compare] if args.compare not in ("none", args.judge) else [])
    worst = 0.0
    for test in runs:
        dump, window, verdict = simulate(binary, test, args.work)
        cycles, enabled, accesses = duty(dump, *window)
        if cycles == 0:
            sys.exit(f"sram_idle: no clk edge in the {test} window")
        share = report(test, window, verdict, cycles, enabled, accesses, args.max_pct)
        if test == args.judge:
            worst = share
    print(f"worst A_MEN duty in {args.judge}: {worst:.3f}% (limit under {args.max_pct}%)")
    if worst >= args.max_pct:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
