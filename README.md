# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Routed layout](doc/layout.png)

The picture shows the routed chip of run r14: the coefficient tables along
the north edge, the program macros facing each other at the east edge, the
two data banks face to face in the south-east corner, the logic to the west
of them, the core ring, and the pad ring with its bond pads.

## Status

**The design is not signed off.** The figures below come from run r14
(`make signoff` from an empty build folder at `913a22f`, moved before its
ECO to `f892138` with the power script's dump fix of `b0d22ac` on top; see
runs/r14_closure_signoff.rst), which ended in SIGNOFF FAIL: 20 checks
passed; equiv and grid failed only on their stale pending rows (both now
pass), drc failed on the strap-bridge vias, and gatesim, rtl, routing, slack
and electrical are open. Open items,
with their causes and figures, are in `signoff/pending`. Fixes committed
after r14, none of them yet measured by a routed run:

- the ECO removes chains of rebuffer cells after setup repair and places
  the macro clock stage beside the macro's pins; route and ECO hold the
  placed capture and PWM cells FIRM again before legalizing (`7d90776`);
  keeping the unchanged clock nets' wires through the ECO's reroute was
  tried on r14's database and taken out again, as the router did not
  converge (`2d20b73`);
- the tree stage builds a small trunk to the root gates held in place and
  sizes the always-running buffers down, for the idle power (`2e85940`; on
  r14's placement insertion 2.831 ns and register skew 0.321 ns at the
  stage, not yet routed);
- the power grid's strap bridges lay their TopVia2 arrays beside pdngen's
  vias on the inner VSS ring (`27368bc`, DRC TV2.b);
- SCAN_MODE holds the system reset too, so the BIST sequencer keeps no
  scanned state after the mode (`a04cfeb`, gate-level tap_bist);
- the scan-out pins are switched by SCAN_MODE synchronized to clk, so they
  change only at clk edges (`3333fb2`); gate-level simulation of a placed
  netlist with it passed all 24 runs from every start state;
- the gated-share check counts a gate whose enable is tied high as no gate
  (`a57a7df`).

Run r16 (`make signoff` from an empty build folder at `381d768`) carries
all of these. It was stopped in its route stage when the session ended; at
the tree stage it reads 2.758 ns of insertion and 0.249 ns of register skew
at slow (r14: 3.626 ns on the same estimate), -0.073 ns setup and
+0.030 ns hold (runs/r16_all_fixes.rst). Nothing after the tree stage has
been measured.

The RTL was frozen at commit `209917f`. Changes since then each have a
reason from a report or a failing check, and the outline stays the frozen
one (core 1,338.24 x 1,338.12 um, die 2,200 um), given to the floorplan as
fixed figures:

- adc_cs_n, drv_en and the PWM pins are held inactive by the core reset
  synchronizer's output, so no pin glitches where SCAN_MODE ends (gate-level
  tap_bist on r10 and r12);
- MBIST takes the core reset one cycle after it holds the outputs (the
  testbench's mode-change check found a runt on adc_sclk);
- every register sits exactly one clock gate below the root (r12's power
  report, where balancing delay chains drew 1.461 mW of 3.727 mW in idle);
- the divider's special-case register keeps its two RTL bits (sign-off's RTL
  comparison);
- SCAN_MODE holds the system reset, and the scan-out pins follow SCAN_MODE
  through a synchronizer on clk (gate-level tap_bist on r13 and r14).

All twelve testbench runs pass on the RTL (bench 17 of 17 items in r14's
sign-off and in CI), and CI passed from a fresh clone with an empty HOME at
`a319e1b` (20 minutes: bench, coverage 3 of 3, mutants 2 of 2, the flow to
placement with its checks, the early sign-off and the floorplan checks).
CI does not run the tree stage or the ECO. A CI run at `3d7f1f1`, after the
tidying commit `2ffe90a` that touches the scan stage, passed bench, coverage,
mutants, the scan stage and placement, and was stopped in the constraint
checks after placement at the session's end.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 694 cycles (longest period, at the pins) | r14 bench `test=workload` | met on RTL and both netlists |
| one-axis loop | (no limit) | 211 cycles | r14 bench `test=partial` | measured |
| testbench | every run passes | 12 of 12 runs on RTL and on the synthesised netlist from every start state; on the final netlist tap_bist fails from every start state, the other 11 pass | r14 bench, gatesim | open at gate level |
| coverage | 90% of lines and branches | 3 of 3 items | r14 sign-off coverage | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 2 of 2 items | r14 sign-off mutants | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items | r14 sign-off crossings | met |
| equivalence | synthesis netlist equals the RTL, final equals synthesis | final equals synthesis (6 of 7 items, the seventh the stale pending row); 32 of 4,279 registers (s2_result) differ from the RTL | r14 sign-off equiv, rtl | open (rtl) |
| core outline | 1,780,000 to 1,791,000 um2; die at most 4,840,000 um2 | 1,338.24 x 1,338.12 um (1,790,726 um2), 51.78% (527,069 um2 of cells, 400,117 um2 of macros); die 2,200 um square | r14 | met |
| setup | 0 ns at slow, 5% OCV, 0.25 ns uncertainty | -0.919 ns in func and bist (a chain of 33 buffers from the ECO); output pwm3_wh -0.069 ns | r14 sign-off slack | open |
| hold | 50 ps uncertainty, slow and fast | -0.172 ns in shift at fast (scan input to a QEI synchronizer) | r14 sign-off slack | open |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | spi_miso met (r12's -0.324 ns gone); PWM pins at most 11.64 ns from the clk pad at slow, pwm3_wh 0.069 ns late | r14 sign-off, `scripts/pwm_matching.tcl` | open (PWM) |
| PWM matching | six outputs of an axis within 1.5 ns | axes 1, 2, 3 at 1.520, 1.631, 1.707 ns at slow, set by the core reset hold; met at typical and fast | `scripts/pwm_matching.tcl` on r14 | open |
| clock insertion and skew | at most 3.5 ns and 0.7 ns, macros within 0.1 ns of their flops | 3.496 ns and 0.468 ns (func, slow, capacitance times 1.12); imem0's clock 0.151 ns after its flops | `scripts/clock_tree_report.py` on r14 | open (macro) |
| clock-pin slew | 150 ps at typical | 30 of 30 items | r14 sign-off clocks | met |
| electrical | Liberty and SDC slew, capacitance, fan-out | imem1 A_DOUT[25] 119.9 fF against 64 fF; two pins at 2.524 ns against 2.507 ns | r14 sign-off electrical | open |
| idle and one-axis power | at most 15% and 45% of full load | one axis 28.49% and idle 22.77% of 19.052 mW (standard cells, slow, gate-level activity), measured on r13's routed database (r14's RTL, 24 nets renamed); r14's own run stopped unfinished | `scripts/power_ratios.py` | open (idle) |
| clock-gated flops | at least 90% | 93.55% (4,005 of 4,281 flops, the free-running gate's 198 counted as ungated) | `scripts/clock_gate_share.py` on r14's synthesis | met |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most | `scripts/sram_idle.py` on r14 | met |
| static IR drop | at most 2% per rail at 1.25 times full-load power | 2 of 2 items | r14 sign-off ir | met |
| per-workload IR | figures for each workload, fed at the ten core pads | not measured on r14 (its power run was stopped unfinished); r12: worst 0.190% (VDD) and 0.178% (VSS) at full load | `scripts/workload_ir.py` | open |
| reset X check | no control output unknown after reset | no unknown output | `scripts/reset_xcheck.py` on r14's synthesis | met |
| scan | eight chains, stitched by location | 8 chains of 526 to 527 flops; shift simulation through every chain of the final netlist with no mismatch | `scripts/scan_shift.py` on r14 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation among 2,555 shapes | `scripts/tm2_spacing.py` on r14 | met |
| antennas | ratio at most 200 | 1 of 1 items | r14 sign-off antenna | met |
| LVS | no error | 24 of 24 items | r14 sign-off lvs | met |
| DRC | no marker, density on | 120 TV2.b markers at the strap bridges on the inner VSS ring (main deck; Pad.fR markers inside the kit's pad cells not counted) | r14 sign-off drc | open |
| power grid | every supply net fed and connected | passes (IOVDD and IOVSS have pins on their pads); the stale pending row fails | r14 sign-off grid | met |

Open items and their figures are listed in `signoff/pending`.

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` verdict
  signs the design off; `signoff/wigeon.toml` configures it.
- Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
  KLayout, as installed with OpenROAD-flow-scripts, and the IHP SG13G2 PDK in
  `$PDK_ROOT`.
- Python 3 (standard library) for the model, the vectors and the checks, and
  `llvm-14` and `lld-14` to assemble the test programs.

## Test command

```
bash .ci/run
```

It runs `signoff run signoff/wigeon.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis to global placement with its constraint checks
(`make ci-flow`), `signoff run signoff/wigeon.toml --early
build/wigeon/3_place.odb`, and `scripts/check_floorplan.py`, which holds the
placed design to the floorplan and scan targets.

## Hand-off views

`make handoff` (after `make gds`) writes into `build/handoff`, from
`build/wigeon/6_final.odb` and `6_final.gds` without changing them, and reads
each view back with a tool that uses it; the target fails when one cannot be
read. Every call rebuilds all views (about five minutes). See
`doc/handoff.rst`.

| file | view |
|---|---|
| `wigeon.gds` | GDS with seal ring and fill, as sign-off checked it |
| `wigeon.lef` | abstract: outline, bond-pad pins, obstructions |
| `wigeon_{slow,typ,fast}.lib` | func-mode timing views, one OpenROAD session per corner |
| `wigeon.v`, `wigeon_pg.v` | final netlist without and with supply pins |
| `wigeon_{slow,typ,fast}.spef` | parasitics at each corner |
| `constraints/` | func, shift and bist SDC as sign-off reads them |

It passed on r14's database (320 s, every view read back; the timing
views agree with the netlist on all 27 output arcs within 0.02 ns).

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface note, arithmetic units, design review, surviving mutants, hand-off views, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and vector generator |
| `tb/` | top-level testbench and its generated vectors |
| `tests/` | test programs (`cases/`), unit benches, model tests |
| `constraints/` | one SDC per mode |
| `flow/` | Tcl flow, driven by the Makefile |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

`build/` is made by the flow and is not part of the repository.
