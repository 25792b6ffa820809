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

    SIGNOFF FAIL wigeon (not signed off): 22 passed; failed: antenna, drc, slack, electrical; open: gatesim, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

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
drc          FAIL: 4 NW.b markers (NWell notch, 0.62 um) in the pin-diode rows
             beside dmem0 and dmem1 (r19: clean)
lvs, ir,     pass
power,
equiv,
crossings,
mutants
routing      OPEN: the 'tool:' row, tried again with signoff 1.6d
===========  =====================================================================

The pin diodes did what they were for: no macro pin breaks the antenna
rule, and the ECO and touch-up ended with no antenna net. They also brought
two new misses. The rows were cut to each diode, and where two diodes stood
one site apart no filler could close the gap, which breaks the NWell notch
rule; ``a19647b`` puts cells less than 1 um apart in one row (on a new
placement no gap under 1 um is left, against 344 in r20's, most of them
abutting). Second, OpenROAD counts a diode as a load against the Liberty fan-out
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

The ECO leaves buffers that drive nothing. Its macro clock step feeds the
buffer that drives a late macro's clock pins from a level up. Where that
buffer is a delay stage below the macro's own clock buffer (a balancing
stage of the tree, or the first pass's delay stage in the second), the
buffer above is left without a load: for imem0 and sintab in the first
pass and imem1 in the second, with seven repair buffers (10 in all). They
do no harm to function or timing, but are dead cells.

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

Power and IR
------------

``scripts/power_ratios.py`` on the final database (slow corner, nominal SPEF,
gate-level activity), from the run's own ``make``::

    mW                            full load   one axis       idle
    clock tree buffers                5.369      1.422      1.103
    clock tree delay buffers          0.788      0.160      0.113
    clock gates                       0.233      0.191      0.188
    flops                             5.319      1.196      0.860
    logic                             5.114      0.437      0.064
    standard-cell leakage             0.050      0.050      0.049
    standard cells                   16.872      3.456      2.377
    macros                            3.510      0.013      0.006
    pads                              1.600      1.500      1.570
    total                            22.000      4.970      3.950
    standard cells, % of full        100.00      20.48      14.09

Idle is 14.09% of full load (r19: 14.80%) and one axis 20.48% (r19:
21.14%). ``scripts/workload_ir.py`` with those instance powers, fed at the
ten core pads::

    workload         rail  power mW  worst drop mV  drop %
    full load        VDD     16.872          4.590   0.425
    full load        VSS     16.872          3.770   0.349
    one axis         VDD      3.456          1.280   0.119
    one axis         VSS      3.456          1.360   0.126
    idle             VDD      2.377          1.100   0.102
    idle             VSS      2.377          1.220   0.113
    full load x1.25  VDD     21.090          5.740   0.531
    full load x1.25  VSS     21.090          4.710   0.436

Hand-off
--------

``make handoff`` in the clone (162 s) wrote every view and read each back.
The first attempt failed in the netlist check: 10 buffers that drive nothing
have no parasitics, and the check counted them as a disagreement between
netlist and SPEF. ``c224031`` counts them apart; a SPEF with one loaded
net's parasitics removed still fails it. The views' own timing agrees with
the netlist on all 27 output arcs within 0.02 ns at each corner, and the
three mode SDCs read back with no violation on the handoff SPEF.
