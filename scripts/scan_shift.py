#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched chip in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys

from kit_models import delayed_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
IO_MODEL = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
HARNESS = os.path.join(ROOT, "tests", "scan", "scan_tb.sv")
THREADS = 4


def run(command, log_path, **options):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options)
    return result.returncode


def flow_environment(build_dir, report_dir):
    # The settings come from the Makefile's own exports, so a standalone run
    # reads the same libraries and platform as the flow.
    rule = "scan-shift-env:\n\t@env\n"
    result = subprocess.run(["make", "-s", "-f", "Makefile", "-f", "-", "scan-shift-env"], input=rule,
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"scan_shift: make did not give the flow settings\n{result.stderr}")
    environment = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    environment.update(BUILD_DIR=build_dir, REPORT_DIR=report_dir)
    return environment


def stitch(odb, work):
    # STITCH A COPY
    copy = os.path.join(work, "3_place.odb")
    shutil.copy2(odb, copy)
    reports = os.path.join(work, "reports")
    os.makedirs(reports, exist_ok=True)
    stitched = os.path.join(work, "3_place_scan.odb")
    environment = flow_environment(work, reports)
    environment.update(STITCH_ODB=copy, STITCH_OUT=stitched)
    log = os.path.join(work, "stitch.log")
    command = ["openroad", "-no_init", "-threads", str(THREADS), "-exit", "flow/stitch.tcl"]
    if run(command, log, cwd=ROOT, env=environment) != 0:
        print("".join(open(log).readlines()[-10:]), end="")
        sys.exit(f"scan_shift: stitching failed, see {log}")
    return stitched, os.path.join(reports, "scan_chains.txt")


def write_netlist(odb, work):
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, "wigeon_scan.v")
    with open(script, "w") as out:
        out.write(f"read_db {odb}\nwrite_verilog -remove_cells {{bondpad_70x70}} {netlist}\n")
    log = os.path.join(work, "write_netlist.log")
    if run(["openroad", "-no_init", "-exit", script], log) != 0:
        sys.exit(f"scan_shift: write_verilog failed, see {log}")
    return netlist


def read_chains(report):
    chains = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 8 and fields[0].isdigit():
            chain, length, _, _, scan_in, scan_out, first, last = fields
            chains.append({"chain": int(chain), "length": int(length), "scan_in": scan_in,
                           "scan_out": scan_out, "first": first, "last": last})
    if len(chains) != 8:
        sys.exit(f"scan_shift: {report} lists {len(chains)} chains, not 8")
    return chains


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def cut_chain(netlist, flop, work):
    # Ties the scan input of one flop low in a copy of the netlist.
    text = open(netlist).read()
    head = re.search(r"\s" + re.escape(verilog_name(flop)) + r"\s*\(", text)
    if head is None:
        sys.exit(f"scan_shift: no instance {flop} in {netlist}")
    pin = re.compile(r"\.SCD\((\\\S+ |[^)\s]+)\s*\)").search(text, head.end())
    broken = os.path.join(work, "wigeon_scan_cut.v")
    with open(broken, "w") as out:
        out.write(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])
    print(f"cut: {flop} SCD was {pin.group(1).strip()}, now tied low")
    return broken


def simulate(netlist, chains, work, q_delay):
    # COMPILE
    models = os.path.join(work, "sg13g2_stdcell_qdelay.v")
    if delayed_models(models, q_delay) == 0:
        sys.exit("scan_shift: no storage cell of the kit model took the Q delay")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(netlist).read(), re.M)))
    sram = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in macros]
    sram.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_tb", "-o", image, HARNESS, netlist, models,
               os.path.join(STDCELL, "verilog", "sg13g2_udp.v"), IO_MODEL, *sram]
    log = os.path.join(work, "compile.log")
    if run(command, log) != 0:
        errors = [line for line in open(log) if "error" in line.lower()]
        print("".join(errors[:20]), end="")
        sys.exit(f"scan_shift: iverilog failed, see {log}")

    # RUN
    # Each pin takes its chain through the output stage, one clk cycle after the last flop.
    lengths = [f"+length{chain['chain']}={chain['length'] + 1}" for chain in chains]
    log = os.path.join(work, "run.log")
    run(["vvp", "-n", image, *lengths], log)
    return [line[len("SCAN "):].rstrip() for line in open(log) if line.startswith("SCAN ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/wigeon/3_place.odb"),
                        help="placed database (default build/wigeon/3_place.odb)")
    parser.add_argument("--stitch", action="store_true",
                        help="stitch a copy of the database with flow/stitch.tcl first")
    parser.add_argument("--report", help="chain report (default: the one next to the database)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "shift"))
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie low the scan input of the last flop of CHAIN, to see the check fail")
    parser.add_argument("--q-delay", default="0.1", help="flop clock-to-Q in ns (default 0.1)")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    odb = os.path.abspath(args.odb)
    report = args.report or os.path.join(os.path.dirname(odb), "reports", "scan_chains.txt")
    if args.stitch:
        odb, report = stitch(odb, args.work)
    chains = read_chains(report)
    netlist = write_netlist(odb, args.work)
    if args.cut is not None:
        netlist = cut_chain(netlist, chains[args.cut]["last"], args.work)

    print(f"netlist {netlist}")
    print(f"chains from {report}")
    lines = simulate(netlist, chains, args.work, args.q_delay)
    print(f"{'chain':>5} {'scan_in':>8} {'scan_out':>8} {'length':>6} {'at pin':>6} {'measured':>8} {'mismatches':>10}")
    results = {}
    notes = []
    for line in lines:
        found = re.match(r"chain (\d+) expected (\d+) measured (-?\d+) mismatches (\d+) of (\d+)", line)
        if found:
            results[int(found.group(1))] = found
        elif not line.startswith(("total", "outputs not low")):
            notes.append(line)
    for chain in chains:
        found = results.get(chain["chain"])
        if found:
            measured = found.group(3) if found.group(3) != "-1" else "none"
            print(f"{chain['chain']:>5} {chain['scan_in']:>8} {chain['scan_out']:>8} {chain['length']:>6} "
                  f"{found.group(2):>6} {measured:>8} {found.group(4):>10}")
    print("\n".join(notes))
    summary = [line for line in lines if line.startswith("total mismatches")]
    outputs = [line for line in lines if line.startswith("outputs not low")]
    if len(results) != len(chains) or not summary or not outputs:
        sys.exit(f"scan_shift: simulation did not finish, see {os.path.join(args.work, 'run.log')}")
    mismatches = int(summary[0].split()[2])
    loud_cycles = int(outputs[0].split()[4])
    print(f"chains: {mismatches} mismatches, other PWM outputs and drv_en: high in {loud_cycles} cycles")
    failed = mismatches > 0 or loud_cycles > 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
