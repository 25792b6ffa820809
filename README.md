# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Routed layout](doc/layout.png)

The picture shows the routed chip of run r36, at release 1.0.1
(`09bc63a`): the coefficient tables along the north edge, the program macros
facing each other at the east edge, the two data banks face to face in the
south-east corner, the logic to the west of them, the core ring, and the pad
ring with its bond pads.

## Status

**Release 1.0.1 is commit `09bc63a`.** The design is not signed off: the
routing 'tool:' row stays open, as it did for release 1.0. Runs r36 and r37,
each `make signoff` from an empty build folder in a fresh clone of
`09bc63a`, side by side and with no step by hand, both ended in (see the
run record "r34 to r37: release 1.0.1"):

```
SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
fail top_layer: 59 nets above Metal5: adc_cs_n on TopMetal2 at 105.000 1346.000 um, ... and 54 more [open: tool: ...]
```

Release 1.0.1 meets every target that release 1.0 met, and adds what its
closure lacked: every clean run gives the same databases, and the ECO closes
on its own. It has less room than 1.0 in two places: setup +0.012 ns
against +0.086 ns, and idle power 14.72% of full load against 14.25%
(limit 15%). Hold (+0.051 ns against +0.050 ns) and clock-pin slew
(126.8 ps against 123.6 ps, limit 150) are close to 1.0's.

The release runs are one result twice, and the same as r34 and r35 at
`6cb278c`, which differs only in the pending list and the recorded figures:
every stage's database, from placement to the final one, is the same file
in all four, and sign-off's figures agree to the last digit (all but the
bench's own run time). r34 and r35 ended in SIGNOFF FAIL only because the
pending list still held the antenna row of the candidate before (r31 and
r32, `4a2288b`), under which nothing failed any more.

Every project check passed in both, with the same figures, and each `make`
ended with status 0. `signoff run --release` on r36's build, with an output
folder of its own, passed the record check (25 of 25 figures equal to
`runs/signoff.csv`) and failed only routing, since under the release bars
the open 'tool:' row fails, as the command's help says it must. `make
handoff` on r36's build wrote every view and read each back (119 s).

CI passed from a fresh clone of `09bc63a` with an empty HOME in 10 minutes
(bench, coverage, mutants, the flow to placement with its checks and the
held-cell fault test, the early sign-off and the floorplan checks), and
again at `018d36f`, after the run records (9 minutes). CI does not run the
tree stage or the ECO.

After the release, `77e40d6` tidies the ECO script (one procedure finds the
input pads, and its summary counts input pad nets apart from port-path
nets). The ECO of that commit, replayed on r31's routed database, gave
databases equal, byte for byte, to r36's; no clean run was made at it.

Release 1.0 stays buildable from its commit (`git checkout 0b737aa`, then
`make signoff`; r24 is its clean run).

### What release 1.0.1 changes

Release 1.0 closed on r23 and r24, which agreed to the last digit, but not on
r26, the same commit run again on a second machine. There sign-off failed on
dmem0's A_DOUT[23] (89.63 fF, at most 64), whose capture register had moved
212 um off the macro's pin edge at global route. Release 1.0's closure
depended on the route's turn. Four faults lay behind that and behind the
first candidate's miss (records r26, r27, r28, r31 and r33):

- Held cells lost their hold at global route. OpenROAD's antenna repair sets
  the gates of the nets that it mends PLACED after its own legalization, and
  the route stage ran five iterations in one call, so a later iteration
  could move a capture register. r23 and r24 released twelve held cells
  there too, and none moved only by chance. Each held cell now carries its
  place, the antenna repair runs one iteration with the cells held again
  after it, and every stage that changes placement ends with a check of the
  held cells and of every A_DOUT net's load and span (`make check-held` shows
  it failing on a released and on a moved capture register).
- The tree stage gave the tree builder its clock nets sorted by their
  handles, which are addresses, so the order changed from run to run (five
  orders in six sessions). r22 and r26 took another tree, and from there
  another turn at global route. Database objects are now sorted by name, and
  the route stage replays to the same database at one and at four threads.
- The ECO lost most of its repair between its estimate and its extraction
  (+0.151 to -0.955 ns on r22's route). Repair buffers too weak for their
  wires (sg13g2_buf_1 on imem0's A_ADDR[8], chains of sg13g2_buf_1 on the
  fetch address and the core reset, rebuffer chains of 20 to 32 buffers),
  nominal capacitance in the estimates, and a macro-input slew step that ran
  before the repair were the causes found. On r22's route the new ECO ends
  at +0.087 ns on its own, and a second pass now runs only where the ECO
  misses.
- The first candidate (`4a2288b`, r31 and r32) left one net over the
  antenna ratio: the first delay cell that hold repair put on enc2_a's pad
  net took 124 um of Metal2 across the gap between the pad's pin and the
  core (ratio 240 against 200), and its diodes, legalized 11 to 45 um away
  in the full rows at the core's edge, joined it only through Metal4. Each
  input pad net that hold repair delays now gets a sg13g2_buf_8 entry
  buffer at the core's edge by its pad (16 nets), and the delay cells go
  behind it; the ECO then ends with no antenna net after two rounds.

### What is open

- The 'tool:' row on the top routing layer: the 59 port nets reach the bond
  pads on TopMetal2, which sign-off counts as signal wires above Metal5, and
  `scripts/check_floorplan.py` stands in. While it stands, SIGNOFF PASS is
  out of reach. It was tried again on r31's layout with `--only routing`
  and on every run since, with the same result.
- Setup closes with 12 ps of margin (sign-off +0.012 ns). The ECO's repair
  stops at +0.148 ns against its 0.4 ns target, and its extraction reads
  0.136 ns lower. The worst paths run from the execute stage's forwarding
  registers to the enables of clock gates, whose clock arrives about
  1.45 ns before the flops' (see "Worst paths" in the run record). Clean
  runs on this machine give the same database, so they cannot disagree; a
  change of flow, library or machine that moves the route can take 12 ps.
- Every net that reaches a macro or an I/O cell is routed again in each ECO
  pass and each antenna round (1,100 to 1,500 nets), because the router
  cannot read back its own joins to their pins (DRT-1010). That reroute
  moved setup by 0.396 ns in a touch-up on r30's database, and it is the
  largest part of the ECO's remaining gap.
- The ECO's "legalized" line reads hold worse than both its repaired and
  its final lines (in r36, -0.455 ns in shift at slow, against +0.159 and
  +0.163 ns); only its setup figure is used, and the cause was not found.
- Sign-off's mutant check still lists survivors 19, 26 and 103, which change
  only macro pins that the bench may not probe; the project check
  `scripts/sram_enables.py` catches all three. 30 and 32 are equivalent
  (see the mutant note).

## Targets

Each figure is from run r36 at `09bc63a`, release 1.0.1. r37 at the same
commit, and r34 and r35 at `6cb278c`, gave every figure again, to the last
digit; the four final databases are the same file.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 694 cycles (longest period, at the pins) | r36 bench `test=workload` | met |
| testbench | every run passes | 12 of 12 runs on the RTL; 12 of 12 on the synthesized and on the final netlist from every start state (three seeds and all ones) | r36 sign-off bench, gatesim | met |
| coverage | 90% of lines and branches | 99.55% of lines, 99.35% of branches | r36 sign-off coverage | met |
| mutants | 85% of all, 70% in control logic (sign-off's bars) | 26 of 30 (86.7%), 19 of 20 in control logic (95%); survivors 19, 26 and 103 are caught by `scripts/sram_enables.py`, 30 and 32 are equivalent | r36 sign-off mutants | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items | r36 sign-off crossings | met |
| equivalence | synthesis netlist equals the RTL, final equals synthesis | both pass | r36 sign-off equiv, rtl | met |
| core outline | 1,780,000 to 1,791,000 um2; die at most 4,840,000 um2 | 1,338.24 x 1,338.12 um (1,790,726 um2); die 2,200 um square; 773,230 um2 of cells | r36 sign-off goals | met |
| setup | 0 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.012 ns (func and bist) | r36 sign-off slack | met, 12 ps of margin |
| hold | 50 ps uncertainty, slow and fast | +0.051 ns at fast | r36 sign-off slack | met |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | met | r36 sign-off, `scripts/pwm_matching.tcl` | met |
| PWM matching | six outputs of an axis within 1.5 ns | at most 0.880 ns at slow (axis 1, both edges) | `scripts/pwm_matching.tcl` on r36 | met |
| clock insertion and skew | at most 3.5 ns and 0.7 ns, macros within 0.1 ns of their flops | 2.801 ns, register skew 0.565 ns, macros within 0.068 ns | `scripts/clock_tree_report.py` on r36 | met |
| clock-pin slew | 150 ps at typical | 126.8 ps at most | r36 sign-off clocks | met |
| electrical | Liberty and SDC slew, capacitance, fan-out | no pin over | r36 sign-off electrical | met |
| antennas | ratio at most 200 | no net over | r36 sign-off antenna | met |
| idle and one-axis power | at most 15% and 45% of full load | idle 14.72% and one axis 21.06% of 17.643 mW (standard cells, slow, gate-level activity) | `scripts/power_ratios.py` on r36 | met |
| per-workload IR | figures for each workload, fed at the ten core pads | at most 0.562% (VDD) at 1.25 times full load; see below | `scripts/workload_ir.py` on r36 | met |
| clock-gated flops | at least 90% | 93.25% (4,005 of 4,295 flops) | `scripts/clock_gate_share.py` on r36 | met |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most | `scripts/sram_idle.py` on r36 | met |
| SRAM and bank clock enables | each enable only for its accesses (the specification, Memories and memory map, and Clock tree) | every macro within its bar in workload, isa and tap_bist | `scripts/sram_enables.py` on r36 | met |
| static IR drop | at most 2% per rail at 1.25 times full-load power (sign-off holds its own figure to 1.6%) | sign-off 0.277% on VDD and 0.178% on VSS; 0.562% at 1.25 times full load | r36 sign-off ir, `scripts/workload_ir.py` | met |
| reset X check | no control output unknown after reset | no unknown output | `scripts/reset_xcheck.py` on r36 | met |
| scan | eight chains, stitched by location | shift through every chain of the final netlist, no mismatch | `scripts/scan_shift.py` on r36 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation among 2,558 shapes | `scripts/tm2_spacing.py` on r36 | met |
| LVS | no error | 24 of 24 items | r36 sign-off lvs | met |
| DRC | no marker, density on | 863 rules run, no marker | r36 sign-off drc | met |
| power grid | every supply net fed and connected | 11 of 11 items | r36 sign-off grid | met |
| top routing layer | signal wires up to Metal5 | the 59 port nets reach the bond pads on TopMetal2; no other signal wire above Metal5 | r36 sign-off routing, `scripts/check_floorplan.py` | open ('tool:' row) |
| repeatable closure | every clean `make signoff` closes, with the ECO and at most one touch-up pass | r34 to r37 give the same databases and figures, and the ECO alone meets setup, hold, slew, capacitance and the antenna rule | r34 to r37 | met |

### Power and IR for each workload

From the final netlist of r36 at the slow corner (1.08 V, 125 C), with the
routed parasitics and the activity of each workload's window of the
gate-level bench (`scripts/power_ratios.py`), and the static drop with the
grid fed at the ten core pads (`scripts/workload_ir.py`). In mW, and drop in
% of 1.08 V:

| r36, slow corner | full load | one axis | idle |
|---|---|---|---|
| clock tree buffers | 5.461 | 1.544 | 1.230 |
| clock tree delay buffers | 1.211 | 0.241 | 0.164 |
| clock gates | 0.231 | 0.190 | 0.187 |
| flops | 5.342 | 1.228 | 0.893 |
| logic | 5.345 | 0.460 | 0.072 |
| standard-cell leakage | 0.052 | 0.053 | 0.052 |
| standard cells | 17.643 | 3.716 | 2.598 |
| SRAMs, with leakage | 3.510 | 0.013 | 0.006 |
| pads | 1.600 | 1.500 | 1.570 |
| total | 22.700 | 5.230 | 4.170 |
| standard cells, % of full load | 100 | 21.06 | 14.72 |
| IR drop VDD / VSS, % | 0.449 / 0.325 | 0.078 / 0.081 | 0.060 / 0.068 |

At 1.25 times full load (22.054 mW of standard cells) the drop is 0.562% on
VDD and 0.406% on VSS, against 2%. Sign-off's own power check reads
23.22 mW for the design. r37 gave the same table. Against release 1.0 (r23),
the clock tree's delay buffers draw 0.416 mW more at full load and 0.098 mW
more in idle, most of the 0.153 mW by which idle standard-cell power rose
(14.25% to 14.72% of full load).

## History since RTL freeze

r21 (`af61e75`, with the sign-off configuration of `0b93dd6`) passed the
same checks; its `make` ended in SIGNOFF FAIL only on its stale pending
rows, and sign-off run again by hand with the new list read SIGNOFF OPEN
(see "r21 and r22: one Liberty for flow and sign-off").

Since `0b93dd6`, sign-off reads the standard-cell Liberty that the flow
builds with, the kit's release in `libs.ref` (0.1.4). The older copy that
it read before (0.1.3) read r20's layout 0.19 ns better in setup and
0.044 ns better in hold than the flow did; with one library, the ECO's last
figures equal sign-off's.

Release 1.0.1 changes no RTL. Its bench adds one check to the idle run
(mcycle stands still across a WFI sleep), and its flow the changes listed
under "What release 1.0.1 changes" above.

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
flow from synthesis to global placement with its constraint checks and the
held-cell check's fault test (`make ci-flow`), `signoff run signoff/wigeon.toml --early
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

It passed on r36's database (119 s): every view read back, the timing views
agree with the netlist on all 27 output arcs within 0.02 ns at each corner,
and each mode's SDC times the final netlist at slow with no violation. It
passed before on r23's and r24's databases, for release 1.0.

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
