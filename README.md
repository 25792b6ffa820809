# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Routed layout](doc/layout.png)

The picture shows the routed chip of run r20: the coefficient tables along
the north edge, the program macros facing each other at the east edge, the
two data banks face to face in the south-east corner, the logic to the west
of them, the core ring, and the pad ring with its bond pads.

## Status

**The design is not signed off, and release 1.0 is not made.** The figures
below come from run r20 (`make signoff` from an empty build folder at
`57947f7`, pulled before sign-off to `1988ebf`, which changes only the
pending list and run records; see the run record "r20: pin diodes and a
second ECO pass"). It ended in:

```
SIGNOFF FAIL wigeon (not signed off): 22 passed; failed: antenna, drc, slack, electrical; open: gatesim, routing; not applicable: lock, frozen, rebuilt, levels, faults, record
```

Setup is met (+0.223 ns). Antennas fail only on their pending row, which is
gone now: the pin diodes of `57947f7` left no net over the limit. Clock-pin
slew, the RTL comparison, equivalence, LVS, IR, power, coverage, mutants and
23 of 24 gate-level items pass (tap_bist on the final netlist fails), and so does every project check but the
clock report. What is open after r20:

- hold, -0.018 ns at fast on two address bits of imem1, whose hold cells the
  touch-up's reroute left short;
- electrical, five byte-mask pins of dmem1 at 0.92 ns of slew against
  0.595 ns: OpenROAD counts the pin diodes against the fan-out limit of 8,
  which sign-off does not, and the touch-up split that net behind a
  sg13g2_buf_1 (`af2b592`, below);
- gate-level tap_bist, a runt on a scan-out pin where SCAN_MODE ends (fixed
  in the RTL by `cd3ab3b`, below);
- DRC, four NW.b markers where the rows cut to each pin diode left one-site
  gaps (fixed in placement by `a19647b`, below);
- the clock report, imem1's clock 0.119 ns after its flops against 0.1 ns,
  after the touch-up's macro clock step;
- the 'tool:' row on the top routing layer.

Fixes committed after r20, not yet measured by a routed run:

- each scan-out pin takes its chain through a flop of its own on clk, reset
  only by trst_n (`cd3ab3b`); sign-off's gate-level simulation, pointed at a
  placed database of that netlist, passed all 24 runs, and failed tap_bist
  again with the flops bypassed;
- rows inside a macro's halo put cells less than 1 um apart in one row, so
  that filler closes the gap (`a19647b`; no gap under 1 um is left on a new
  placement);
- the ECO takes the pin diodes off their nets while it repairs, so that they
  no longer count against the fan-out limit (`af2b592`; tried on r20's
  routed database through its detailed route, which converged).

The hand-off views were built from r20's database with the netlist check of
`c224031`, which counts buffers that drive nothing apart from a SPEF that
misses a loaded net (see Hand-off views below).

Each open item stands in `signoff/pending` with its figure and cause.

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
  through a synchronizer on clk (gate-level tap_bist on r13 and r14);
- each PWM axis has a kit flop of its own beside its pads, reset by the core
  reset synchronizer, that holds that axis's six pins inactive (r14's PWM
  matching, 1.707 ns against 1.5 ns);
- each scan-out pin takes its chain through a flop of its own on clk, reset
  only by trst_n, so that it changes only at clk edges when SCAN_MODE ends
  (gate-level tap_bist on r19 and r20).

CI passed from a fresh clone with an empty HOME at `cba6be6` (14 minutes:
bench, coverage, mutants, the flow to placement with its checks, the early
sign-off and the floorplan checks). The commits after it change only
documents, run records and the pending list. CI does not run the tree stage
or the ECO.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 694 cycles (longest period, at the pins) | r20 bench `test=workload` | met |
| testbench | every run passes | 12 of 12 runs on the RTL and on the synthesized netlist from every start state; 11 of 12 on the final netlist, where tap_bist fails | r20 bench, gatesim | open (fixed in the RTL, not yet routed) |
| coverage | 90% of lines and branches | 3 of 3 items | r20 sign-off coverage | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 2 of 2 items | r20 sign-off mutants | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items | r20 sign-off crossings | met |
| equivalence | synthesis netlist equals the RTL, final equals synthesis | both pass (2 of 13,908 compare points on 20,000 random cycles) | r20 sign-off equiv, rtl | met |
| core outline | 1,780,000 to 1,791,000 um2; die at most 4,840,000 um2 | 1,338.24 x 1,338.12 um (1,790,726 um2); die 2,200 um square; 760,320 um2 of cells | r20 | met |
| setup | 0 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.223 ns | r20 sign-off slack | met |
| hold | 50 ps uncertainty, slow and fast | -0.018 ns at fast (2 endpoints at imem1's address) | r20 sign-off slack | open |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | met | r20 sign-off, `scripts/pwm_matching.tcl` | met |
| PWM matching | six outputs of an axis within 1.5 ns | at most 0.813 ns at slow (axis 0, both edges) | `scripts/pwm_matching.tcl` on r20 | met |
| clock insertion and skew | at most 3.5 ns and 0.7 ns, macros within 0.1 ns of their flops | 2.971 ns, register skew 0.635 ns; imem1's clock 0.119 ns after its flops | `scripts/clock_tree_report.py` on r20 | open (macro) |
| clock-pin slew | 150 ps at typical | 30 of 30 items | r20 sign-off clocks | met |
| electrical | Liberty and SDC slew, capacitance, fan-out | 5 byte-mask pins of dmem1 at 0.92 ns against 0.595 ns at slow | r20 sign-off electrical | open |
| antennas | ratio at most 200 | no net over | r20 sign-off antenna | met |
| idle and one-axis power | at most 15% and 45% of full load | idle 14.09% and one axis 20.48% of 16.872 mW (standard cells, slow, gate-level activity) | `scripts/power_ratios.py` on r20 | met |
| per-workload IR | figures for each workload, fed at the ten core pads | at most 0.531% (VDD) at 1.25 times full load; see below | `scripts/workload_ir.py` on r20 | met |
| clock-gated flops | at least 90% | 93.42% (4,005 of 4,287 flops) | `scripts/clock_gate_share.py` on r20 | met |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most | `scripts/sram_idle.py` on r20 | met |
| static IR drop | at most 2% per rail at 1.25 times full-load power | 2 of 2 items | r20 sign-off ir | met |
| reset X check | no control output unknown after reset | no unknown output | `scripts/reset_xcheck.py` on r20 | met |
| scan | eight chains, stitched by location | shift through every chain of the final netlist, no mismatch | `scripts/scan_shift.py` on r20 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation among 2,558 shapes | `scripts/tm2_spacing.py` on r20 | met |
| LVS | no error | 24 of 24 items | r20 sign-off lvs | met |
| DRC | no marker, density on | 4 NW.b markers in the pin-diode rows (fixed in placement by `a19647b`, not yet routed) | r20 sign-off drc | open |
| power grid | every supply net fed and connected | 11 of 11 items | r20 sign-off grid | met |
| top routing layer | signal wires up to Metal5 | the 59 port nets reach the bond pads on TopMetal2; no other signal wire above Metal5 | r20 sign-off routing, `scripts/check_floorplan.py` | open ('tool:' row) |

### Power and IR for each workload

From the final netlist of r20 at the slow corner (1.08 V, 125 C), with the
routed parasitics and the activity of each workload's window of the
gate-level bench (`scripts/power_ratios.py`), and the static drop with the
grid fed at the ten core pads (`scripts/workload_ir.py`). In mW, and drop in
% of 1.08 V:

| r20, slow corner | full load | one axis | idle |
|---|---|---|---|
| clock tree buffers | 5.369 | 1.422 | 1.103 |
| clock tree delay buffers | 0.788 | 0.160 | 0.113 |
| clock gates | 0.233 | 0.191 | 0.188 |
| flops | 5.319 | 1.196 | 0.860 |
| logic | 5.114 | 0.437 | 0.064 |
| standard-cell leakage | 0.050 | 0.050 | 0.049 |
| standard cells | 16.872 | 3.456 | 2.377 |
| SRAMs, with leakage | 3.510 | 0.013 | 0.006 |
| pads | 1.600 | 1.500 | 1.570 |
| total | 22.000 | 4.970 | 3.950 |
| standard cells, % of full load | 100 | 20.48 | 14.09 |
| IR drop VDD / VSS, % | 0.425 / 0.349 | 0.119 / 0.126 | 0.102 / 0.113 |

At 1.25 times full load (21.090 mW of standard cells) the drop is 0.531% on
VDD and 0.436% on VSS, against 2%. Sign-off's own power check reads
22.189 mW for the design.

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
read. Every call rebuilds all views (about three minutes). See the note
"Handoff views".

| file | view |
|---|---|
| `wigeon.gds` | GDS with seal ring and fill, as sign-off checked it |
| `wigeon.lef` | abstract: outline, bond-pad pins, obstructions |
| `wigeon_{slow,typ,fast}.lib` | func-mode timing views, one OpenROAD session per corner |
| `wigeon.v`, `wigeon_pg.v` | final netlist without and with supply pins |
| `wigeon_{slow,typ,fast}.spef` | parasitics at each corner |
| `constraints/` | func, shift and bist SDC as sign-off reads them |

It passed on r20's database with the netlist check of `c224031` (162 s,
every view read back; the timing views agree with the netlist on all 27
output arcs within 0.02 ns at each corner).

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
