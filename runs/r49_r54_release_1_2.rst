r49 to r54: release 1.2 work, continued
=======================================

These runs continue "r43 to r48: release 1.2 work" on the same RTL mends.
None of them met every target of release 1.1, so release 1.2 is not made.

- r49: ``make signoff`` at ``c1d5d2f`` in a fresh clone. Its ECO read
  -0.854 ns of setup at slow on the routed database, repaired to
  +0.402 ns (hold +0.050 ns at fast) and legalized to +0.328 ns; the run was
  lost with the machine before its extraction.
- r50: ``make signoff`` at ``2c924f3``, lost with the machine during
  routing.
- r51: ``make signoff`` at ``ffcf7eb`` in a fresh clone, 03:47 to 06:16 UTC.
  Synthesis 39,630 logic cells and 4,301 flops; placement 694,627 um2; the
  route stage placed 6,194 decap cells, 149.6 pF (tree 116.7, macro edges
  11.0, datapath 21.9). The ECO alone closed: setup +0.113 ns at slow in
  func and bist, hold +0.033 ns at fast, shift +4.413 ns and +0.138 ns, no
  slew or capacitance miss; it gave two far clock pins (mbist_status[2],
  bank_q[24]) a buffer of their own. Verdict: ``SIGNOFF FAIL wigeon (not
  signed off): 23 passed; failed: gatesim, crossings, electrical; open:
  routing, clocks``. gatesim and electrical failed only because nothing
  failed under their pending rows any more (tap_bist on the final netlist
  passed, and so did the scan_request inverter's slew). crossings: the
  configuration named SCAN_MODE's synchronizer's second stage by its RTL
  name, which synthesis writes as ``u_core.scan_select$_DFF_PN0_``;
  ``19e7964`` names it, and ``signoff run --only crossings`` on r51's
  netlist then passed 18 of 18. clocks: bank_q[21] at 200.54 ps at typical
  (3 pins, limit 150 ps), near a sg13g2_buf_4 leaf whose net the ECO had
  not flagged. The project checks failed twice: register skew 0.927 ns at
  slow (limit 0.7 ns), all of it bank_q[24] behind the ECO's far-pin buffer
  (3.243 ns against about 2.96 ns for the next latest), and idle power
  15.08% of full load (18.016 mW; limit 15%, release 1.1 14.85%). Every
  other project check passed, among them mutants at 25 of 30 by the locked
  bench alone (see below).
- r52: the same commit as r51 in a second clone, stopped during routing to
  free the machine.
- r54: the ECO of ``3608190`` (below) on a copy of r51's build folder up to
  its route stage, with ``make touchup``, to judge the ECO's new step before
  r53 reached it. Synthesis to routing is the same file in r51 and r53
  (``3_place.odb`` and ``4_cts.odb`` compared by digest), so r54's ECO is
  r53's: 16 size steps down on 15 stages, setup +0.251 ns and hold +0.047 ns after
  the first pass, one near clock pin over 0.21 ns at slow, mended by the
  touch-up pass.
- r53: ``make signoff`` at ``3608190`` from an empty build folder in a fresh
  clone, 15:26 to 18:14 UTC. Verdict ``SIGNOFF OPEN wigeon (not signed off):
  27 passed; open: routing``, the 'tool:' row alone. ``make`` ended with
  status 2 on one project check: register skew 0.842 ns at slow against
  0.7 ns (insertion 3.348 ns, earliest sink 2.506 ns; typical 0.518 ns,
  fast 0.329 ns). The sinks at either end were not read before the session
  ended; the ECO's downsized trunk stages and its upsized drivers both move
  arrivals, and which of them set the span is not known.

Changes
-------

- ``19e7964``: a far clock pin gets the kit's largest buffer as its driver
  instead of a buffer of its own (r51's skew), and a clock net over the
  ECO's limits on the final extraction sends the ECO to its touch-up pass.
- ``3608190``: the ECO takes the always-running clock buffers (the trunk to
  the root-level gates and the free-running gate's tree) down a size at a time while
  every load stays within 0.18 ns at slow on the routed extraction. The tree
  stage sizes them on the placement estimate, which on r51's route had left
  sg13g2_buf_16 stages at 0.07 to 0.10 ns at their loads. Tried on r51's
  final database with its idle activity, the step took idle from 2.795 to
  2.713 mW at the slow extraction. The pending rows of r48's three failures
  are dropped.

r53's figures
-------------

::

    setup at slow, func and bist   +0.255 ns   (release 1.1: +0.170 ns, bar +0.100 ns)
    hold at fast                   +0.042 ns   (+0.035 ns)
    register skew at slow          0.842 ns    (0.507 ns, limit 0.7 ns)   missed
    idle / full load               14.64%      (14.85%, limit 15%)
    one axis / full load           20.99%      (21.18%, limit 45%)
    full load, standard cells      17.952 mW   (17.582 mW)
    IR at 1.25 x full load (VDD)   0.547%      (0.588%, limit 2%)
    clock-gated flops              93.12%, 4,005 of 4,301
    SRAM enables in idle           0.104% at most
    spare grid                     48,933 logic cells within 120 um, 128 channel registers within 310 um
    entry buffers                  16 within 30 um; one moved 100 um fails
    scan shift                     0 mismatches; PWM matching passed at slow, typ and fast
    decap                          6,194 cells, 149.6 pF against 250 pF   missed
    cell area                      799,480 um2 (sign-off)
    mutants, locked bench alone    25 of 30 (bar 26 at a release)         missed

Sign-off's mutant check passed with the chip bench as its extra bench; at a
release only the locked bench counts, and it catches 25 of the 30 drawn. The
survivors over both benches are 8, 20, 26, 30 and 103 (control); mutant 17
(the SCAN_MODE reset bypass stuck at 0) is caught only by the chip bench.
Release 1.1 met the bar with its own draw; the draw moved with the mended
RTL. ``signoff run --release`` was not run on r53's build.
