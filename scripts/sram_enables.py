#!/usr/bin/env python3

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

# MACROS
MACROS = [("imem0", "u_imem0", 512), ("imem1", "u_imem1", 512),
          ("sintab", "u_sintab", 256), ("atantab", "u_atantab", 256)]
PROGRAM_MACROS = ("imem0", "imem1")
TABLE_MACROS = ("sintab", "atantab")
MACRO_WORDS = 512
PINS = ("men", "clk", "bist_en", "bist_men", "bist_wen", "bist_ren")
CORE = ("clk", "core_halt", "core_rst_n", "core_asleep", "scan_mode", "host_imem_req", "host_imem_high")

# MARCH C-
MARCH_READS = 5
MARCH_WRITES = 5
MBIST_RUNS = ("tap_bist",)

# Fetch runs up to two words past the last instruction that executes, until
# the redirect of a jump or taken branch resolves in E.
FETCH_AHEAD_WORDS = 2


def banks():
    top = open(os.path.join(ROOT, "rtl", "wigeon.sv")).read()
    return int(re.search(r"parameter\s+int\s+NUM_BANKS\s*=\s*(\d+)", top).group(1))


def macro_list():
    return MACROS + [(f"dmem{bank}", f"g_dmem[{bank}].u_dmem", 256) for bank in range(banks())]


# SIMULATION
def sources():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    models = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in design["macros"]]
    models.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    harness = [os.path.join(HARNESS, name) for name in ("trace.vlt", "cells.v")]
    return harness + models + files + [os.path.join(HARNESS, "sram_enables_top.sv")]


def build(work, force):
    binary = os.path.join(work, "obj", "sim")
    files = sources()
    if not force and os.path.isfile(binary):
        if os.path.getmtime(binary) > max(os.path.getmtime(path) for path in files):
            return binary

    # Build the model at -O0. The bench's main initial block becomes one
    # coroutine of about 245,000 lines, and -O1 takes over twenty minutes on it.
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               f"-I{ROOT}/tb", f"-I{ROOT}/rtl", "--top-module", "sram_enables_top", f"-GNUM_BANKS={banks()}",
               "--Mdir", os.path.join(work, "obj"), "-o", "sim", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1", *files]
    print("building the simulation (about two minutes)", flush=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        sys.exit(f"sram_enables: verilator failed, see {log.name}")
    return binary


def simulate(binary, test, work):
    dump = os.path.join(work, f"{test}.vcd")
    log = os.path.join(work, f"{test}.log")
    if os.path.exists(dump):
        os.remove(dump)
    with open(log, "w") as out:
        subprocess.run([binary, f"+test={test}", f"+period_ns={PERIOD_NS}", f"+dump={dump}"],
                       cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    failure = next((line for line in text.splitlines() if "BENCH FAIL" in line), None)
    if failure:
        return dump, f"bench failed ({failure.strip()}), see {log}"
    if "BENCH PASS" not in text or not os.path.isfile(dump):
        return dump, f"bench did not finish, see {log}"
    return dump, None


# REFERENCE
def hex_words(path):
    return [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]


def program_reach():
    sys.path.insert(0, ROOT)
    from model import iss

    vectors = os.path.join(ROOT, "tb", "vectors")
    reach = {}
    for name in sorted(os.listdir(vectors)):
        if not name.endswith(".prog.hex"):
            continue
        program = name[:-len(".prog.hex")]
        words = hex_words(os.path.join(vectors, name))
        image = words[1:1 + words[0]]
        data = []
        data_file = os.path.join(vectors, f"{program}.data.hex")
        if os.path.isfile(data_file):
            pairs = hex_words(data_file)
            data = [(pairs[1 + 2 * index], pairs[2 + 2 * index]) for index in range(pairs[0])]

        # Programs that wait for the bench stop in WFI or at the limit; the
        # rest of their code still lies inside the image.
        machine = iss.Machine(image, banks(), data)
        machine.strict = False
        highest = [0]
        step = machine.step

        def traced():
            highest[0] = max(highest[0], machine.pc)
            step()

        machine.step = traced
        try:
            ending = machine.run(limit=100000, stop_at_limit=True)
        except Exception as error:
            sys.exit(f"sram_enables: reference model stopped on {program}: {error}")
        last = max(len(image) - 1, highest[0] // 4) + FETCH_AHEAD_WORDS
        reach[program] = (last, machine.retired if ending == "sleep" else 0)
    return reach


# TRACE
def header(vcd):
    codes = {}
    scopes = []
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(scopes[1:] + [words[4]]))
        elif words[0] == "$enddefinitions":
            return codes
    return codes


def count(dump):
    macros = macro_list()
    wanted = list(CORE) + [f"{path}_{pin}" for _, path, _ in macros for pin in PINS]
    with open(dump) as vcd:
        codes = header(vcd)
        present = {name for names in codes.values() for name in names}
        missing = [name for name in wanted if name not in present]
        if missing:
            sys.exit(f"sram_enables: {dump} lacks {', '.join(missing)}")

        fields = ("core_men", "halt_men", "host", "edges", "asleep_edges", "quiet_edges", "stray",
                  "reads", "writes", "ren", "ren_on_write", "mbist")
        counts = {name: dict.fromkeys(fields, 0) for name, _, _ in macros}
        counts.update(cycles=0, running=0, quiet=0, scan=0)
        value = dict.fromkeys(present, "x")
        earlier = {name: "0" for name, _, _ in macros}
        changes = []

        # An edge samples the values from before its own time step.
        def settle():
            new = dict(value)
            for code, level in changes:
                for name in codes.get(code, ()):
                    new[name] = level
            changes.clear()
            if value["clk"] != "0" or new["clk"] != "1":
                value.update(new)
                return
            if value["scan_mode"] != "0":
                counts["scan"] += 1
                value.update(new)
                return

            # CYCLE
            counts["cycles"] += 1
            reset = value["core_rst_n"] != "1"
            halted = not reset and value["core_halt"] == "1"
            asleep = not reset and not halted and value["core_asleep"] == "1"
            running = not (reset or halted or asleep)
            counts["running"] += running
            counts["quiet"] += not running
            accessed = {name: value[f"{path}_men"] == "1" or earlier[name] == "1" for name, path, _ in macros}

            # A host access to either table opens both table clocks.
            for name in TABLE_MACROS:
                accessed[name] = any(accessed[table] for table in TABLE_MACROS)

            # EACH MACRO
            for name, path, _ in macros:
                pin = lambda suffix: value[f"{path}_{suffix}"] == "1"
                tally = counts[name]
                if pin("men") and not reset:
                    tally["halt_men" if halted else "core_men"] += 1
                if name in PROGRAM_MACROS and halted and value["host_imem_req"] == "1":
                    tally["host"] += (value["host_imem_high"] == "1") == (name == "imem1")
                if value[f"{path}_clk"] == "0" and new[f"{path}_clk"] == "1":
                    tally["edges"] += 1
                    tally["asleep_edges"] += asleep

                    # A running core opens every bank clock for a load or store
                    # in E, before the bank is known, so only quiet cycles are held.
                    if not running:
                        tally["quiet_edges"] += 1
                        tally["stray"] += not (accessed[name] or pin("bist_en"))
                if pin("bist_en") and pin("bist_men"):
                    tally["writes" if pin("bist_wen") else "reads"] += 1
                if pin("bist_en") and pin("bist_ren"):
                    tally["ren"] += 1
                    tally["ren_on_write"] += pin("bist_wen")
                if value[f"{path}_bist_en"] == "0" and new[f"{path}_bist_en"] == "1":
                    tally["mbist"] += 1
            for name, path, _ in macros:
                earlier[name] = value[f"{path}_men"]
            value.update(new)

        for line in vcd:
            if line[0] == "#":
                settle()
            elif line[0] in "01xz":
                changes.append((line[1:].strip(), line[0]))
        settle()
    return counts


# BARS
def judge(test, counts, reach):
    last_word = max(last for last, _ in reach.values())
    least_fetches = reach[test][1] if test in reach else 1
    print(f"run {test}: {counts['cycles']} clk cycles, {counts['running']} running, {counts['quiet']} halted, "
          f"asleep or in reset, {counts['scan']} in SCAN_MODE left out; programs fetch words 0 to {last_word}")
    misses = 0
    for name, _, words in macro_list():
        tally = counts[name]
        bars = []
        if name in PROGRAM_MACROS:
            first = MACRO_WORDS * PROGRAM_MACROS.index(name)
            if last_word < first:
                bars.append((f"A_MEN core on {tally['core_men']} (no fetch, 0)", tally["core_men"] == 0))
            else:
                bars.append((f"A_MEN core on {tally['core_men']} (fetches, {least_fetches} to {counts['running']})",
                             least_fetches <= tally["core_men"] <= counts["running"]))
            bars.append((f"halted {tally['halt_men']} (host {tally['host']})", tally["halt_men"] == tally["host"]))
            bars.append((f"clock {tally['edges']}, asleep {tally['asleep_edges']} (0)", tally["asleep_edges"] == 0))
        else:
            bars.append((f"A_MEN {tally['core_men'] + tally['halt_men']}", True))
            bars.append((f"clock {tally['edges']}, quiet {tally['quiet_edges']}, off access {tally['stray']} (0)",
                         tally["stray"] == 0))
        if tally["mbist"] or test in MBIST_RUNS:
            march = words * tally["mbist"]
            bars.append((f"MBIST {tally['mbist']}: reads {tally['reads']} writes {tally['writes']} "
                         f"({MARCH_READS * march} each)",
                         tally["mbist"] > 0 and tally["reads"] == MARCH_READS * march
                         and tally["writes"] == MARCH_WRITES * march))
            bars.append((f"A_BIST_REN {tally['ren']}, on writes {tally['ren_on_write']} (0)",
                         tally["ren"] == tally["reads"] and tally["ren_on_write"] == 0))
        missed = any(not met for _, met in bars)
        misses += missed
        print(f"  {name:8s} " + ", ".join(text for text, _ in bars) + ("  MISS" if missed else "  ok"))
    return misses


def main():
    parser = argparse.ArgumentParser(description="SRAM enables and macro clocks in an RTL simulation")
    parser.add_argument("--runs", default="workload,isa,tap_bist", help="bench runs, comma separated")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "enables"))
    parser.add_argument("--rebuild", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    reach = program_reach()
    binary = build(args.work, args.rebuild)
    misses = 0
    for test in args.runs.split(","):
        dump, trouble = simulate(binary, test, args.work)
        if trouble:
            print(f"run {test}: {trouble}  MISS")
            misses += 1
            continue
        counts = count(dump)
        if counts["cycles"] == 0:
            sys.exit(f"sram_enables: no clk edge in run {test}")
        misses += judge(test, counts, reach)
    print("PASS" if not misses else f"FAIL ({misses} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
