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

The design is at the trial-netlist stage: the RTL is complete, all eleven
runs of the testbench pass on it, and the flow reaches global placement with
repair and stitched scan chains. Clock tree,
routing, GDS and the full sign-off run have not been done, so nothing is
signed off. The figures below come from commit `5ed0a79` and the runs
named in the table; runs/ holds their records.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 691 cycles (longest period) | bench `test=workload` | met on RTL |
| one-axis loop | (no limit) | 208 cycles | bench `test=partial` | measured on RTL |
| testbench | every run passes | 11 of 11 runs pass, 17.5 s together | bench | met on RTL |
| coverage | 90% of lines and branches | 99.55% of lines, 99.35% of branches | `--only coverage` | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | `--only mutants` | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items pass on the placed netlist | `--only crossings`, r06 | met at placement |
| core clock, setup | 8.695 ns at slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | WNS -0.003 ns in func and bist, +3.952 ns in shift, placement parasitics | r06 | within 5% of the period at placement; not routed |
| cell count | about 31,000 | 39,476 logic cells with NUM_BANKS = 2 (pads, macros, ABC buffers, ties left out) | r01, r03 | above the estimate at every NUM_BANKS |
| core outline | square, 52% utilization | 1,334.4 x 1,334.3 um, 51.97% at the floorplan | r06 | met |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | constrained; early sign-off passes sdc, constrained, exceptions | r06 | open until routed |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | no clock tree yet | - | open |
| PWM matching | six outputs of an axis within 1.5 ns | no clock tree yet | - | open |
| hold | 50 ps uncertainty, slow and fast | no clock tree yet | - | open |
| idle and one-axis power | at most 15% and 45% of full load | not measured | - | open |
| clock-gated flops | at least 90% | 93.6% (4,006 of 4,280 flops, synthesized netlist) | `scripts/clock_gate_share.py`, r06 | met on the netlist |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most (data bank 0), program macros and tables 0% | `scripts/sram_idle.py` on RTL | met on RTL |
| static IR drop | at most 2% at 1.25 x full-load power | not measured | - | open |
| scan | eight chains, stitched by location | 8 chains of 526 to 527 flops (98.4% of flops); shift simulation passes all chains | r06, `scripts/scan_shift.py` | met at placement |
| GDS, DRC, LVS | seal ring and fill, no violation | not built | - | open |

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
