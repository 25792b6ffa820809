r23: clean make signoff at cc994d2
==================================

``make signoff`` from an empty build folder in a fresh clone at ``cc994d2``,
with nothing changed in the clone during the run. The flow is that of
``cc66cac`` (the third touch-up pass where the second still misses, no feed
from a level up after the first ECO pass, buffers without a load removed)
and the pending list holds only the routing 'tool:' row.

Flow
----

=================  ==============================================
stage              r23
=================  ==============================================
synthesis to tree  the same reports as r21 and r22
global route       no overflow; -0.163 ns after repair; 0 antenna
                   nets after repair (the same report as r21)
detailed route     0 violations, 0 antenna nets
ECO                3 clock drivers upsized, 4 buffers without a
                   load removed, 426 cells changed, 1,656 nets
                   rerouted; repaired +0.151 ns, final -0.225 ns
                   setup, +0.030 ns hold
touch-up           52 cells changed, 1,183 nets rerouted;
                   repaired +0.150 ns, final +0.086 ns setup,
                   +0.050 ns hold; no third pass needed
=================  ==============================================

The ECO and touch-up figures are their own extraction (func, slow for setup;
fast for hold). Its route stage gave r21's report line for line, where r22's
repair at global route had taken another turn.

Sign-off
--------

From ``make``::

    SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

===========  =====================================================
check        r23
===========  =====================================================
slack        passes: setup +0.086 ns (func and bist, slow), hold
             +0.050 ns (fast)
electrical   passes, no pin over
clocks       passes, clock-pin slew 123.6 ps at typical at most
gatesim      passes, 24 runs from every start state
drc          passes, 863 rules, no marker
antenna      passes, no net over
ir           passes, 0.260% on VDD and 0.165% on VSS
rtl, equiv,  pass
lvs, power,
mutants,
coverage
routing      OPEN: the 'tool:' row, the 59 port nets to the bond
             pads on TopMetal2 (tried again with signoff 1.6d)
===========  =====================================================

The pending list matched the run, so this is the verdict of the ``make``
itself, with no step by hand.

Project checks
--------------

Every project check passes: the clock report
(insertion 2.887 ns, register skew 0.491 ns at slow, every macro within
+0.067 ns of its flops), PWM matching (both edges at slow: 0.809, 0.773,
0.759 and 0.974 ns on axes 0 to 3), scan shift through every chain
(0 mismatches), the reset X check, gated share (93.25%), SRAM enables in
idle (0.104% at most) and TopMetal2 spacing (0 of 2,558 shapes).

``make handoff`` in the clone wrote every view and read each back; the
netlist check found no buffer without a load (59 pad nets unannotated, as
before).

Power and IR
------------

``scripts/power_ratios.py`` and ``scripts/workload_ir.py`` from the run's
own ``make``, which ended with status 0::

    mW                            full load   one axis       idle
    clock tree buffers                5.587      1.511      1.186
    clock tree delay buffers          0.795      0.119      0.066
    clock gates                       0.232      0.192      0.188
    flops                             5.361      1.232      0.892
    logic                             5.129      0.435      0.063
    standard-cell leakage             0.050      0.050      0.049
    standard cells                   17.153      3.539      2.445
    macros                            3.510      0.013      0.006
    pads                              1.600      1.500      1.570
    total                            22.300      5.060      4.020
    standard cells, % of full        100.00      20.63      14.25

    workload         rail  power mW  worst drop mV  drop %
    full load        VDD     17.153          4.600   0.426
    full load        VSS     17.153          3.380   0.313
    one axis         VDD      3.539          1.490   0.138
    one axis         VSS      3.539          0.727   0.067
    idle             VDD      2.445          1.360   0.126
    idle             VSS      2.445          0.597   0.055
    full load x1.25  VDD     21.442          5.760   0.533
    full load x1.25  VSS     21.442          4.220   0.391

Both pass, so every project check passes on r23.
