# WIGEON-MCC

WIGEON-MCC is a four-axis servo controller chip on IHP SG13G2. A supervisory
MCU loads its program and coefficient tables over SPI, and the chip then runs
the field-oriented current loops of four motors on its own at 115 MHz. The
core is an RV32I pipeline with Zfinx floating point, a fused multiply-add
unit, a sine, cosine and arctangent unit and a radix-4 divider, with two
program macros, two data banks and two coefficient tables, inside a ring of
75 pads. It is implemented flat as one level, `wigeon`.

![Routed layout](doc/layout.png)

The picture shows the routed chip of run r39, at release 1.1 (`942d0d1`):
the coefficient tables along the north edge, the program macros facing each
other at the east edge, the two data banks face to face in the south-east
corner, the logic to the west of them, the core ring, and the pad ring with
its bond pads. The second picture shows the same core with its 78 spare
modules (yellow) and its decap cells (green).

![Spare modules and decap](doc/spares.png)

## Status

**Release 1.1 (`942d0d1`) is the current release.** The sources at the head
of this branch carry the functional fixes meant for release 1.2, but no
layout of them has yet met every target of release 1.1, so they are not
released; see "Release 1.2 work, not released" below. Every figure in this
README's Targets section is release 1.1's.

**Release 1.1 is commit `942d0d1`.** The design is not signed off: the
routing 'tool:' row stays open, as it did for releases 1.0 and 1.0.1. Runs
r39 and r40, each `make signoff` from an empty build folder in a fresh
clone of `942d0d1`, side by side and with no step by hand, both ended in
(see the run record "r38 to r40: release 1.1"):

```
SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
fail top_layer: 59 nets above Metal5: adc_cs_n on TopMetal2 at 105.000 1346.000 um, ... and 54 more [open: tool: ...]
```

Every project check passed in both, with the same figures, and each `make`
ended with status 0. The two runs gave the same database at every stage,
from placement to `6_final.odb`. `signoff run --release` on r39's build
failed only routing, the open 'tool:' row, as the release bars require.
`make handoff` on r39's build wrote every view and read each back (171 s).
CI passed from a fresh clone of `942d0d1` with an empty HOME (883 s), and again at `4a55c86`, after the run records (792 s). After the release,
`8218b30` tidies the spare step and the ECO's entry-buffer step; replayed
from r36's floorplan its placement database equals r39's byte for byte, and
CI passed at it (1,291 s, with other runs on the machine). No clean `make
signoff` was run at `8218b30`.

Release 1.1 changes no function. It meets every target that release 1.0.1
met, and has setup room for a metal-only fix: +0.170 ns at slow in func and
bist against +0.012 ns, above the +0.100 ns bar of this release. Hold at
fast is +0.035 ns against +0.051 ns (limit 0), and idle power 14.85% of
full load against 14.72% (limit 15%).

Release 1.0.1 stays buildable from `09bc63a` and release 1.0 from
`0b737aa` (`git checkout`, then `make signoff`; r36 and r24 are their
clean runs).

### Release 1.2 work, not released

The head of the branch mends faults of function found at the pins after
release 1.1. Each change is listed with its reason under "History since RTL
freeze"; in short:

- a core reset that begins while spi_cs_n is low drops the rest of the
  frame, before its first SCK edge too (two kit flops with set and reset in
  the SPI target);
- the host waits at most 9 cycles for a peripheral register: after 8
  refusals the CPU's next access waits one cycle;
- rst_n while MBIST is current starts no run and keeps the core in reset
  (the MBIST start detection is cleared by trst_n);
- the SRAM wrappers' quiet-cycle assertion is off while the system reset is
  asserted;
- SCAN_MODE asserts both resets at a clk edge after one quiet cycle, at its
  start and its end, so no output has a runt where it ends;
- the scan-out pins take the chains two clk edges after SCAN_MODE's
  synchronizer, one after the PWM hold;
- HALTED in the status byte is sampled at the frame's first SCK edge;
- MBIST raises done one clk cycle before busy falls;
- a detected MBIST start is held until the sequencer takes it, and DRAIN
  lasts one cycle longer, so the fail bits are final a clk cycle before
  done (`459ebd8`);
- the hand-off SDC sources only the delivered common file, by a path from
  its own folder, and the hand-off reads it back from outside the project;
- the flow's decap target is 250 pF, from the corrected derivation in the
  specification (Decoupling);
- placement keeps a room, a placement blockage, at the entry point of each
  of the fifteen input pads that get an entry buffer (eleven rooms: the
  five encoder pads in front of the first bank share one point), free until
  the ECO puts the buffers there (`52bebf4`; r43 and r44 at `ae4c3e3`
  stopped in the ECO on three buffers 36 to 47 um away, and r57 at
  `e0ee091`, with one shared room only, on enc1_a's buffer 31.9 um away);
- the route stage's decap step counts placement blockages as occupied, so
  no decap cell goes into an entry room (`57f7a8d`; r59 at `52bebf4`
  stopped in the route stage's placement check on six decap cells in the
  west edge's rooms);
- the ECO marks the kit's delay cells dont_use for repair_design and setup
  repair and frees them for hold repair alone (`f3ff76c`; in r61 a delay cell
  inserted as a fanout buffer took setup from +0.226 to +0.022 ns once its
  net was routed again);
- the ECO takes the always-running clock buffers (the trunk to the
  root-level gates and the free-running gate's tree) down a size at a time while
  every load stays within 0.18 ns at slow on the routed extraction (r51 read
  idle at 15.08% of full load; r53 14.64%), and undoes a step where a
  register below the buffer becomes later than the latest register arrival
  measured before it (`a23b5d0`; r53, which had no such rule, read register
  skew 0.842 ns); and it gives a far clock pin the kit's largest buffer as
  its driver rather than a buffer of its own (r51's register skew,
  0.927 ns).

The locked testbench changed after release 1.1, and `e0ee091` copies it in:
tap_bist now checks that adc_sclk runs, at least 30 periods in one host
frame, while SCAN_MODE holds with scan_en low. The chip bench (`tests/chip`)
adds eight chip-level runs, one for each fault at the pins, to a copy of it
(`tests/chip/chip_runs.patch`, written to `build/chip/chip_tb.sv` by `make
chip-bench`); sign-off runs it as its extra bench in coverage and mutants.
Which run failed before which mend:

- frame_reset, host_starve, status_halted, mbist_rst, bist_cut and
  scan_exit failed on release 1.1's sources (`bf0bdb7`) and pass from
  `22847db` on (see the run record "r43 to r48: release 1.2 work"), as do
  the MBIST unit bench's done-before-busy check and `make
  check-sdc-outside`;
- scan_trst failed 34 of 2,894 checks on `c1d5d2f` and passes from
  `0e079be` on;
- mbist_scan failed 13 of 6,752 checks on `283f9f3` and passes from
  `459ebd8` on, as does the MBIST unit bench's last-read check, which
  failed at NUM_BANKS 2, 4 and 8 on `283f9f3`.

CI passed at `a23b5d0` (1,330 s), and before at `1d97b69`, `7348c01` and
`22847db`.

The layout is not closed. The last finished layout is r61 (`make signoff`
at `c75502b`, which holds the RTL of `459ebd8` and the flow of `57f7a8d`,
from an empty build folder in a fresh clone). Its sign-off ended
in `SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing`, the
'tool:' row alone, with the mutant bar of a release met by the locked bench
alone (26 of 30, 86.7%; control 95.0%). Every project check passed (the
clock tree report, PWM matching at most 0.987 ns, scan shift, reset X
check, clock-gated flops 93.10%, SRAM enables and idle duty, TopMetal2
spacing, spares, entry buffers, idle 14.46% and one axis 20.83% of
17.597 mW, IR drop 0.583% on VDD at 1.25 times full load), and its `make`
ended with status 0 at 22:08 UTC. Against release 1.1 it reads
register skew 0.413 ns at slow (0.507 ns; limit 0.7 ns), insertion
2.650 ns, every entry buffer within 12.7 um of its entry point and 164.3 pF
of decap (141.8 pF), but setup only +0.022 ns at slow in func and bist
(+0.170 ns), below the +0.100 ns that the release keeps for a metal-only
fix, so release 1.2 is not made. Hold at fast is +0.021 ns (+0.035 ns).
The worst path runs through a delay cell
that the ECO's repair_design had inserted as a fanout buffer, which `f3ff76c`
no longer allows (see the list above). r63, the ECO of `f3ff76c` on a copy
of r61's build folder up to its route stage, met setup +0.199 ns at slow
and hold +0.016 ns at fast on its own extraction with no touch-up pass, and
register skew 0.397 ns; it is a replay with no sign-off, not a release
run. The head has had no `make signoff`.
r62, r61's twin in a second clone, gave the same databases at every stage
to `6_final.odb` and was stopped before its sign-off. See the run record
"r55 to r63: release 1.2"; `runs/signoff.csv` holds r61's figures and
`runs/r61_layout.png` is its routed layout.

After `3608190`, `c7e3c83` moves one flow procedure into the shared
backend file with no change of behaviour, `459ebd8` changes the RTL (the
MBIST pending start, and DRAIN one cycle longer), `a23b5d0` changes the
ECO's always-running clock buffer step (a step is undone where a register
below the buffer becomes later than the latest register arrival),
`e0ee091` copies in the locked testbench, `52bebf4` keeps a placement room
at the entry point of each of the fifteen input pads that get an entry
buffer, `57f7a8d` makes the decap step count placement blockages as
occupied, and `f3ff76c` keeps delay cells for hold repair in the ECO; the
other commits change documents, records, tests and the pending list.
Before r61, r53 (`make signoff` at `3608190`) finished with sign-off open
on the routing row alone, but with register skew 0.842 ns at slow, so its
`make` ended with status 2. r55 (the ECO of `a23b5d0` on a copy of r53's
build) and r56 (`make route` at `459ebd8`) were lost with the machine
before any skew was read; r57 (`make signoff` at `e0ee091`) routed, read
register skew 0.475 ns at slow before its ECO, and stopped in the ECO with
enc1_a's entry buffer 31.9 um from its entry point against the 30 um
reach; r59 (`make signoff` at `52bebf4`) stopped in the route stage's
placement check on decap cells in the new entry rooms. The earlier layouts
of this work each stopped on faults mended since: r43 and r44 (`ae4c3e3`)
on entry buffers 36 to 47 um from their entry point; r46 (`22847db`) on
sign-off's gate-level tap_bist (both switches of four half-bridges high
where SCAN_MODE began) and on the spare grid at the entry room; r48
(`7348c01`) on the scan_request inverter's slew, one clock pin at
153.65 ps at typical and a pulse on pwm0_uh at gate level; r51
(`ffcf7eb`) on the register skew that an ECO buffer caused (0.927 ns),
idle at 15.08% and the name of a synchronizer stage in the crossings
configuration. No earlier ECO or metal change script exists that a new
layout would no longer need. CI passed at `613454b`, `7da663b` and `514a817` from
fresh clones with an empty HOME (2,228 and 2,436 s with layout runs on the
machine, 2,110 s with none), over the 20 minutes that CI aims at; earlier
machines took 1,021 to 1,330 s, and the cause was not read.

Also open in this work:

- Setup room for a metal-only fix: +0.022 ns at slow on r61 against
  +0.100 ns (see above).
- Decap: r61's route stage placed 6,590 cells, 164.3 pF (tree 117.2, macro
  edges 16.1, datapath 31.0), against the 250 pF that the specification now
  derives (Decoupling); placing more decap was not part of this work.
- The locked bench's resets run passes or fails by the seed. In its even
  count, the branch that pulls rst_n waits for the 56th SCK edge of the
  HOST_CTRL write, but the edge counter still holds 56 from the write frame
  before it, so rst_n falls before that frame begins. The frame then starts
  while the core is in reset and is judged by its status byte alone, as the
  interface note says; where READY is back by the status byte, the word is
  written and HALT reads 0 where the run expects 1. With the locked bench
  in Verilator and the kit cells' models, seeds 4, 14, 70, 75 and 82 of 1
  to 100 fail this way, and sign-off's seed passes. The chip bench, whose
  frames keep the 35 ns spi_cs_n gap, fails it on seeds 1 to 40, and passes
  on all of them once the wait also requires spi_cs_n low. The locked
  bench itself does not keep the 35 ns gap where a frame directly follows
  another, since the time that spi_cs_n went high is read before it is set;
  the chip bench's patch sets it. The RTL writes
  or drops the word as the status byte says in every case. The wait is in
  the locked file and stays as it is; the gate-level runs were not tried on
  other seeds.
- A frame that begins while a core reset is under way is judged by its
  status byte alone, as the locked bench's "write starting as rst_n ends"
  check requires; the interface note says so.
- The chip bench's bist_cut run passes partly because the wrappers'
  assertion is off while the system reset is asserted; without that, its
  SCAN_MODE part failed on `ae4c3e3` 33 ns after the mode began. The
  interface note accepts undefined memories after SCAN_MODE, as after
  rst_n.
- `tb/vectors/README.rst`, a locked file, does not list the chip bench's
  program `bench_stores`.

### What release 1.1 changes

- Spare modules. Placement adds 78 modules after global placement, each
  with a NAND2, a NOR2, an AND2, an OR2, two inverters, a mux, an AOI21, an
  OAI21, a sg13g2_buf_4 and two scan flops with reset, inputs tied through
  tie cells, outputs open: 936 spare cells (18,398 um2, 2.36% of the 39,655
  logic cells of synthesis) and 390 tie cells. A staggered grid, modules at
  the channel mouths, along the tables' pin edges and beside each PWM axis,
  and modules where the grid leaves gaps put a module's centre within
  100 um of every logic cell, and each kind of spare within 120 um (the
  channels' capture registers within 310 um). The macros' halos, a band of
  six rows beyond them, and a square around each input pad's entry point
  stay free of spares and decap. Every spare is marked with the property
  `spare`, which every sweep, repair and removal in the flow skips; the
  gates are dont_touch, connected first, and the flops are free, their
  clocks tied low. `scripts/spare_list.tcl` writes every spare's type,
  name and place from the final database, for the next metal-only fix.
- Decap. The route stage places decap cells before detailed routing, near
  the tree's large buffers and the root-level gates, behind the band
  beside the macros and around the datapath, LOCKED so that every ECO pass
  keeps them: 5,884 cells, 141.8 pF (see "What is open").
- Timing room. The 51 root-level gates whose enables had less than 1.0 ns
  at ideal clocks, the motor registers that the CPU writes, get a trunk of
  their own behind six sg13g2_buf_4 stages, and the balancing gives their
  trees as much less delay. The ECO's setup repair, which stopped at
  +0.148 ns on those enables, now reaches its 0.4 ns target.
- Entry buffers. Each input pad's entry buffer goes to its entry point, the
  point of the core nearest the pad's pin outside every macro halo; in
  1.0.1 the legalizer had moved the encoder pads' buffers up to 490 um
  away. The ECO checks every buffer within 30 um of its entry point.
- Checks. Each stage from the tree on compares its spares master by master
  with the placement's list and fails on a lost spare or an open supply
  pin; every ECO pass fails if its decap count changes. The flow's
  constraint check sets aside marked spare flops' pins. New fault tests:
  `make check-spare-fault` (an unmarked tied flop fails the constraint
  check) and `make check-spare-grid` (the grid check fails with one module
  removed) in CI, and `make entry-fault` (a buffer moved 100 um) in
  `make signoff`.

### What is open

- The 'tool:' row on the top routing layer: the 59 port nets reach the bond
  pads on TopMetal2, which sign-off counts as signal wires above Metal5, and
  `scripts/check_floorplan.py` stands in. While it stands, SIGNOFF PASS is
  out of reach. It failed the same way on r39 and r40.
- Decap: 141.8 pF placed against the 200 pF that the specification derives
  from the clock tree's edge charge (92.6 pF by the tree, 16.7 pF beside the
  macros, 32.5 pF around the datapath). The macro strips and the datapath
  regions cannot take their shares under the rule that fills at most half
  of each free run, and their shortfall is not passed on. The branch
  `late-delay-cell` passes it on (201.8 pF on r39's route) and replaces the
  six late-gate buffer stages by one delay cell, which draws about a fifth
  of their idle power; its clean runs (r41, r42) were started and are not
  part of this release.
- Setup room is +0.170 ns against the +0.100 ns bar. The worst path starts
  at a fetch capture register in the program macros' channel and crosses
  the core on a sg13g2_a221oi_1 driving 82 fF; the next are CPU gate
  enables (mcause, mepc, f2_pc, the divider's operands, mcycle) at +0.30 ns.
  The ECO's extraction reads 0.232 ns below its repair, most of it on the
  nets of its own new buffers and on nets that it routes again.
- Every net that reaches a macro or an I/O cell is still routed again in
  each ECO pass and antenna round (DRT-1010).
- The ECO's "legalized" line reads hold worse than its repaired and final
  lines (r39: -0.834 ns in shift at slow against +0.128 and +0.118 ns);
  only its setup figure is used, and the cause was not found.
- Sign-off's mutant check still lists survivors 19, 26 and 103, which change
  only macro pins that the bench may not probe; the project check
  `scripts/sram_enables.py` catches all three. 30 and 32 are equivalent
  (see the mutant note).
- The stricter KLayout antenna deck was not run.

## Targets

Each figure is from run r39 at `942d0d1`, release 1.1. r40 at the same
commit gave every figure again, to the last digit, from the same final
database.

| target | specification | measured | run | state |
|---|---|---|---|---|
| four-axis loop | at most 2,300 of 2,875 cycles | 694 cycles (longest period, at the pins) | r39 bench `test=workload` | met |
| testbench | every run passes | 12 of 12 runs on the RTL; 12 of 12 on the synthesized and on the final netlist from every start state (three seeds and all ones) | r39 sign-off bench, gatesim | met |
| coverage | 90% of lines and branches | 99.55% of lines, 99.35% of branches | r39 sign-off coverage | met |
| mutants | 85% of all, 70% in control logic (sign-off's bars) | 26 of 30 (86.7%), 19 of 20 in control logic (95%); survivors 19, 26 and 103 are caught by `scripts/sram_enables.py`, 30 and 32 are equivalent | r39 sign-off mutants | met |
| clock crossings | every crossing listed with its scheme | 15 of 15 items | r39 sign-off crossings | met |
| equivalence | synthesis netlist equals the RTL, final equals synthesis | both pass | r39 sign-off equiv, rtl | met |
| core outline | 1,780,000 to 1,791,000 um2; die at most 4,840,000 um2 | 1,338.24 x 1,338.12 um (1,790,726 um2); die 2,200 um square; 794,890 um2 of cells, spares and decap included | r39 sign-off goals | met |
| setup | 0 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.170 ns (func and bist) | r39 sign-off slack | met |
| hold | 50 ps uncertainty, slow and fast | +0.035 ns at fast | r39 sign-off slack | met |
| port budgets | SPI 22/20 ns, ADC 30 ns, TAP 40 ns, PWM 12 ns from the clk pad | met | r39 sign-off, `scripts/pwm_matching.tcl` | met |
| PWM matching | six outputs of an axis within 1.5 ns | at most 0.983 ns at slow (axis 0, both edges) | `scripts/pwm_matching.tcl` on r39 | met |
| clock insertion and skew | at most 3.5 ns and 0.7 ns, macros within 0.1 ns of their flops | 2.807 ns, register skew 0.507 ns, macros within 0.062 ns | `scripts/clock_tree_report.py` on r39 | met |
| clock-pin slew | 150 ps at typical | 124.8 ps at most | r39 sign-off clocks | met |
| electrical | Liberty and SDC slew, capacitance, fan-out | no pin over | r39 sign-off electrical | met |
| antennas | ratio at most 200 | no net over | r39 sign-off antenna | met |
| idle and one-axis power | at most 15% and 45% of full load | idle 14.85% and one axis 21.18% of 17.582 mW (standard cells, spares and decap included, slow, gate-level activity) | `scripts/power_ratios.py` on r39 | met |
| per-workload IR | figures for each workload, fed at the ten core pads | at most 0.588% (VDD) at 1.25 times full load; see below | `scripts/workload_ir.py` on r39 | met |
| clock-gated flops | at least 90% | 93.25% (4,005 of 4,295 flops; spare flops are counted apart) | `scripts/clock_gate_share.py` on r39 | met |
| SRAM enables in idle | under 5% of cycles each | 0.104% at most | `scripts/sram_idle.py` on r39 | met |
| SRAM and bank clock enables | each enable only for its accesses (the specification, Memories and memory map, and Clock tree) | every macro within its bar in workload, isa and tap_bist | `scripts/sram_enables.py` on r39 | met |
| static IR drop | at most 2% per rail at 1.25 times full-load power (sign-off holds its own figure to 1.6%) | sign-off 0.306% on VDD; 0.588% at 1.25 times full load | r39 sign-off ir, `scripts/workload_ir.py` | met |
| reset X check | no control output unknown after reset | no unknown output | `scripts/reset_xcheck.py` on r39 | met |
| scan | eight chains, stitched by location | shift through every chain of the final netlist, no mismatch | `scripts/scan_shift.py` on r39 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no violation among 2,558 shapes | `scripts/tm2_spacing.py` on r39 | met |
| LVS | no error | 24 of 24 items | r39 sign-off lvs | met |
| DRC | no marker, density on | 863 rules run, no marker | r39 sign-off drc | met |
| power grid | every supply net fed and connected | 11 of 11 items | r39 sign-off grid | met |
| top routing layer | signal wires up to Metal5 | the 59 port nets reach the bond pads on TopMetal2; no other signal wire above Metal5 | r39 sign-off routing, `scripts/check_floorplan.py` | open ('tool:' row) |
| repeatable closure | every clean `make signoff` closes, with the ECO and at most one touch-up pass | r39 and r40 give the same databases and figures, and the ECO alone meets setup, hold, slew, capacitance and the antenna rule | r39, r40 | met |
| setup room for a metal-only fix (this release) | at least +0.100 ns at slow in func and bist (the specification, Timing room for a metal-only fix) | +0.170 ns | r39 sign-off slack | met |
| spare modules (this release) | every logic cell within 120 um of a spare NAND2, NOR2, inverter and flop; channel capture registers within 310 um; none lost | 78 modules, 936 spare cells; in the final database all 48,752 logic cells within 112.5 um and the 128 channel registers within 297.0 um; all 1,326 cells of the modules in the final database | `make spares` on r39, `make check-spare-grid` in CI | met |
| decap (this release) | 200 pF, derived in the specification, Decoupling | 5,884 cells, 141.8 pF, the same count at the route stage and in the final database | r39 route summary, `make spares` | missed (see "What is open") |
| entry buffers (this release) | each within 30 um of its pad's entry point | 15 buffers, at most 28.1 um; a buffer moved 100 um fails | r39 ECO, `make entry-fault` | met |

### Power and IR for each workload

From the final netlist of r39 at the slow corner (1.08 V, 125 C), spares
and decap included, with the routed parasitics and the activity of each
workload's window of the gate-level bench (`scripts/power_ratios.py`), and
the static drop with the grid fed at the ten core pads
(`scripts/workload_ir.py`). In mW, and drop in % of 1.08 V:

| r39, slow corner | full load | one axis | idle |
|---|---|---|---|
| clock tree buffers | 5.468 | 1.589 | 1.278 |
| clock tree delay buffers | 1.133 | 0.202 | 0.130 |
| clock gates | 0.234 | 0.191 | 0.187 |
| flops | 5.339 | 1.228 | 0.893 |
| logic | 5.354 | 0.459 | 0.071 |
| standard-cell leakage | 0.054 | 0.054 | 0.054 |
| standard cells | 17.582 | 3.723 | 2.611 |
| SRAMs, with leakage | 3.510 | 0.013 | 0.006 |
| pads | 1.600 | 1.500 | 1.570 |
| total | 22.700 | 5.240 | 4.180 |
| standard cells, % of full load | 100 | 21.18 | 14.85 |
| IR drop VDD / VSS, % | 0.470 / 0.341 | 0.072 / 0.073 | 0.063 / 0.065 |

At 1.25 times full load (21.978 mW of standard cells) the drop is 0.588% on
VDD and 0.426% on VSS, against 2%. Sign-off's own power check reads
23.16 mW for the design. r40 gave the same table. Against release 1.0.1
(r36), idle rose by 0.013 mW, most of it the late gates' six always-running
buffer stages (0.025 mW), and full load fell by 0.061 mW, since those gates'
trees carry less balancing delay; spare and decap leakage is under 0.002 mW.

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
(mcycle stands still across a WFI sleep), and its flow the closure changes
of its run records (r26 to r37). Release 1.1 changes no RTL and keeps the
locked testbench; its flow changes are listed under "What release 1.1
changes" above.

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
- SCAN_MODE resets the BIST sequencer, and the scan-out pins follow
  SCAN_MODE through a synchronizer on clk (gate-level tap_bist on r13 and
  r14); how the mode reaches both resets now is the entry on SCAN_MODE's
  clk stages below;
- each PWM axis has a kit flop of its own beside its pads, reset by the core
  reset synchronizer, that holds that axis's six pins inactive (r14's PWM
  matching, 1.707 ns against 1.5 ns);
- each scan-out pin takes its chain through a flop of its own on clk, so
  that it changes only at clk edges when SCAN_MODE ends (gate-level
  tap_bist on r19 and r20).

The sources after release 1.1 change the RTL for faults found at the pins,
each with a chip-level or unit test that failed on `bf0bdb7` and passes now
(run record "r43 to r48: release 1.2 work"); no layout of them is released
yet:

- the SPI target drops the rest of a frame in which a core reset begins,
  before the first SCK edge too, with two kit flops with set and reset
  (a write frame struck after its first SCK edge still wrote its word;
  an SCK-side memory tried first missed a reset before the first edge);
- the host's wait on a peripheral register is bounded at 9 cycles by a hold
  of the CPU's next access after 8 refusals (reads returned 0 and writes
  were lost under continuous core stores);
- MBIST's start detection and level synchronizer are cleared by trst_n
  (rst_n with MBIST current started a run and released the core for three
  cycles);
- the SRAM wrappers' quiet-cycle assertion is off under the system reset
  (it fired when rst_n cut a BIST run);
- SCAN_MODE asserts the core and system resets at a clk edge after one
  quiet cycle at its start and end, through two kit flops on clk (adc_sclk
  fell at the TCK edge that ended the mode, a runt);
- the scan-out pins take the chains two clk edges after SCAN_MODE's
  synchronizer (r46's gate-level tap_bist: both switches of four
  half-bridges high in the cycle where SCAN_MODE began);
- each scan-out stage passes its chain only under the reset bypass, and
  SCAN_MODE's clk stages and the scan-out stages are cleared only where
  rst_n and trst_n are low together, so that trst_n ends SCAN_MODE through
  the TAP and changes no pin between clk edges (the chip bench's scan_trst
  run failed 34 of 2,894 checks on the RTL of `c1d5d2f`);
- HALTED is sampled at the frame's first SCK edge (it was one frame old);
- MBIST raises done a cycle before busy falls (a poll could read both low);
- a detected MBIST start is held in a pending-start flop, cleared by
  trst_n, until the sequencer shows active or MBIST stops being current
  (MBIST loaded by the Update-IR that ends SCAN_MODE started no run: the
  start came while the end of the mode held the system reset that clears
  the sequencer; the chip bench's mbist_scan run failed 13 of 6,752 checks
  on `283f9f3`);
- MBIST's DRAIN lasts one cycle longer, so the fail bits are final a clk
  cycle before done (done rose on the edge of the last compare; the MBIST
  unit bench's last-read check failed on `283f9f3`).

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` verdict
  signs the design off; `signoff/wigeon.toml` configures it.
- Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
  KLayout, as installed with OpenROAD-flow-scripts, and the IHP SG13G2 PDK in
  `$PDK_ROOT`.
- Python 3 (standard library) for the model, the vectors and the checks,
  `llvm-14` and `lld-14` to assemble the test programs, and `patch` to write
  the chip bench.

## Test command

```
bash .ci/run
```

It writes the chip bench (`make chip-bench`), runs `signoff run
signoff/wigeon.toml --only lock,design,bench,coverage,mutants` (the chip
bench is sign-off's extra bench there), the chip bench's scan_trst run
alone with the scan chains' ends driven (`make -C tests/chip scan_trst`), the
flow from synthesis to global placement with its constraint checks and the
fault tests of the held-cell, spare-flop and spare-grid checks (`make
ci-flow`), `signoff run signoff/wigeon.toml --early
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

It passed on r39's database (171 s): every view read back, the timing views
agree with the netlist on all 27 output arcs within 0.02 ns at each corner,
and each mode's SDC times the final netlist at slow with no violation. It
passed before on r36's database for release 1.0.1 and on r23's and r24's for
release 1.0.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface note, arithmetic units, design review, surviving mutants, hand-off views, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and vector generator |
| `tb/` | top-level testbench and its generated vectors |
| `tests/` | test programs (`cases/`), unit benches, the chip bench's runs (`chip/`), model tests |
| `constraints/` | one SDC per mode |
| `flow/` | Tcl flow, driven by the Makefile |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

`build/` is made by the flow and is not part of the repository.
