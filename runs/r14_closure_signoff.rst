r14: the closure changes rebuilt, measured by sign-off
======================================================

r14 rebuilds r13's design with the placement naming fault mended.
``make signoff`` started in a fresh clone at ``913a22f`` with an empty build
folder. Before the ECO began, the clone was moved to ``f892138`` (the ECO's
macro clock stage, ``flow/eco.tcl`` only), and a branch commit ``1976470``
was made on top of it in the clone, carrying the power script's dump fix
of ``b0d22ac`` (``scripts/power_ratios.py`` only). Neither change is read by a stage that
had already run. The run is the first that sign-off measured since r12, and
it is not signed off.

Flow
----

===============  ==============================================================
stage            figures
===============  ==============================================================
synthesis        39,269 logic cells, 4,281 flops, 153 clock gates
floorplan        core 1,338.24 x 1,338.12 um, die 2,200 um; 51.78% utilization
placement        47,983 cells, 656,884 um2; func setup +0.003 ns; 272 capture
                 and PWM cells held (as r13)
clock tree       2,957 clock buffers; -0.191 ns setup (recovery from the core
                 reset synchronizer to ADC lane registers), +0.041 ns hold
global route     no overflow; -0.883 ns before and -0.168 ns after repair;
                 176 antenna nets, 2 after repair
detailed route   0 router violations, 0 antenna nets
ECO              -0.964 ns at slow in func on the scaled extraction, repaired
                 to +0.153 ns; 102 setup buffers, 128 hold buffers, 29 macro
                 input nets buffered, one delay stage on imem0's clock pins;
                 rerouting every net and three antenna rounds (59 diodes)
                 left -1.118 ns in func and -0.195 ns of hold in shift at fast
===============  ==============================================================

ECO summary, before and after the reroute::

    repaired   func_slow setup    0.153 ns  hold    0.130 ns
    repaired   shift_fast setup   5.651 ns  hold    0.051 ns
    final      func_slow setup   -1.118 ns  hold    0.053 ns
    final      shift_fast setup   5.849 ns  hold   -0.195 ns

Sign-off
--------

``signoff run signoff/wigeon.toml -j 8 --record``, beside the project checks:

::

    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 98 s
    FAIL  grid         11 of 12 items passed, 156 s
    PASS  crossings    15 of 15 items passed, 199 s
    FAIL  equiv        6 of 7 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 340 s
    OPEN  electrical   16 of 28 items passed, 343 s
    PASS  corners      15 of 15 items passed, 345 s
    OPEN  slack        56 of 63 items passed, 345 s
    PASS  clocks       30 of 30 items passed, 607 s
    PASS  sdc          34 of 34 items passed, 609 s
    PASS  exceptions   3 of 3 items passed, 609 s
    PASS  bench        17 of 17 items passed, 823 s
    PASS  constrained  26 of 26 items passed, 890 s
    OPEN  routing      5 of 6 items passed, 912 s
    PASS  macros       15 of 15 items passed, 915 s
    PASS  coverage     3 of 3 items passed, 965 s
    PASS  power        4 of 4 items passed, 1266 s
    PASS  lvs          24 of 24 items passed, 1572 s
    PASS  ir           2 of 2 items passed, 1970 s
    OPEN  gatesim      23 of 24 items passed, 2193 s
    OPEN  rtl          5 of 6 items passed, 2802 s
    PASS  mutants      2 of 2 items passed, 2817 s
    FAIL  drc          3 of 4 items passed, 3746 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL wigeon (not signed off): 20 passed; failed: equiv, grid, drc; open: gatesim, rtl, routing, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Against r12, the output setup miss on spi_miso is gone (no hold cell is left
on a port path), grid and equivalence pass, and the tri-state pads no longer
exceed their tables. The rows of ``signoff/pending`` for grid and equiv were
therefore left with nothing under them and fail as stale; they are removed.

==================  ======================================  ======================================
class               r12                                     r14
==================  ======================================  ======================================
setup               -0.324 ns (spi_cs_n to spi_miso)        -0.919 ns (ECO buffer chain); spi_miso met
hold                -0.129 ns, adc_sdo[0] in shift, fast    -0.172 ns, enc2_a in shift, fast
electrical          66 pins over (A_DOUT, tri-state pads)   1 A_DOUT pin (119.9 fF), 2 slew pins
equivalence         3,206 of 4,287 registers differ         passes
RTL comparison      70 registers differ                     32 registers differ
grid                IOVDD and IOVSS without a source        passes
gate level          7 of 24 items fail                      1 of 24 (tap_bist, final netlist)
DRC                 clean                                   120 TV2.b at the strap bridges
PWM matching        1.730 ns (axis 2)                       1.707 ns (axis 3), three axes over
clock, macro        +0.046 ns                               +0.151 ns (imem0)
idle power          49.95% (per-period full load)           22.77% (back to back, on r13's database)
==================  ======================================  ======================================

What failed, and why:

* Setup, -0.919 ns (e_fwd_a[2] to read_word[9]). The ECO's setup repair
  strung 33 sg13g2_buf_1 in series on a side path (and chains of 6 and 3
  elsewhere). On the placement estimate of their nets the path passed; on
  the routed nets it lost 4.3 ns in the chain. Chains of three or more new
  rebuffer cells are now removed after each setup repair (``7d90776``).
* Output setup pwm3_wh, -0.069 ns, and PWM matching (below). The latest
  arrival at every PWM pin comes from the core reset synchronizer's output,
  which gates the pins in test modes and fans out over the whole core, not
  from the axis's output flops: at slow pwm1_ul has 0.266 ns of slack from
  ``core_rst_sync_n`` and 2.942 ns from its own output flop.
* Hold in shift, -0.172 ns at fast (enc2_a to a QEI synchronizer), after
  +0.051 ns at repair: the reroute of every clock net moved the arrivals.
  Keeping the wires of the clock nets that the ECO did not change was
  tried (below) and did not converge.
* Electrical: imem1's A_DOUT[25] at 119.9 fF (limit 64). Its capture
  register was resized by the route stage's repair, which set it PLACED,
  and legalized 280 um from the pin. Route and ECO now set the held cells
  FIRM again before legalizing. Two pins of one long net at 2.524 ns
  against 2.507 ns.
* Gate level: tap_bist on the final netlist, from every start state
  (status READY after leaving SCAN_MODE). Traced on the final netlists of
  r13 and r14 to two causes: the BIST sequencer's flops are on the scan
  chains and kept shifted values after SCAN_MODE (fixed in the RTL since,
  ``a04cfeb``: SCAN_MODE holds the system reset too), and the scan-out pins
  follow a chain's last flop, which changes one clk edge after the TCK edge
  that switches the mode (a level under one period). The other 11 runs pass
  on both netlists from every start state, all-ones included.
* RTL comparison: 32 of 4,279 registers (s2_result) differ, 70 in r12; the
  cause has not been traced this time.
* routing:top_layer: the bond pads on TopMetal2 as before (tried again with
  this version of the tool; its row stays a 'tool:' row).

Clock tree report on the extracted layout::

    corner mode    sinks  gates macros   first insertion    skew    regs   macro
    slow   func     4254    147     12   1.560     3.496   1.935   0.468  +0.151
    typ    func     4254    147     12   0.989     2.198   1.210   0.267  +0.120
    fast   func     4254    147     12   0.666     1.477   0.811   0.179  +0.094
    FAIL func: u_core.u_imem0.u_macro/A_BIST_CLK +0.151 ns from its flops

The ECO's new stage brought imem0's clock from 0.072 ns early (late
arrivals) to +0.021 ns on its estimate, but it was placed at the macro
buffer, 330 um from the pins, and on the routed wire it came 0.151 ns late.
It is now placed beside the pins.

Project checks
--------------

==================  =========================================================
check               result
==================  =========================================================
reset X check       PASS
gated share         PASS at 98.18% as the script then counted; 93.55% once a
                    gate whose enable is tied high counts as none (``a57a7df``)
SRAM idle           PASS, 0.104% at most
scan shift          PASS, 8 chains of 526 to 527 flops, no mismatch
PWM matching        FAIL at slow: axes 1, 2 and 3 at 1.520, 1.631 and
                    1.707 ns over both edges (limit 1.5); typical and fast met
TopMetal2 spacing   PASS, 0 of 2,555 shapes
clock tree          FAIL, imem0's clock 0.151 ns late
power ratios        stopped unfinished at the session's end (its gate-level
                    build ran behind sign-off); see Power
==================  =========================================================

Power
-----

r14's own power run was stopped unfinished at the session's end. The
figures below were measured with the same script on r13's routed database,
whose RTL is r14's, with the 24 PWM buffer nets renamed (r13's naming fault)
and the parasitics extracted afresh. Standard cells at the slow corner, from
gate-level activity, in mW::

    mW                            full load   one axis       idle
    clock tree buffers                7.333      3.305      2.983
    clock tree delay buffers          0.900      0.259      0.210
    clock gates                       0.253      0.194      0.190
    flops                             5.298      1.157      0.820
    logic                             5.218      0.463      0.085
    standard-cell leakage             0.051      0.051      0.050
    standard cells                   19.052      5.429      4.339
    standard cells, % of full        100.00      28.49      22.77

One axis meets its 45%; idle misses 15% (2.858 mW). By instance, idle's
clock power is the trunk from the pad to the 147 root gates (65 sg13g2_buf_16,
1.58 mW) and the free-running gate's tree (69 sg13g2_buf_16 and 20 delay
buffers for 198 flops spread over the chip, 1.56 mW), and those 198 flops
draw 0.78 mW. Swapping the buf_16s of both for buf_8 on the tree-stage
database saved about 0.76 mW on the default activity, which alone is not
enough.

Trials beside the run
---------------------

A DRC run of the power grid alone on r14's floorplan database found 120
TV2.b markers where the strap bridges meet the inner VSS ring: their via
arrays lay over pdngen's own vias at nine crossings. ``flow/pdn.tcl`` lays
them beside those vias since ``27368bc``; r14 carries the fault, and its
sign-off DRC shows it. A second run with that fix, r15, was stopped in
routing once the RTL fault above was found.

The ECO changes of ``7d90776`` were tried on a copy of r14's routed
database. The chain removal took out chains of 33, 6 and 3 buffers. With
the wires of the unchanged clock nets kept, the router's first pass read
57,983 violations and the second 46,809 at 90%, against 14,202 and 3,263 in
r14's own ECO, so the trial was stopped and the clock nets are rerouted
again (``2d20b73``).

``make handoff`` ran on r14's database after sign-off (320 s): every view
was written and read back, and the three timing views agree with the
netlist on all 27 output arcs within 0.02 ns.

The tree stage was rebuilt for idle power on a copy of r14's placement
(``2e85940``): a cluster trunk of 40 buffers to the root gates, which are
held in place while the tree is built, the free-running gate fed ahead of
it, and the always-running buffers sized down to a 0.15 ns slew at slow.
On the stage's estimate, insertion fell from 3.626 to 2.831 ns (register
skew 0.321 ns, shift 0.350 ns) and the trunk and free tree from 1.558 and
0.810 to 0.562 and 0.423 mW; setup -0.063 ns and hold +0.055 ns after the
stage's repair, against -0.191 and +0.058 ns. Neither routing nor a
gate-level power run has been made with it.

Not checked
-----------

* r14's own power run (``scripts/power_ratios.py``) was stopped unfinished
  at the session's end, so the per-workload IR check behind it did not run.
* Sign-off's extra DRC decks ran with the main deck; only TV2.b failed.
