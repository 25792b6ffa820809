#!/usr/bin/env python3
"""Assemble the wg_cpu unit programs, build the Verilator bench and run them.

Expectations sit in each program as comments:
  # expect x5 = 0x3            register
  # expect mem 0x10000010 = 7  data memory word
  # expect periph 0x10 = 7     bench peripheral word
  # expect code = 1            value written to the end-of-test register
  # expect sleep >= 20         cycles with the pipeline clock gated (also <=)
  # run hold_percent=20        extra bench options (+name=value)
  # patch label = 0x00200513   word written by the host during a halt
  # holds off                  cycle-exact program, no random-hold variant
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[2]
BUILD = Path(os.environ.get("CPU_BUILD", "/var/cache/wigeon-build/cpu"))
STUBS = BUILD / "stubs"

CPU_FILES = [
    "wg_cpu.sv", "wg_cpu_fetch.sv", "wg_cpu_decode.sv", "wg_cpu_hazard.sv",
    "wg_cpu_execute.sv", "wg_cpu_csr.sv", "wg_cpu_writeback.sv", "wg_regfile.sv",
    "wg_bank_arb.sv", "wg_clock_gate.sv",
]
UNITS = {"fma": "wg_fma", "trig": "wg_trig", "div": "wg_div"}


def sources(real_units):
    files = [STUBS / "sg13g2_slgcp_1.sv", STUBS / "wg_fp_stub_pkg.sv"]
    files += [REPO / "rtl" / f for f in CPU_FILES]
    for unit, module in UNITS.items():
        if unit in real_units:
            files += sorted((REPO / "rtl").glob(module + "*.sv"))
        else:
            files.append(STUBS / (module + ".sv"))
    files.append(HERE / "wg_cpu_tb.sv")
    return files


def build(real_units):
    tag = "_".join(sorted(real_units)) or "stubs"
    obj = BUILD / f"obj_{tag}"
    cmd = ["verilator", "--binary", "--timing", "-j", "4", "--assert", "-Wno-fatal",
           "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "-Wno-UNUSEDSIGNAL", "-Wno-MULTIDRIVEN",
           "--top-module", "wg_cpu_tb", "--Mdir", str(obj), "-o", "sim"]
    cmd += [str(f) for f in sources(real_units)]
    log = BUILD / f"build_{tag}.log"
    with open(log, "w") as out:
        status = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.stdout.write(log.read_text()[-4000:])
        sys.exit("verilator build failed")
    return obj / "sim"


def assemble(source, work):
    obj = work / (source.stem + ".o")
    elf = work / (source.stem + ".elf")
    binary = work / (source.stem + ".bin")
    subprocess.run(["llvm-mc-14", "-triple=riscv32", "-mattr=+zfinx", "-filetype=obj",
                    "-o", str(obj), str(source)], check=True)
    subprocess.run(["ld.lld-14", "-Ttext=0", "-o", str(elf), str(obj)], check=True)
    subprocess.run(["llvm-objcopy-14", "-O", "binary", str(elf), str(binary)], check=True)
    data = binary.read_bytes()
    data += bytes((-len(data)) % 4)
    words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
    if len(words) > 1024:
        sys.exit(f"{source.name}: program larger than program memory")
    hex_file = work / (source.stem + ".hex")
    hex_file.write_text("".join(f"{w:08x}\n" for w in words))
    symbols = {}
    nm = subprocess.run(["llvm-nm-14", str(elf)], capture_output=True, text=True, check=True)
    for line in nm.stdout.splitlines():
        parts = line.split()
        if len(parts) == 3:
            symbols[parts[2]] = int(parts[0], 16)
    return hex_file, symbols


def number(text, symbols=None):
    if symbols and text in symbols:
        return symbols[text]
    return int(text, 0) & 0xFFFFFFFF


def expectations(source, symbols):
    rows = []
    options = []
    for line in source.read_text().splitlines():
        line = line.strip()
        m = re.match(r"#\s*expect\s+x(\d+)\s*=\s*(\S+)", line)
        if m:
            rows.append(f"r {int(m.group(1)):x} {number(m.group(2), symbols):x}")
            continue
        m = re.match(r"#\s*expect\s+(mem|periph)\s+(\S+)\s*=\s*(\S+)", line)
        if m:
            kind = "m" if m.group(1) == "mem" else "p"
            rows.append(f"{kind} {number(m.group(2)):x} {number(m.group(3), symbols):x}")
            continue
        m = re.match(r"#\s*expect\s+code\s*=\s*(\S+)", line)
        if m:
            rows.append(f"code 0 {number(m.group(1)):x}")
            continue
        m = re.match(r"#\s*expect\s+sleep\s*>=\s*(\S+)", line)
        if m:
            rows.append(f"sleep {number(m.group(1)):x} 1")
            continue
        m = re.match(r"#\s*expect\s+sleep\s*<=\s*(\S+)", line)
        if m:
            rows.append(f"awake {number(m.group(1)):x} 1")
            continue
        m = re.match(r"#\s*run\s+(.*)", line)
        if m:
            options += ["+" + o for o in m.group(1).split()]
            continue
        m = re.match(r"#\s*patch\s+(\w+)\s*=\s*(\S+)", line)
        if m:
            options += [f"+patch_word={symbols[m.group(1)] // 4}", f"+patch_data={number(m.group(2)):x}"]
    return rows, options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", help="program names (default: all)")
    parser.add_argument("--real", default="", help="comma list of real units: fma,trig,div")
    parser.add_argument("--holds", type=int, default=0, help="also run with this percentage of random holds")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    real_units = {u for u in args.real.split(",") if u}
    work = BUILD / "programs"
    work.mkdir(parents=True, exist_ok=True)
    sim = build(real_units)

    names = args.tests or sorted(p.stem for p in HERE.glob("*.S"))
    failures = []
    for name in names:
        source = HERE / f"{name}.S"
        hex_file, symbols = assemble(source, work)
        rows, options = expectations(source, symbols)
        cycle_exact = re.search(r"^#\s*holds off", source.read_text(), re.M) is not None
        expect_file = work / f"{name}.expect"
        expect_file.write_text("\n".join(rows) + "\n")
        variants = [("", [])]
        if args.holds and not cycle_exact:
            variants.append((f" holds {args.holds}%", [f"+hold_percent={args.holds}"]))
        for label, extra in variants:
            cmd = [str(sim), f"+program={hex_file}", f"+expect={expect_file}",
                   f"+verilator+seed+{args.seed}"] + options + extra
            result = subprocess.run(cmd, capture_output=True, text=True)
            log = work / f"{name}{label.replace(' ', '_').replace('%', '')}.log"
            log.write_text(result.stdout + result.stderr)
            lines = result.stdout.strip().splitlines()
            stats = next((l for l in lines if l.startswith("cycles")), "")
            ok = "PASS" in lines and result.returncode == 0
            print(f"{'ok  ' if ok else 'FAIL'} {name}{label}: {stats}")
            if not ok:
                failures.append(name + label)
                for l in lines:
                    if "ERROR" in l or "Assert" in l or "%Error" in l:
                        print("     " + l)
    print(f"{len(failures)} failed" + (": " + ", ".join(failures) if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
