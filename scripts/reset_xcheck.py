#!/usr/bin/env python3
"""Power-up X check of the gate-level chip in Icarus Verilog.

Usage: reset_xcheck.py [NETLIST] [--work DIR] [--q-delay NS]
"""

import argparse
import os
import re
import subprocess
import sys

from kit_models import delayed_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
IO_MODEL = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
HARNESS = os.path.join(ROOT, "tests", "xcheck", "reset_xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/wigeon/synth.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xcheck"))
    parser.add_argument("--q-delay", default="0.1", help="flop clock-to-Q in ns (default 0.1)")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"reset_xcheck: no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    # MODELS
    models = os.path.join(args.work, "sg13g2_stdcell_qdelay.v")
    patched = delayed_models(models, "`XCHECK_Q_DELAY")
    if patched == 0:
        sys.exit("reset_xcheck: no storage cell of the kit model took the Q delay")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(args.netlist).read(), re.M)))
    sram = [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in macros]
    sram.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

    # COMPILE
    image = os.path.join(args.work, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DXCHECK_Q_DELAY={args.q_delay}",
               "-s", "reset_xcheck_tb", "-o", image, HARNESS, args.netlist, models,
               os.path.join(STDCELL, "verilog", "sg13g2_udp.v"), IO_MODEL, *sram]
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in open(log.name) if "error" in line.lower()]
        print("".join(errors[:20]), end="")
        sys.exit(f"reset_xcheck: iverilog failed, see {log.name}")

    # RUN
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]

    print(f"netlist {args.netlist}")
    print(f"flop Q delay {args.q_delay} ns on {patched} storage cells of the kit model")
    for line in lines:
        print(line[len("XCHECK "):])
    summary = [line for line in lines if line.startswith("XCHECK failures")]
    if result.returncode != 0 or not summary:
        sys.exit(f"reset_xcheck: simulation did not finish, see {log.name}")
    failures = int(summary[0].split()[2])
    print("PASS" if failures == 0 else f"FAIL: {failures} outputs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
