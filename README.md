# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Routed layout](doc/layout.png)

The picture shows the routed chip of run r12: the coefficient tables along
the north edge, the program macros facing each other at the east edge, the
two data banks face to face in the south-east corner, the logic to the west
of them, the core ring, and the pad ring with its bond pads.

## Status

The RTL was frozen at commit `209917f`. Changes since then each have a
reason from a report or a failing check, and the outline stays the frozen
one (core 1,338.24 x 1,338.12 um, die 2,200 um), now given to the floorplan
as fixed figures:

- adc_cs_n, drv_en and the PWM pins are held inactive by the core reset
  synchronizer's output, so no pin glitches where SCAN_MODE ends (gate-level
  tap_bist on r10 and r12);
- MBIST takes the core reset one cycle after it holds the outputs, so no output
  flop is reset in the cycle it changes (the testbench's mode-change check
  found a runt on adc_sclk);
- every register sits exactly one clock gate below the root: gates inferred
  below a unit gate are folded into it, and the always-running logic has a root
  gate of its own (r12's power report, where balancing delay chains drew
  1.461 mW of 3.727 mW in idle);
- the divider's special-case register keeps its two RTL bits (sign-off's RTL
  comparison).

All twelve testbench runs pass on the RTL (bench 17 of 17 items), and CI
passed from a fresh clone with an empty HOME at `59c188d` (22 minutes) and
at `05674de` (18 minutes), with mutants 2 of 2 items and coverage 3 of 3.

Run r13 is the first layout with these changes and with the rest of this
round's closure work (capture and PWM registers placed by query, the I/O
supplies given pins on their pads, every pad strap landed, the inferred
gates' test enable on scan_en in synthesis, 8 pF on spi_miso and tdo). It was
routed clean from an empty build folder (0 router violations, no overflow,
clock insertion 3.496 ns and register skew 0.459 ns at slow), but its ECO
stopped on congested guides after inserting 919 hold buffers (see
runs/r13_single_gating_signoff.rst). The ECO was started again with the
route stage's hold margin, and a fault was then found in r13's placement: the
PWM pad buffers and their nets share names, so every netlist written from
r13's database fails to compile in the simulators. The fix (``flow/place.tcl``)
needs a new build from placement. **The design is not signed off**, and the
figures below are r12's unless a row names r13.
r12 (built by `make signoff` at `45cb513`, recorded with `--record` at
`d8b3134`) gave SIGNOFF FAIL with 22 checks passed. Open items, with their
causes and figures, are in `signoff/pending`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 691 cycles (longest period, at the pins) | bench `test=workload` | met on RTL and final netlist |
| one-axis loop | (no limit) | 208 cycles | bench `test=partial` | measured |
| testbench | every run passes | 12 of 12 runs pass on RTL; at gate level workload, partial and motor fail from all-ones registers, tap_bist at every seed | bench, gatesim | open at gate level |
| coverage | 90% of lines and branches | 99.55% of lines, 99.35% of branches | `--only coverage`, in CI | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 (four survivors listed in the r12 record) | sign-off mutants | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items | sign-off crossings | met |
| equivalence | synthesis netlist equals the RTL, final equals synthesis | 3,206 of 4,287 registers differ between final and synthesised netlists with SCAN_MODE free | sign-off equiv | open |
| core outline | 1,780,000 to 1,791,000 um2; die at most 4,840,000 um2 | 1,338.24 x 1,338.12 um (1,790,726 um2), 51.78% (527,069 um2 of cells, 400,117 um2 of macros); die 2,200 um square | r13 | met |
| setup | 0 ns at slow, 5% OCV, 0.25 ns uncertainty | met between registers in every mode; output spi_cs_n to spi_miso -0.324 ns in func and bist | sign-off slack | open |
| hold | 50 ps uncertainty, slow and fast | met except adc_sdo[0] to an ADC lane register in shift, -0.129 ns at fast and -0.037 ns at typical | sign-off slack | open |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | constrained; the output setup from spi_cs_n to spi_miso misses by 0.324 ns; PWM pins at most 10.41 ns from the clk pad (slow) | sign-off, `scripts/pwm_matching.tcl` | open (spi_miso) |
| PWM matching | six outputs of an axis within 1.5 ns | axis 2 at slow 1.730 ns over both edges (rise 1.324, fall 0.509 ns); met at typical and fast | `scripts/pwm_matching.tcl` | open |
| clock insertion and skew | at most 3.5 ns and 0.7 ns | r13 after routing, before the ECO: 3.496 ns and 0.459 ns, one macro BIST clock 0.144 ns before its flops (limit 0.1 ns). r12: 3.323 ns and 0.450 ns over flops and macro pins (func, slow, capacitance times 1.12 as sign-off takes it); shift 3.331 and 0.459 ns; macros within 0.046 ns of their flops | `scripts/clock_tree_report.py` | met |
| clock-pin slew | 150 ps at typical | 110.6 ps at most over 4,281 pins | sign-off clocks | met |
| electrical | Liberty and SDC slew, capacitance, fan-out | tri-state pads 10.25 pF against 10 pF tables; SRAM A_DOUT up to 145 fF against 64 fF; 7 macro input pins up to 0.602 ns against 0.595 ns | sign-off electrical | open |
| idle and one-axis power | at most 15% and 45% of full load | one axis 64.60% and idle 49.95% of 7.461 mW (standard cells, slow, gate-level activity) | `scripts/power_ratios.py` | open |
| clock-gated flops | at least 90% | 98.18% (4,203 of 4,281 flops; r12: 93.58%) | `scripts/clock_gate_share.py` on r13's synthesis | met |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most | `scripts/sram_idle.py` | met |
| static IR drop | at most 2% per rail at 1.25 times full-load power | 0.141% (1.52 mV) at sign-off's full-load power of 11.68 mW, against 1.6% there | sign-off ir | met |
| per-workload IR | figures for each workload, fed at the ten core pads | worst drop 0.190% (VDD) and 0.178% (VSS) at full load, 0.164%/0.155% one axis, 0.155%/0.150% idle; 0.238% and 0.222% at 1.25 times full load | `scripts/workload_ir.py` | met |
| reset X check | no control output unknown after reset | no unknown output (r13 synthesis) | `scripts/reset_xcheck.py` | met |
| scan | eight chains, stitched by location | 8 chains; shift simulation through every chain of the final netlist with no mismatch | `scripts/scan_shift.py` | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation among 2,433 shapes | `scripts/tm2_spacing.py` | met |
| antennas | ratio at most 200 | no net over | sign-off antenna | met |
| LVS | no error | 24 of 24 items | sign-off lvs | met |
| DRC | no marker, density on | no marker, extra rules included (893 Pad.fR markers where the kit's bond pads meet its I/O cells, inside black boxes, are not counted) | sign-off drc | met |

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

It passed on r12's database; it has not run on r13, which has no final
database yet.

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
