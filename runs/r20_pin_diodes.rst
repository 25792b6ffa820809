r20: pin diodes and a second ECO pass
=====================================

``make signoff`` from an empty build folder, started in a fresh clone at
``57947f7``: every change of r19 and its ECO fixes, a diode beside every
macro input that logic drives (654 pins, in rows kept at each macro's pin
edge), and the touch-up stage running the ECO a second time on the ECO's
own routed and extracted result. Before sign-off began the clone was pulled
to ``1988ebf``, which changes only ``signoff/pending`` and the run records;
no stage reads them. The hand-off views were built afterwards in the same
clone with the netlist check of ``c224031``.

Flow
----

=================  =============================================
stage              r20
=================  =============================================
synthesis          39,697 logic cells, 4,287 flops, 153 gates
placement          49,021 cells, 662,855 um2, +0.030 ns;
                   654 pin diodes held
clock tree         2,590 buffers, 342 hold cells;
                   -0.014 / +0.016 ns
global route       no overflow; -0.375 ns after repair
detailed route     0 violations, 1 antenna net
ECO                3 clock drivers upsized, 391 cells changed,
                   1,599 nets rerouted; repaired +0.148 ns,
                   final -0.405 ns setup (func, slow) and
                   -0.060 ns hold (shift, fast), 0 antenna nets
touch-up           1 clock driver upsized, imem1's clock stage
                   fed a level up and one delay stage added,
                   97 cells changed, 1,261 nets rerouted;
                   final +0.028 ns setup, -0.062 ns hold,
                   0 antenna nets
=================  =============================================

The ECO and touch-up figures are their own extraction. Each stage joined
pin diodes to their pins' nets again where a repair had buffered the net:
108 in placement, 33 in the tree stage, 8 in routing, 64 in the ECO and 25
in the touch-up.

Sign-off
--------

``signoff run signoff/wigeon.toml -j 8 --record`` in the clone::

    VERDICT_LINE

===========  =====================================================================
check        r20 (r19 in brackets)
===========  =====================================================================
antenna      passes; fails only on its pending row (r19: 3 nets)
slack        FAIL: setup met; hold -0.018 ns at fast in func, shift and bist,
             u_core.u_cpu.mtvec[7] to imem1 A_ADDR[5], 2 endpoints
             (r19: setup -0.118 ns, hold +0.008 ns)
electrical   FAIL: 5 pins of dmem1 (A_BM[19] to A_BM[23]) at 0.92 ns slew
             against 0.595 ns at slow, 0.55 against 0.476 ns at typical
             (r19: one buffer at 339 fF against 300 fF)
clocks       passes (r19: passes)
rtl          passes, 2 of 13,908 compare points on 20,000 random cycles
gatesim      OPEN: tap_bist on the final netlist from every start state, the
             scan-exit runt on pwm1_uh, here 1.304 ns after the clk edge; the
             other 23 runs pass
drc, lvs,    DRC_LINE
ir, power,
equiv,
crossings,
mutants
routing      OPEN: the 'tool:' row, tried again with signoff 1.6d
===========  =====================================================================

The pin diodes did what they were for: no macro pin breaks the antenna
rule, and the ECO and touch-up ended with no antenna net. They also brought
a new miss. OpenROAD counts a diode as a load against the Liberty fan-out
limit of 8, and sign-off does not. The touch-up's repair_design split
dmem1's byte-mask net, which feeds A_BM[16] to A_BM[23] and their eight
diodes, and left five pins behind a sg13g2_buf_1 (fanout25176) 170 um from
the macro. The macro-input step that follows judged the new net on the
placement estimate and left it alone. The fix for the next run is to keep diodes out of
the flow's fan-out count, or to give the ECO's macro-input step the last
word after every repair.

The hold miss is two address bits of imem1 whose hold cells the touch-up's
reroute left 0.062 ns short on its own extraction and 0.018 ns short at
sign-off. Setup is met for the first time since r18.

The touch-up's second pass leaves buffers that drive nothing: its macro
clock step moved imem1's and sintab's delay stages a level up and so
unloaded the clock buffers above them, and repairs unloaded eight more (10
in all). They do no harm to function or timing, but are dead cells.

Project checks
--------------

The reset X check, gated share (93.42%), SRAM enables in idle (0.104% at
most), the scan shift through every chain (0 mismatches), PWM matching and
TopMetal2 spacing pass. PWM matching over both edges at slow: 0.813, 0.706,
0.670 and 0.563 ns on axes 0 to 3 (at most 1.5 ns).

The clock report fails::

    FAIL func: u_core.u_imem1.u_macro/A_CLK +0.119 ns from its flops

imem1 came +0.062 ns late after the first pass. The touch-up fed its delay
stage a level up (0.197 ns earlier on the extraction) and added one delay
stage, priced on the placement estimate at -0.077 ns; routed, the macro
clock is 0.119 ns late against the 0.1 ns that the report allows.

POWER_SECTION

Hand-off
--------

``make handoff`` in the clone (162 s) wrote every view and read each back.
The first attempt failed in the netlist check: 10 buffers that drive nothing
have no parasitics, and the check counted them as a disagreement between
netlist and SPEF. ``c224031`` counts them apart; a SPEF with one loaded
net's parasitics removed still fails it. The views' own timing agrees with
the netlist on all 27 output arcs within 0.02 ns at each corner, and the
three mode SDCs read back with no violation on the handoff SPEF.
