#!/usr/bin/env python3
"""Inputs that workload_ir.py must fail on."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "workload_ir.py")
WATTS = {"fullload": 1.0e-6, "partial": 0.8e-6, "idle": 0.5e-6}

LIST_TCL = """read_db {odb}
set channel [open {path} w]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[string match CORE* [[$inst getMaster] getType]]}} {{
    puts $channel "[string map {{\\\\ ""}} [$inst getName]]\\t[[$inst getMaster] getName]"
  }}
}}
close $channel
"""

# The pad's master is swapped instead of the instance being destroyed, because
# with a destroyed instance PDNSim reported most of VDD unconnected although
# the grid was whole.
SWAP_TCL = """read_db {odb}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] eq "sg13g2_IOPadVdd"}} {{
    $inst swapMaster [[ord::get_db] findMaster sg13g2_IOPadIOVdd]
    break
  }}
}}
write_db {target}
"""


# SYNTHETIC TABLES
def synthetic_tables(odb, out):
    """One flat power figure per workload for every standard cell of the database."""
    os.makedirs(out, exist_ok=True)
    script = os.path.join(out, "cells.tcl")
    listing = os.path.join(out, "cells.txt")
    with open(script, "w") as handle:
        handle.write(LIST_TCL.format(odb=os.path.abspath(odb), path=listing))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(listing):
        sys.exit(f"openroad could not list the cells of {odb}\n{result.stdout}{result.stderr}")
    cells = [line.rstrip("\n").split("\t") for line in open(listing) if line.strip()]
    tables = {}
    for workload, watts in WATTS.items():
        tables[workload] = os.path.join(out, f"{workload}.tsv")
        with open(tables[workload], "w") as table:
            for name, cell in cells:
                table.write(f"{name}\t{cell}\t{watts!r}\t0.0\t0.0\t{watts!r}\n")
    return tables


def without_pad(odb, out):
    """A copy of the database in which the first VDD supply pad is an I/O supply pad."""
    target = os.path.join(out, "without_pad.odb")
    script = os.path.join(out, "without_pad.tcl")
    with open(script, "w") as handle:
        handle.write(SWAP_TCL.format(odb=os.path.abspath(odb), target=target))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(target):
        sys.exit(f"openroad could not swap a supply pad in {odb}\n{result.stdout}{result.stderr}")
    return target


def scaled(source, target, factor):
    with open(source) as table, open(target, "w") as out:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            out.write("\t".join(fields[:2] + [repr(float(value) * factor) for value in fields[2:]]) + "\n")


def renamed(source, target):
    with open(source) as table, open(target, "w") as out:
        for line in table:
            out.write("absent." + line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "wigeon", "6_final.odb"),
                        help="a database whose grid is strapped to the pad ring's rails")
    parser.add_argument("--unjoined-odb", required=True,
                        help="a database whose grid no strap joins to the pad ring's rails")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "pv", "ir_bad"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    good = synthetic_tables(args.odb, os.path.join(args.out, "tables"))
    unjoined = synthetic_tables(args.unjoined_odb, os.path.join(args.out, "unjoined_tables"))

    # BAD INPUTS
    # Twenty times the flat load puts the scaled case far over the limit.
    heavy = os.path.join(args.out, "heavy.tsv")
    scaled(good["fullload"], heavy, 20.0)
    stranger = os.path.join(args.out, "renamed.tsv")
    renamed(good["fullload"], stranger)
    cases = [
        ("heavy", args.odb, dict(good, fullload=heavy), "over 2%"),
        ("renamed", args.odb, dict(good, fullload=stranger), "no table row matches"),
        ("missing", args.odb, dict(good, fullload=os.path.join(args.out, "missing.tsv")), "not found"),
        ("without_pad", without_pad(args.odb, args.out), good, "4 supply pads found"),
        ("unjoined", args.unjoined_odb, unjoined, "PDNSim reports unconnected"),
    ]

    # RUNS
    wrong = 0
    for name, odb, tables, expected in cases:
        command = [sys.executable, SCRIPT, "--odb", odb, "--work", os.path.join(args.out, name),
                   "--power"] + [f"{workload}={path}" for workload, path in tables.items()]
        result = subprocess.run(command, capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ") and expected in line]
        if result.returncode == 1 and failures:
            print(f"{name}: failed as it must, {failures[0]}")
        else:
            print(f"{name}: exit {result.returncode} without a FAIL line on '{expected}'")
            print(result.stdout + result.stderr)
            wrong += 1
    print("FAIL" if wrong else "PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
