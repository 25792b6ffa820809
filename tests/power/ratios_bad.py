#!/usr/bin/env python3
"""Inputs that power_ratios.py must fail on, made from the logs of a finished run."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "power_ratios.py")


def edited(source, target, name, change):
    """A copy of the work folder with one file changed; large files stay links."""
    os.makedirs(target)
    for entry in os.listdir(source):
        path = os.path.join(source, entry)
        if os.path.isfile(path) and entry != name:
            os.symlink(os.path.abspath(path), os.path.join(target, entry))
    lines = open(os.path.join(source, name)).read().splitlines(keepends=True)
    with open(os.path.join(target, name), "w") as out:
        out.writelines(change(lines))


def without(prefix):
    return lambda lines: [line for line in lines if not line.startswith(prefix)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "pv", "power"),
                        help="work folder of a power_ratios.py run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "pv", "power_bad"))
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # BAD INPUTS
    reversed_window = lambda lines: ["FIGURE fullload_end_ns 1000\n" if line.startswith("FIGURE fullload_end_ns")
                                     else line for line in lines]
    truncated = lambda lines: lines[:-1] + [lines[-1].rsplit("\t", 1)[0] + "\n"]
    cases = [
        ("no_fullload_start", "workload_rtl.log", without("FIGURE fullload_start_ns"),
         "printed no FIGURE fullload_start_ns"),
        ("no_fullload_end", "workload_gate.log", without("FIGURE fullload_end_ns"), "printed no FIGURE fullload_end_ns"),
        ("no_idle_end", "idle_rtl.log", without("FIGURE idle_end_ns"), "printed no FIGURE idle_end_ns"),
        ("reversed", "workload_rtl.log", reversed_window, "not after its start"),
        ("short_row", "instances_partial.tsv", truncated, "not instance, cell and four power figures"),
        ("no_report", "power_idle.log", without("Pad "), "report_power gave no Pad line"),
    ]

    # RUNS
    unmet = []
    for name, path, change, expected in cases:
        work = os.path.join(args.out, name)
        edited(args.work, work, path, change)
        result = subprocess.run([sys.executable, SCRIPT, "--report-only", "--work", work],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0 or expected not in output:
            unmet.append(name)
            print(f"{name}: exit {result.returncode} without '{expected}'\n{output}")
            continue
        print(f"{name}: failed as it must, {output.strip().splitlines()[-1]}")
    print("FAIL" if unmet else "PASS")
    return 1 if unmet else 0


if __name__ == "__main__":
    sys.exit(main())
