# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Placed design](doc/placement.png)

The picture shows the placed design of run r06: the coefficient tables along
the north edge, the program macros facing each other at the east edge, the
two data banks face to face in the south-east corner, and the logic to the
west of them.

## Status

The RTL is complete and all eleven testbench runs pass on it. The flow
builds the chip from synthesis through placement with stitched scan chains
(run r06; the RTL has since changed only in the MBIST start logic, by two
flops), and its clock-tree, routing and GDS stages
have routed the chip once (run r07, on the placement of the RTL before r06).
Run r08 routed the r06 placement (no overflow, no router violation or
antenna; setup -0.392 ns after extraction), but its GDS and sign-off did not
run. The design is not signed off: the routed layout of r07, which sign-off
judged, misses setup, hold, electrical limits, density, clock insertion and
the power ratios. Figures of r06 come from commit `5ed0a79`, those of
r07 from commit `2f05454` with the r04 placement; runs/ holds their records.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 691 cycles (longest period, at the pins) | bench `test=workload` | met on RTL |
| one-axis loop | (no limit) | 208 cycles | bench `test=partial` | measured on RTL |
| testbench | every run passes | 11 of 11 runs pass, 17.5 s together | bench | met on RTL |
| coverage | 90% of lines and branches | 99.55% of lines, 99.35% of branches | `--only coverage` | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | `--only mutants` | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items on the placed netlist | `--only crossings`, r06 | met at placement |
| cell count | about 31,000 | 39,476 logic cells with NUM_BANKS = 2 (pads, macros, ABC buffers, ties left out) | r01, r03 | above the estimate at every NUM_BANKS |
| core outline | square, 52% utilization | 1,334.4 x 1,334.3 um, 51.97% at the floorplan | r06 | met |
| setup, placed | within 5% of 8.695 ns at slow, 5% OCV, 0.25 ns uncertainty | WNS -0.003 ns (func, bist), +3.952 ns (shift) | r06 | met at placement |
| setup, routed | 0 ns | -0.466 ns, 13 endpoints | r07 | open |
| hold | 50 ps uncertainty, slow and fast | -3.292 ns (shift, scan-in pin into its synchronizer); adc_cs_n -0.446 ns | r07 | open |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | constrained; PWM pins at most 10.2 ns from the clk pad | r07 | open with hold |
| PWM matching | six outputs of an axis within 1.5 ns | 1.204 ns worst (slow) | `scripts/pwm_matching.tcl`, r07 | met on r07 |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | 3.699 ns; 2.212 ns over every sink, 0.510 ns over flops and macros | `scripts/clock_tree_report.py`, r07 | open |
| idle and one-axis power | at most 15% and 45% of full load | 65.8% and 75.8% (11.8 mW full load) | `scripts/power_ratios.py`, r07 | open |
| clock-gated flops | at least 90% | 93.6% (4,006 of 4,280 flops) | `scripts/clock_gate_share.py`, r06 | met on the netlist |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most (data bank 0) | `scripts/sram_idle.py` on RTL | met on RTL |
| static IR drop | at most 1.6% at full-load power (2% at 1.25 times) | 0.14% (VDD), 0.12% (VSS) | sign-off ir, r07 | met on r07 |
| scan | eight chains, stitched by location | 8 chains of 526 to 527 flops; shift simulation passes all | `scripts/scan_shift.py`, r06 | met at placement |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation | `scripts/tm2_spacing.py`, r07 | met on r07 |
| LVS | no error | 24 of 24 items pass | sign-off lvs, r07 | met on r07 |
| DRC | no marker, density on | density rules alone fail (no Activ and poly fill, too little metal fill); no other rule | sign-off drc, r07 | open |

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

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface note, arithmetic units, design review |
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
