r10: make signoff from a clean checkout, to GDS and a verdict
=============================================================

``make signoff`` ran in a fresh clone with an empty build folder. It started
at commit ``bb8faaa``. The clone was brought forward twice between stages,
and make redid the stages whose inputs had changed:

* to ``cd9207a`` during routing (the ECO script, the S7 bench run and its
  bench list, documents), before any of those files was read;
* to ``721729c`` after the first ECO and during the first GDS step. That
  commit mends the ECO's mode handling and replaces the kit's fill with
  ``flow/fill.py``, so make redid the ECO, the GDS and everything after.

Synthesis, floorplan, placement, clock tree and route ran once, on the same
inputs as at ``721729c``. The later commits (``32615a8`` on) change the
clock tree and antenna repair and did not run here.

Clock tree
----------

The trunk is split at the pad into the root-level gates, the test clock mux
and the rest, and the balancing chains sit at tree roots. The tree step
reported 2,386 clock buffers (849 of them balancing delay), against 3,049 in
r09, and ended at +0.031 ns of setup and +0.108 ns of hold at the slow
corner. The project's clock report on the extracted final layout::

    corner mode    sinks  gates macros   first insertion    skew    regs   macro
    slow   func     4252    145     12   1.135     2.995   1.861   0.405  +0.024
    slow   shift    4380    148     12   1.135     3.060   1.926   0.470  +0.024
    fast   func     4252    145     12   0.511     1.333   0.823   0.207  +0.018

Insertion (3.5 ns) and skew over flops and macro pins (0.7 ns) are met in
every mode, and each macro sits within 0.024 ns of its flops. Skew counted
over the clock gates' pins as well is 1.86 ns, as the gates sit at the top of
the tree by design.

Route and ECO
-------------

Global route had no overflow. The route stage repaired at global route
(setup -1.080 to -0.108 ns) and routed with no violation and no antenna net
left. The ECO stage repaired on the extracted routing in the three modes at
both corners, then removed every signal wire and routed again::

    routed     func_slow  setup -0.256 ns  hold -0.278 ns
    routed     shift_slow setup  4.311 ns  hold -2.584 ns   (scan inputs)
    repaired   func_slow  setup  0.012 ns  hold  0.090 ns
    cells changed 135, nets rerouted 51,023
    final      func_slow  setup -0.041 ns  hold  0.095 ns
    final      func_fast  setup  5.019 ns  hold  0.050 ns
    final      shift_fast setup  6.937 ns  hold  0.035 ns

Four nets were left above the antenna ratio after one round of repair; the
stage now repeats the round up to three times (``32615a8``). The first ECO,
at ``cd9207a``, put its func exception and case analysis into the bist mode
(constraint commands follow the last SDC read, not set_mode); its result was
set aside.

GDS
---

The GDS step (2.5 minutes) merged the cells, added the seal ring and filled
every density-checked layer.

Sign-off
--------

``signoff run signoff/wigeon.toml -j 8`` on the result, in func, shift and
bist at the slow, typical and fast corners:

===========  ======  ============================================================
check        state   figure
===========  ======  ============================================================
slack        open    setup -0.338 ns at slow in func and bist, 17 endpoints, from
                     the fetch bank select (d_bank) through chains of buf_1 left
                     by placement repair to the execute operands; hold met
                     everywhere; shift setup +4.3 ns
electrical   open    slew up to 3.26 ns on the macros' A_BIST_ADDR pins (21
                     pins); spi_miso and tdo pads at 10.25 pF against 10 pF
                     tables; six clock drivers at fan-out 9 to 16
antenna      fail    4 nets, up to ratio 378 (limit 200)
clocks       fail    clock-pin slew 163 ps at typical at 4 of 4,281 pins
                     (limit 150 ps); latency, skew and port skew pass
gatesim      open    tap_bist fails at every seed (adc_cs_n low for one clk
                     cycle); 11 other runs pass
rtl          open    3,144 of 4,063 registers and 172 macro inputs differ, with
                     189 and 188 registers unmatched by name
routing      open    the 59 port nets on TopMetal2 (the 'tool:' row); no
                     overflow, no router violation
drc          pass    no marker, extra rules and density included (fails only
                     on its stale pending row)
equiv        pass    6 of 6 items (fails only on its stale pending row)
crossings    pass    15 of 15 items (fails only on its stale pending row)
lvs          pass    24 of 24 items
grid, ir     pass    static drop within 2% per rail
power        pass    4 of 4 items
bench        pass    12 runs (17 items)
coverage     pass    99.55% of lines, 99.35% of branches
mutants      pass    26 of 30, 17 of 20 in control logic
===========  ======  ============================================================

The DRC found nothing but 893 Pad.fR markers where the kit's bond pads meet
its I/O cells, inside black boxes, which sign-off notes and does not count.
The verdict was SIGNOFF FAIL: 19 checks passed; equiv, crossings and drc
failed only on their stale pending rows; antenna and clocks failed; gatesim,
rtl, routing (the 'tool:' row), slack, electrical and record stayed open.
The run was not made with --record, so runs/signoff.csv has no row.

The project's checks, on the same build: reset X check, clock-gated share
(93.58%), SRAM enables in idle (0.104% at most), scan shift through all
eight chains (on the placed netlist as make ran it, and in a separate run on
the final netlist), PWM matching (1.399 ns worst spread, latest pin 9.76 ns
after the clk pad), TopMetal2 spacing (no violation among 2,033 shapes) and
the clock report all pass. make signoff ended with status 2 after 1 hour 54
minutes from the resumed ECO stage, as the verdict fails. Its power-ratio
step was stopped, because a second run of the same checks, started by hand
on the same build to save time, shared its work folder (a fixed cache path,
since moved under the checkout's build folder); the hand-started one was
stopped too once the two had overwritten each other's gate-level build, so
the power ratios were not measured on r10.

Two of the open items were followed up on copies of this database:

* RTL comparison: synthesis's clock gates had SCAN_MODE as their test
  enable, so in SCAN_MODE with scan_en low they clocked every enable register
  that the RTL holds. With the 141 inferred gates moved to scan_en, the
  comparison found 70 registers differing instead of 3,144, and no macro
  input instead of 172 (``f1e5637`` makes that change in the flow).
* tap_bist at gate level fails the same way with that change. adc_cs_n
  toggles while SCAN_MODE is current, where the core reset follows rst_n.

Causes and next steps
---------------------

* Setup: the flow's extraction reads 0.3 ns better than sign-off's on the
  failing path, so the ECO needs a setup margin of that size, and the
  placement repair's buf_1 chains on the bank select want sizing.
* The MBIST address nets keep their slew because the ECO's repair_design had
  no parasitics of its own (EST-0027).
* Fan-out and antennas are addressed by ``32615a8``.
* The tap_bist gate-level failure and the RTL comparison were not analysed.
