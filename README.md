# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Routed layout](doc/layout.png)

The picture shows the routed chip of run r18: the coefficient tables along
the north edge, the program macros facing each other at the east edge, the
two data banks face to face in the south-east corner, the logic to the west
of them, the core ring, and the pad ring with its bond pads.

## Status

**The design is not signed off.** The figures below come from run r18
(`make signoff` from an empty build folder at `d86d71a`, moved before its
ECO to the ECO changes of `17066b1`; see runs/r17_r18_pwm_hold.rst), which
ended in SIGNOFF FAIL: 20 checks passed, slack met (setup +0.003 ns, hold
+0.028 ns), DRC clean and all 24 gate-level runs passed; gatesim, drc and
slack failed only on their stale pending rows, which are gone. Still open
after r18: one antenna net, four clock pins at 151.78 ps against 150 ps, two
electrical causes, the RTL comparison and the 'tool:' row on the top routing
layer. Fixes committed after r18, none of them yet measured by a routed run:

- synthesis keeps registers without a reset out of state machine recoding
  (`8f5d92d`), the cause of the RTL comparison's 32 differing registers; on
  a placed database of the new netlist the comparison proved 4,279 of 4,281
  registers, with 2 undecided and no difference in 64 random runs;
- every stage lifts the scan-out select with the TAP's mode registers around
  repair_design (`d599cb1`), the cause of the 3.52 ns slews;
- the ECO reroutes only the nets that it changes and reads the route stage's
  extraction (`d599cb1`; on r17's database the stage took 90 minutes
  against 102, with the results in runs/r17_r18_pwm_hold.rst);
- the free-running tree's sinks are balanced to within two stages
  (`28be038`; idle power 14.68% on r18's placement estimate, against
  15.95%);
- held capture and PWM cells carry a property that every later stage reads,
  the tree stage holds them before each legalization, and the ECO upsizes a
  clock driver whose routed leaf slew passes 0.21 ns at slow (`13b7e7d`).

Run r19, `make signoff` from an empty build folder at `13b7e7d`, carries
all of these.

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
  matching, 1.707 ns against 1.5 ns).
- each scan-out pin takes its chain through a flop of its own on clk, reset
  only by trst_n, so that it changes only at clk edges when SCAN_MODE ends
  (gate-level tap_bist on r19).

CI passed from a fresh clone with an empty HOME at `d599cb1` (29 minutes:
bench, coverage, mutants, the flow to placement with its checks, the early
sign-off and the floorplan checks). CI does not run the tree stage or the
ECO.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 694 cycles (longest period, at the pins) | r18 bench `test=workload` | met |
| testbench | every run passes | 12 of 12 runs on the RTL; 24 of 24 gate-level runs on the final netlist from every start state | r18 bench, gatesim | met |
| coverage | 90% of lines and branches | passes | r18 sign-off coverage | met |
| mutants | 26 of 30, and 14 of 20 in control logic | passes | r18 sign-off mutants | met |
| clock crossings | every crossing listed with its scheme | passes | r18 sign-off crossings | met |
| equivalence | synthesis netlist equals the RTL, final equals synthesis | final equals synthesis; 32 of 4,285 registers (s2_result) differ from the RTL | r18 sign-off equiv, rtl | open (rtl, fixed in synthesis, not yet routed) |
| core outline | 1,780,000 to 1,791,000 um2; die at most 4,840,000 um2 | 1,338.24 x 1,338.12 um (1,790,726 um2); die 2,200 um square; 756,801 um2 of cells | r18 | met |
| setup | 0 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.003 ns | r18 sign-off slack | met |
| hold | 50 ps uncertainty, slow and fast | +0.028 ns | r18 sign-off slack | met |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | met; latest PWM pin pwm3_uh at 8.761 ns from the clk pad at slow | r18 sign-off, `scripts/pwm_matching.tcl` | met |
| PWM matching | six outputs of an axis within 1.5 ns | at most 1.114 ns at slow (axis 3), 0.685 ns at fast | `scripts/pwm_matching.tcl` on r18 | met |
| clock insertion and skew | at most 3.5 ns and 0.7 ns, macros within 0.1 ns of their flops | 2.732 ns, register skew 0.412 ns, latest macro +0.087 ns | `scripts/clock_tree_report.py` on r18 | met |
| clock-pin slew | 150 ps at typical | 4 pins at 151.78 ps (one leaf of MBIST registers) | r18 sign-off clocks | open |
| electrical | Liberty and SDC slew, capacitance, fan-out | scan-out select net 3.52 ns against 2.507 ns (17 pins); dmem1 A_DOUT[22] 103 fF against 64 fF | r18 sign-off electrical | open |
| antennas | ratio at most 200 | one net at 258 on Metal3 at dmem0's A_REN | r18 sign-off antenna | open |
| idle and one-axis power | at most 15% and 45% of full load | no gate-level figure on r18 (its power check was cut off); 15.95% idle on r18's tree-stage estimate, 14.68% with the band change of `28be038` | `scripts/power_ratios.py` | open |
| clock-gated flops | at least 90% | 93.42% (4,005 of 4,287 flops) | `scripts/clock_gate_share.py` on r18 | met |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most | `scripts/sram_idle.py` on r18 | met |
| static IR drop | at most 2% per rail at 1.25 times full-load power | passes | r18 sign-off ir | met |
| per-workload IR | figures for each workload, fed at the ten core pads | not measured on r18 (no power tables) | `scripts/workload_ir.py` | open |
| reset X check | no control output unknown after reset | no unknown output | `scripts/reset_xcheck.py` on r18 | met |
| scan | eight chains, stitched by location | shift through every chain of the final netlist, no mismatch | `scripts/scan_shift.py` on r18 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation among 2,558 shapes | `scripts/tm2_spacing.py` on r18 | met |
| LVS | no error | passes | r18 sign-off lvs | met |
| DRC | no marker, density on | no marker | r18 sign-off drc | met |
| power grid | every supply net fed and connected | passes | r18 sign-off grid | met |
| top routing layer | signal wires up to Metal5 | the 59 port nets reach the bond pads on TopMetal2; no other signal wire above Metal5 | r18 sign-off routing, `scripts/check_floorplan.py` | open ('tool:' row) |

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
