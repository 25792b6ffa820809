r55 to r63: release 1.2
=======================

These runs lay out the RTL of ``459ebd8`` (the MBIST pending start, DRAIN one
cycle longer) with the ECO of ``a23b5d0`` (the always-running clock buffer
step bounded by the latest register arrival).

- r55: the ECO of ``a23b5d0`` on a copy of r53's build folder up to its route
  stage, with ``make touchup``. Its first pass took 9 of r53's 16 size steps
  and refused 7 trunk stages by the arrival bound; setup +0.310 ns at slow
  and hold -0.004 ns at fast after it, so a touch-up pass followed. The run
  was lost with the machine before the touch-up pass, the clock tree report
  and the power ratios; its skew and idle figures were not read.
- r56: ``make route`` at ``459ebd8`` in a fresh clone, routed with no router
  violation; lost with the machine before its ``make signoff`` at
  ``a23b5d0`` read anything.
- r57: ``make signoff`` at ``e0ee091`` (the locked bench copied in) from an
  empty build folder in a fresh clone, 06:33 to 08:33 UTC. Synthesis 51,155
  cells (11,392 of them buffers); placement WNS +0.045 ns at slow; the tree
  step's repair left -0.037 ns at slow and hold +0.027 ns at fast; global
  route no overflow; the route stage placed 6,347 decap cells, 156.0 pF
  (tree 117.0, macro edges 13.3, datapath 25.6), and routed with no router
  violation and no antenna net. The clock tree report on its routed
  database, before the ECO, read register skew 0.475 ns at slow (insertion
  2.688 ns). The ECO's always-running step took 7 size steps and refused 8
  trunk stages by the arrival bound (latest register 2.874 ns). The ECO then
  stopped: enc1_a's entry buffer was legalized 31.9 um from its entry point,
  against the 30 um reach (the other 14 within 9.2 um). enc1_a's point is
  its own, and placement kept a room only at the point that the five encoder
  pads in front of the first bank share. ``52bebf4`` keeps a room at the
  entry point of every input pad that gets an entry buffer.
- r58: the same commit as r57 in a second clone, started 07:41 and stopped
  in its ECO once r57 had failed there, since it would repeat it.
- r59: ``make signoff`` at ``52bebf4`` from an empty build folder in a fresh
  clone, 08:37 to 09:04 UTC. Placement kept eleven entry rooms (the five
  encoder pads in front of the first bank share one) and met setup (WNS
  +0.003 ns at slow); the tree step's repair left -0.017 ns of setup and
  -0.058 ns of hold at slow. The route stage stopped in its placement check
  after the decap step (DPL-0033): six decap cells stood in the west edge's
  new rooms. The decap step read free runs from the cells alone; a run that
  starts inside a room and reaches beyond the edge band, which the step
  keeps clear, got decap from its left end. The one room before lay inside
  the band. ``57f7a8d`` counts placement blockages as occupied: on r59's
  tree database the decap step then placed 164.9 pF and passed the check,
  where without it it placed 165.1 pF and failed.
- r60: r59's twin in a second clone, stopped once r59 had failed.
- r61: ``make signoff`` at ``c75502b`` (``57f7a8d`` with this record) from
  an empty build folder in a fresh clone, started 15:23 UTC. Placement met
  setup (WNS +0.003 ns), the tree step's repair left -0.017 ns of setup and
  -0.058 ns of hold at slow, as on r59. Global route had no overflow
  (-0.201 ns of setup after its repair). The decap step placed 6,590 cells,
  164.3 pF (tree 117.2, macro edges 16.1, datapath 31.0), and the placement
  check passed; detailed route left no router violation and, after three
  antenna rounds, no antenna net. The ECO's first pass took 11 size steps
  of the always-running buffers and kept 6 trunk stages by the arrival
  bound (latest register 2.814 ns), upsized 4 clock drivers and put the 16
  entry buffers within 12.7 um of their points. It ended at +0.226 ns of
  setup at slow and +0.020 ns of hold at fast, with one capacitance miss
  (fanout23583, 0.32 pF against 0.30), so the touch-up pass ran. That pass
  changed 23 cells, routed 1,103 nets again, and its final extraction read
  setup +0.022 ns at slow, hold +0.021 ns at fast, no electrical miss.
  The clock tree report on the final database read insertion 2.650 ns and
  register skew 0.413 ns at slow, macros within 0.081 ns of their flops.
  Sign-off ended in ``SIGNOFF OPEN wigeon (not signed off): 27 passed;
  open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
  record``, with the mutant bar of a release met by the locked bench alone
  ("all: 86.7% by the design's own bench alone"). Its setup at slow is the
  ECO's figure, +0.022 ns, under the +0.100 ns that the release keeps for a
  metal-only fix, so release 1.2 is not made from r61. Every project check
  passed, and ``make`` ended with status 0 at 22:08 UTC.
- r62: r61's twin in a second clone at nice 10. Its databases equalled
  r61's at every stage, from ``3_place.odb`` to ``6_final.odb`` (same
  digests); it was stopped in its project checks at 20:13 UTC to free the
  machine for r63, before its sign-off.

r61 against release 1.1 (r39) and the last finished run before it (r53):

====================================  ==========  ==========  ==========
figure                                r39         r53         r61
====================================  ==========  ==========  ==========
setup at slow, func and bist (ns)     +0.170      +0.255      +0.022
hold at fast (ns)                     +0.035      +0.042      +0.021
register skew at slow (ns)            0.507       0.842       0.413
insertion at slow (ns)                2.807       3.348       2.650
decap (pF)                            141.8       149.6       164.3
entry buffers, farthest (um)          28.1        -           12.7
PWM matching, worst axis (ns)         0.983       -           0.987
clock-gated flops                     93.25%      -           93.10%
SRAM idle duty, worst                 0.104%      -           0.104%
spare modules                         78          -           76
idle, % of full load                  14.85%      14.64%      14.46%
one axis, % of full load              21.18%      20.99%      20.83%
IR drop at 1.25 x full load, VDD      0.588%      -           0.583%
mutants, locked bench alone           26 of 30    25 of 30    26 of 30
====================================  ==========  ==========  ==========

A dash is a figure that r53's record does not give. r61 places 76 spare
modules, where r39 placed 78, and the cause was not read; every logic cell
is still within 120 um (worst 116.4 um) and every channel capture register
within 310 um (worst 301.0 um) of each kind.

The setup lost in r61's touch-up pass sits on one cell. The worst path runs
from ``bist_q[29]`` to ``e_c_reg[22]`` of the execute stage, and
fanout23568, a sg13g2_dlygate4sd2_1 that the ECO's repair_design inserted
as a fanout buffer, drives 0.219 pF there once the touch-up pass has
routed its net again::

     6    0.219    1.378    1.397    7.019 ^ fanout23568/X (sg13g2_dlygate4sd2_1)
                                     0.022   slack (MET)

The next path has +0.236 ns. The capacitance miss that called the touch-up
pass was on another delay cell used as a fanout buffer (fanout23583,
sg13g2_dlygate4sd3_1). The final database holds 22 such cells named
``fanout``. The resizer counts delay cells as buffers; the ECO now marks
them dont_use for repair_design and setup repair, and frees them for hold
repair alone.

- r63: the ECO of ``f3ff76c`` on a copy of r61's build folder up to its
  route stage (``make touchup``, then ``make clock-report``), 20:15 to
  21:39 UTC. The first pass ran as r61's did up to setup repair (the same
  11 size steps, 6 kept, 16 entry buffers within 30 um), and ended at
  setup +0.199 ns at slow and hold +0.016 ns at fast on its own
  extraction, with no slew or capacitance miss, so its database is the
  final one and no touch-up pass ran. The final database holds no delay
  cell named ``fanout`` (r61: 22). The clock tree report read insertion
  2.635 ns and register skew 0.397 ns at slow. Sign-off was not run on it.

============================  ==========  ==========
ECO, own extraction           r61         r63
============================  ==========  ==========
first pass, setup at slow     +0.226 ns   +0.199 ns
first pass, misses            1 (cap)     none
touch-up pass                 ran         not needed
final setup at slow           +0.022 ns   +0.199 ns
final hold at fast            +0.021 ns   +0.016 ns
register skew at slow         0.413 ns    0.397 ns
============================  ==========  ==========

The next step is ``make signoff`` at ``f3ff76c`` or later from an empty
build folder in a fresh clone.
