r28: the ECO's gap on r22's route, before and after the fixes
==============================================================

Each ECO pass repairs to its margin on estimated nets and then loses part of
the repair between its own estimate and the extraction of its routed result.
Release 1.0 needed a second pass on every run, and a third on r22's and r26's
routes. We measured that gap and took out its causes.

Gap before the fixes
--------------------

Worst setup in func at slow and hold at fast, as each pass's summary gives
them ("repaired" is the pass's own estimate after its repairs, "final" its
extraction after the reroute):

===========================  =================  =================  ==================
pass                         setup repaired     setup final        hold fast
===========================  =================  =================  ==================
r24 ECO                      +0.151             -0.225             +0.050 to +0.030
r24 touch-up                 +0.150             +0.086             +0.051 to +0.050
r22 ECO                      +0.151             -0.955             +0.051 to +0.036
r22 touch-up                 +0.153             -0.136             +0.051 to +0.046
r26 ECO                      +0.152             -0.641             shift at slow:
                                                                   +0.160 to -0.099
r26 touch-up 2               +0.150             -0.212             +0.049 (final)
r26 touch-up 3               +0.151             +0.028             +0.052 (final)
===========================  =================  =================  ==================

(r26's figures are those reported with that run; its databases were not
read here.)

Causes
------

We read r22's final setup path after the ECO (-0.955 ns) and the tree and
placement stages' worst paths of r24, r22 and a preview of the new flow:

- The ECO's setup repair put a sg13g2_buf_1 (``rebuffer24850``) on imem0's
  A_ADDR[8]: 139 fF at 0.88 ns of slew, 0.802 ns of delay. The macro-input
  slew step had run before the repair and never saw it.
- Fan-out repair in placement and at global route strung sg13g2_buf_1 in
  series, each driving seven or eight loads and the next buffer: four on the
  fetch address (1.23 ns), eight on the core reset, the first at 1.57 ns of
  slew. repair_timing strung rebuffer chains of 20 to 32 buffers on side
  paths in placement, the tree stage and at global route (32 sg13g2_buf_2,
  3.5 ns, in the tree stage of the preview).
- The estimates were nominal while sign-off scales extracted capacitance by
  1.12 at slow and 0.88 at fast.
- The "repaired" line was taken before the pin diodes were joined again and
  before legalization.

Fixes
-----

- Repairs in every stage leave out sg13g2_buf_1; rebuffer chains of three or
  more are removed after every setup repair; reset nets are rebuilt as
  cluster trees (see the release record).
- Each corner's estimates take sign-off's capacitance scale.
- The macro-input slew step runs after every repair of the ECO.
- After legalization the ECO prices again, on the placement estimate, every
  net whose pins changed or whose cells are new or moved, with every other
  net read back from the extraction, and prints a "legalized" line.

Gap after the fixes, on r22's route
-----------------------------------

The new ECO was run on r22's routed database (the route that missed in
release 1.0), each time in a copy of the project with the ECO of the commit
named:

==================================  ===========  ===========  ===========  ====================
ECO on r22's route                  repaired     legalized    final        hold fast
==================================  ===========  ===========  ===========  ====================
release 1.0 (r22's own)             +0.151       -            -0.955       +0.051 to +0.036
``dc9e77d``, first run              +0.152       -            +0.068       +0.051 to +0.039
``dc9e77d``, second run             +0.152       +0.107       +0.068       +0.051 to +0.039
``dc9e77d``, touch-up on it         +0.164       +0.163       -0.408       +0.050 to +0.039
``8eb8583``                          +0.150       +0.082       +0.087       +0.051 to +0.037
==================================  ===========  ===========  ===========  ====================

(Setup in func and bist at slow, hold at fast in every mode, in ns. The
second run of ``dc9e77d`` printed the "legalized" line, which the first did
not yet have, and otherwise repeated the first to the last digit.)

With the fixes the ECO alone closes r22's route: +0.087 ns of setup and
+0.037 ns of hold at fast in every mode at ``8eb8583``, where release 1.0's
ECO ended at -0.955 ns. Its gap fell from 1.106 ns to 0.063 ns. The later
commits of release 1.0.1 change the ECO again (five antenna rounds, a line
for slew and capacitance misses, and a setup margin and macro-input slew bar
of 0.4 ns, see record r30); r22's route was not run again with them.

The touch-up pass on ``dc9e77d``'s ECO result shows why a second pass now
runs only on a miss. Repairing towards its +0.15 ns margin from +0.068 ns,
it put a sg13g2_buf_2 (``rebuffer24868``) on imem0's A_ADDR[8] net. Once
routed, that buffer drove 188 fF at 0.60 ns of slew, and the pass ended at
-0.408 ns, 0.57 ns below its own estimate, with its 1,132 rerouted nets.
Since ``8eb8583`` the ECO's repairs leave out sg13g2_buf_2 as well, and the
ECO's database is final where its own extraction meets setup and hold.

The "legalized" line reads hold 0.6 to 0.9 ns worse than both the repaired
and the final lines (-0.862 ns in shift at slow, -0.24 ns at fast), so only
its setup figure is used. We did not find which priced nets cause that.
