r19: held cells by property, clock leaf slew in the ECO
======================================================

``make signoff`` from an empty build folder, started in a fresh clone at
``13b7e7d``: synthesis keeps registers without a reset out of state machine
recoding (``8f5d92d``), the scan-out select is lifted for repair_design
(``d599cb1``), the ECO reroutes only the nets it changes (``d599cb1``), the
free-running tree is balanced to within two stages (``28be038``), and held
cells carry a property that every stage reads (``13b7e7d``). Before its ECO
the clone was moved to ``e3fd11c``, where the ECO's clock-slew step counts
only clock pins (on the tree stage's estimate, trunk nets that drive only
buffers reached 0.53 ns at slow and would have been upsized). No stage that
had run reads the files that changed.

The first ECO stopped in legalization::

    [WARNING DPL-0005] Overlap check failed (3).
     u_core.bist_q\[104\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps hold24264 (sg13g2_dlygate4sd3_1)
    [ERROR DPL-0033] detailed placement checks failed.

Three MBIST registers, held now by their property, were upsized by the ECO
in place. Placement keeps room for a held register's widest size, and an
earlier stage had legalized hold cells into that room; the ECO locks every
unchanged cell, so neither could move. The fix (``92eb424``) leaves free the
cells that touch a resized one. The clone was moved to it and ``make
signoff`` started again in the same folder; every stage before the ECO was
kept by its content stamp.

Flow
----

=================  =========================================
stage              r19
=================  =========================================
synthesis          39,697 logic cells, 4,287 flops, 153 gates
placement          48,190 cells, 658,081 um2, -0.116 ns
clock tree         2,474 buffers, 404 hold cells;
                   -0.003 / +0.037 ns
global route       no overflow; -0.095 ns after repair
detailed route     0 violations, 0 antenna nets
ECO                5 clock drivers upsized (0.213 to 0.241 ns
                   at slow), 315 cells changed, 1,427 nets
                   rerouted; repaired +0.150 / +0.050 ns,
                   final -0.283 ns setup (func, slow),
                   -0.028 ns hold (shift, fast), 3 antenna
                   nets
=================  =========================================

The ECO's final figures are its own extraction, which reads more pessimistic
than sign-off's (-0.283 against -0.118 ns on the same path).

Sign-off
--------

``signoff run signoff/wigeon.toml -j 8 --record`` in the clone::

    SIGNOFF FAIL wigeon (not signed off): 21 passed; failed: gatesim, rtl, slack, clocks; open: routing, antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

===========  =====================================================================
check        r19
===========  =====================================================================
slack        FAIL: setup -0.118 ns at slow in func and bist (u_core.bist_q[31] to
             imem1 A_REN through the ECO's macro input buffer, 2 endpoints);
             hold +0.008 ns
electrical   OPEN: one repair buffer (fanout24329) drives 339 fF against 300 fF
             at slow, 305 fF at typical; the scan-out select net and the
             A_DOUT capacitance of r18 are gone
antenna      OPEN: 3 nets, ratios 214.5 (dmem1 A_WEN) and 201.5 (dmem1
             A_BIST_ADDR[2]) on Metal3, 202.5 on Metal4 at a logic gate
clocks       passes; fails only on its stale pending row
rtl          passes (2 of 13,908 compare points on 20,000 random cycles, the
             rest proved); fails only on its stale pending row
gatesim      FAIL: tap_bist on the final netlist from every start state, a
             runt on pwm1_uh where SCAN_MODE ends; 23 other runs pass
drc, lvs,    pass
ir, power,
equiv,
crossings,
mutants
routing      OPEN: the 'tool:' row
===========  =====================================================================

Gate-level tap_bist: a runt at the end of SCAN_MODE
----------------------------------------------------

::

    BENCH FAIL [634136000] tap_bist: glitch on pwm1 pin 0: 1 to 0 after 2.136 ns, 2.136 ns from the last clk edge

In the flattened netlist, pwm1_uh is ``scan_select & chain end | ~scan_select
& hold & output flop``. When SCAN_MODE ends on a TCK edge, the system reset
falls at once (during the mode it follows the reset synchronizer, which the
mode holds in reset) and clears the chain's last flop, while ``scan_select``
follows SCAN_MODE through its synchronizer and is still 1. The pin therefore
follows the flop's reset on the TCK edge, 2.136 ns after the clk edge at
which the last shift had set it. Whether a pin shows it depends on the value
that the bench's shift leaves in the chain's last flop, which changed with
r19's stitching; r18 passed. The fix drives each scan-out pin from a flop of
its own on clk, reset only by trst_n, so that the pins change only at clk
edges when the mode ends.

Project checks
--------------

The reset X check, gated share (93.42%, 4,005 of 4,287 flops), SRAM enables
in idle (0.104% at most), the scan shift through every chain (0
mismatches), PWM matching and TopMetal2 spacing (0 violations among 2,558
shapes) pass, and so does the clock report::

    corner mode    sinks  gates macros   first insertion    skew    regs   macro
    slow   func     4260    147     12   0.935     2.759   1.824   0.518  +0.098

PWM matching, both edges, at slow: 0.734, 0.733, 0.661 and 0.816 ns on axes
0 to 3 (at most 1.5 ns); the latest pin is pwm3_uh at 8.505 ns from the clk
pad (at most 12 ns).

Power and IR
------------

``scripts/power_ratios.py`` on the final database (slow corner, nominal SPEF,
gate-level activity of each workload's window), from the run's own ``make``::

    mW                            full load   one axis       idle
    clock tree buffers                5.306      1.424      1.114
    clock tree delay buffers          0.967      0.295      0.242
    clock gates                       0.233      0.192      0.188
    flops                             5.318      1.194      0.859
    logic                             5.083      0.430      0.057
    standard-cell leakage             0.050      0.050      0.049
    standard cells                   16.957      3.584      2.510
    macros                            3.510      0.013      0.006
    pads                              1.600      1.500      1.570
    total                            22.100      5.100      4.080
    standard cells, % of full        100.00      21.14      14.80

Idle meets its limit for the first time at gate level (14.80% against 15%;
r13 read 22.77%), and one axis reads 21.14% (45%). Against r13, idle's clock
tree buffers fell from 2.983 to 1.114 mW, and its delay buffers rose a
little, from 0.210 to 0.242 mW. ``scripts/workload_ir.py`` with those
instance powers, fed at the ten core pads::

    workload         rail  power mW  worst drop mV  drop %
    full load        VDD     16.957          5.500   0.509
    full load        VSS     16.957          4.400   0.407
    one axis         VDD      3.584          1.440   0.133
    one axis         VSS      3.584          1.090   0.101
    idle             VDD      2.510          1.260   0.117
    idle             VSS      2.510          0.936   0.087
    full load x1.25  VDD     21.196          6.880   0.637
    full load x1.25  VSS     21.196          5.500   0.509

Second ECO pass, tried on r19's database
----------------------------------------

The touch-up stage of ``57947f7`` (the ECO run again on its own routed and
extracted result) was run on a copy of r19's ECO database with three
threads. It changed 86 cells and rerouted 1,199 nets (most of them macro
nets, which each round routes again) in 54 minutes. On its own extraction
setup went from -0.283 to -0.119 ns in func at slow and hold at fast from
-0.028 to +0.047 ns; 3 antenna nets remained. The worst path is still the
one into imem1's A_REN, where a sg13g2_a21oi_2 drives 114 fF to the ECO's
macro input buffer. Sign-off was not run on that copy.
