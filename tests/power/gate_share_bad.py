#!/usr/bin/env python3
"""Netlists that clock_gate_share.py must fail on, and one it must pass."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "clock_gate_share.py")

NETLIST = """module top (input clk, input d, input e, output q);
  wire gclk, one;
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE({enable}), .SCE(1'b0), .GCLK(gclk));
  sg13g2_dfrbpq_1 u_flop (.CLK({clock}), .D(d), .RESET_B(one), .Q(q));
endmodule
"""

CASES = [
    ("gate enabled by a signal", "e", "gclk", 0),
    ("gate enable tied high by a cell", "one", "gclk", 1),
    ("gate enable tied to 1'b1", "1'b1", "gclk", 1),
    ("flop on the clock pin", "e", "clk", 1),
]


def main():
    work = tempfile.mkdtemp(prefix="gate_share_")
    failures = 0
    for name, enable, clock, expected in CASES:
        netlist = os.path.join(work, "netlist.v")
        with open(netlist, "w") as out:
            out.write(NETLIST.format(enable=enable, clock=clock))
        result = subprocess.run([sys.executable, SCRIPT, netlist, "--work", work], capture_output=True, text=True)
        verdict = "ok" if (result.returncode != 0) == bool(expected) else "WRONG"
        failures += verdict != "ok"
        print(f"{name:34s} exit {result.returncode}, expected {'failure' if expected else 'pass'}: {verdict}")
    print("PASS" if not failures else f"{failures} wrong verdicts")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
