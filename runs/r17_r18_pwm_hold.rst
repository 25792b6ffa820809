r17 and r18: every fix since r14 measured, with and without the PWM hold flops
==========================================================================

Two ``make signoff`` runs started from empty build folders, twelve minutes
apart. r17 started in a fresh clone at ``b0cb8b2`` (every fix of the
previous session), r18 at ``d86d71a`` (the same, plus a hold flop for each
PWM axis beside its pads, and the scan stage keeping cells by database
name). Both clones were moved on before their ECO began, to the ECO changes
of ``17066b1`` (a 0.25 ns hold margin on paths from input ports, late macros
fed a level up the tree, the ECO writing ``6_eco.odb`` for a touch-up stage
that passes it through), with the power harness's flop model of ``114d050``
and, in r18, the floorplan check of ``5556f3b`` (commits ``fba77fe`` and
``953ed5b`` in r17's clone, ``bdc944a``, ``1a71258`` and ``ec21a86`` in
r18's). None of them is read by a stage that had already run. The first
``make`` of each stopped after the ECO, because its stage graph still named
``6_final.odb`` as the ECO's output, and ``make signoff`` was started again
in the same folder; every stage up to the ECO was kept by its content stamp.
During sign-off the touch-up stage was found to copy the database again at
every later ``make``, while sign-off read it; a clone commit (``98afbc6``
and ``5af8969``) made it leave an existing copy alone, and the fix is
``96488c8`` on main. r18 has no gate-level power figure: its own power check
was stopped at the landing, and a hand run of ``scripts/power_ratios.py`` on
its final database was lost with the machine before it ended (see below).

Flow
----

=================  ===============================  ===============================
stage              r17                              r18
=================  ===============================  ===============================
synthesis          39,736 logic cells, 4,283 flops  39,672 logic cells, 4,287 flops
placement          48,279 cells, +0.029 ns          48,431 cells, +0.010 ns
clock tree         2,425 buffers, 962 balancing;    2,565 buffers, 1,063 balancing;
                   -0.073 / +0.030 ns               -0.018 / +0.036 ns
global route       no overflow; -0.427 ns after     no overflow; -0.302 ns after
                   repair                           repair
detailed route     0 violations, 1 antenna net      0 violations, 0 antenna nets
ECO, repaired      +0.152 ns setup, +0.050 ns hold  +0.150 ns setup, +0.050 ns hold
ECO, final         -0.520 ns setup (func, slow),    -0.159 ns setup (func, slow),
                   -0.048 ns hold (shift, fast)     -0.006 ns hold (shift, fast)
ECO time           102 minutes                      102 minutes
=================  ===============================  ===============================

The ECO's final lines are its own extraction with sign-off's capacitance
scale; sign-off's timing is below. In r17 the ECO fed dmem0's clock buffer
from the net above its leaf (+0.063 ns late, 0.105 ns gained) and gave
imem1 one delay stage; in r18 only imem1 got a stage. Neither removed a
rebuffer chain, and the port hold margin put in 16 and 24 branch delay
cells.

Sign-off
--------

``signoff run signoff/wigeon.toml -j 8 --record`` in each clone. Lock is
N/A in both, as the clones have no locked copy beside them.

================  ===========================================  ===========================================
check             r17                                          r18
================  ===========================================  ===========================================
slack             OPEN: setup -0.299 ns (e_fwd_b[0] to imem0   passes (setup +0.003 ns, hold +0.028 ns);
                  A_MEN, 10 endpoints), hold -0.029 ns in      fails only on its stale pending row
                  shift at fast (enc2_a)
electrical        OPEN: 20 pins at 3.518 ns against 2.507 ns;  OPEN: 17 pins at 3.52 ns against 2.507 ns;
                  imem0 A_DIN[24] 0.521 ns against 0.476 ns    dmem1 A_DOUT[22] 103 fF against 64 fF
                  at typical
clocks            passes                                       FAIL: 4 clock pins at 151.78 ps against
                                                               150 ps at typical (bist_q[65] and three more)
antenna           FAIL: 1 net, ratio 211 (a QEI input at a     FAIL: 1 net, ratio 258 on Metal3 at dmem0's
                  hold cell)                                   A_REN
gatesim           24 runs pass; fails only on its stale        24 runs pass; fails only on its stale
                  pending row                                  pending row
drc               no marker; fails only on its stale pending   no marker; fails only on its stale pending
                  row (TV2.b gone)                             row (TV2.b gone)
rtl               OPEN: 32 registers (s2_result)               OPEN: 32 of 4,285 registers (s2_result)
mutants           passes                                       passes
equiv, lvs, ir,   pass                                         pass
power, grid,
crossings
routing           OPEN: the 'tool:' row                        OPEN: the 'tool:' row
================  ===========================================  ===========================================

Verdicts, the tool's own lines::

    r17  SIGNOFF FAIL wigeon (not signed off): 21 passed; failed: gatesim, antenna, drc; open: rtl, routing, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    r18  SIGNOFF FAIL wigeon (not signed off): 20 passed; failed: gatesim, antenna, drc, slack, clocks; open: rtl, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

In r18, gatesim, drc and slack failed only on their stale pending rows,
which are removed. What is open is one antenna net, four clock pins, two
electrical causes, the RTL comparison (fixed in synthesis by ``8f5d92d``,
after both runs were synthesized) and the 'tool:' row. r18's figures went
to ``runs/signoff.csv``.

The 3.52 ns slews are one net in both runs: the scan-out select's inverter
drives the 17 PWM output gates across the core from one sg13g2_inv_1. The
select is held at 0 by case analysis, and repair_design leaves such a net
alone; every stage now lifts it with the TAP's mode registers
(``d599cb1``). dmem1's capture register for A_DOUT[22] was held at 38 um
from its pin after placement and moved 204 um in the route stage's repair
(it is PLACED in 5_1_grt.odb, FIRM again later); how a held cell was moved
there is not found yet.

Project checks
--------------

On r18, from the run's own ``make``: the reset X check, gated share (93.42%,
4,005 of 4,287 flops), SRAM enables in idle (0.104% at most), the scan
shift through every chain (0 mismatches), PWM matching and TopMetal2
spacing (0 violations among 2,558 shapes) pass, and so does the clock
report. PWM matching over both edges, in ns::

    corner  axis 0  axis 1  axis 2  axis 3
    slow    0.915   0.789   0.825   1.114
    fast    0.626   0.568   0.578   0.685

r14 read 1.520 to 1.707 ns on axes 1 to 3 at slow. The latest PWM pin is
pwm3_uh at 8.761 ns from the clk pad, against 12 ns. The run's power check
was stopped at the landing, before its gate-level build ended, and the
per-workload IR check then failed for want of its tables; the power
figures are missing: a hand run of the same script on the same database
was still in its gate-level build when the machine was replaced, and its
folder was lost.
On r17 the reset X check and gated share (93.51%) passed and the clock
report failed (imem0 +0.102 ns); its other checks were stopped to give r18
the machine.

Clock report on the final databases, slow corner, func::

    r17  insertion 2.626  skew 1.676  regs 0.350  macro +0.102  FAIL (imem0)
    r18  insertion 2.732  skew 1.787  regs 0.412  macro +0.087  PASS

Power
-----

No gate-level figure was measured on r18's final database (see above). On
r18's tree-stage database with the placement estimate it read idle 15.95%
(2.737 of 17.165 mW). In that idle, 84 of the 88 active delay buffers were
the free-running gate's tapped chains (0.53 mW). A tree stage that brings
those sinks only to within two stages of target (``28be038``, run on r18's
placement) read 14.68% (2.482 of 16.908 mW) with register skew 0.359 ns.
Neither is a routed figure.

ECO reroute trial
-----------------

The ECO with its reroute limited to the changed nets, on r17's routed
database and SPEF (``d599cb1``'s rule), rerouted 1,403 nets. Its detailed
route converged to 0 violations in 14 minutes (40 for every net), the stage
took 90 minutes against 102, and it ended at -0.423 ns setup in func and
-0.058 ns hold in shift (ECO extraction), with 3 antenna nets left against
1. The loss between repair (+0.15 ns) and the final extraction is
therefore mostly on the nets that the repair made or changed, which it
prices on the placement estimate, and not on the reroute of the others.
