r24: release 1.0, clean make signoff at 0b737aa
===============================================

``make signoff`` from an empty build folder in a fresh clone at ``0b737aa``,
the release 1.0 commit, with nothing changed in the clone during the run. It
took 2 h 34 min (06:26 to 09:00 UTC). The flow and the design are those of
r23 (``cc994d2``): the commits between them change the README, the
documents, the run records, the pending row's text and one test in the ECO's
macro clock step that was restated with the same outcome.

The run was made to check that the release commit reproduces the README's
figures and verdict. It does, to the last printed digit.

Flow
----

Each stage's log was compared with r23's, with times, run times and the
clone's path left out:

=================  ==============================================
stage              r24 against r23
=================  ==============================================
synthesis          the same log but for the clone's path in the
                   ABC constraint line
floorplan to tree  the same logs
global route       the same log: no overflow, setup repair ending
                   at iteration 860 with -0.007 ns on its own
                   estimate, as in r21 and r23
ECO                the same log: 426 cells changed, 1,656 nets
                   rerouted, final -0.225 ns setup, +0.030 ns hold
touch-up           the same summary: final +0.086 ns setup (func
                   and bist, slow), +0.050 ns hold (fast); no third
                   pass needed
=================  ==============================================

The layout picture that ``make doc/layout.png`` drew from r24's database is
byte for byte the one committed from r23.

Sign-off
--------

From ``make``::

    SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Its "figures:" line and every check's item count equal r23's; only the order
in which the checks finished differs. ``--record`` wrote figures to
``runs/signoff.csv`` equal to the committed ones, so the file is unchanged.

The one open item is the routing 'tool:' row, as on r23::

    fail top_layer: 59 nets above Metal5: adc_cs_n on TopMetal2 at 105.000 1346.000 um, adc_sclk on TopMetal2 at 105.000 1428.000 um, ... and 54 more [open: tool: ...]

Release bars
------------

``signoff run signoff/wigeon.toml -j 8 --release`` on r24's build, with an
output folder of its own, after the ``make``::

    FAIL  routing      5 of 6 items passed, 413 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL wigeon (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the open 'tool:' row fails, as the command's help
says it must. The record check, which compares the run's figures with
``runs/signoff.csv``, passed on all 25 figures. Every other check passed.

Project checks
--------------

Every project check printed the same lines as on r23: the clock report
(insertion 2.887 ns, register skew 0.491 ns at slow, every macro within
+0.067 ns of its flops), PWM matching (every axis matched and valid at
slow, typical and fast), scan shift (0 mismatches), the reset X check,
gated share (93.25%), SRAM enables in idle (0.104% at most), TopMetal2
spacing (0 violations among 2,558 shapes), the power ratios (idle 14.25%,
one axis 20.63% of 17.153 mW) and IR for each workload (0.533% at most, at
1.25 times full load). The ``make`` ended with status 0.

``make handoff`` in the clone wrote every view and read each back in 159 s;
the timing views agree with the netlist on all 27 output arcs within
0.02 ns at each corner.

Global route repair, replayed
-----------------------------

r22's timing repair at global route took another turn from r21's, with the
same input. To see whether load on the machine changes it, the global route
and its setup repair were replayed twice from r24's tree database at four
threads, side by side and beside r24's sign-off (load average about 10 on
15 cores). Both replays printed r23's repair table: iteration 860, final
-0.007 ns, 196 buffers inserted. Five (r21, r23, r24 and the two replays)
agree and one (r22) does not; the cause was not found.

What was not checked
--------------------

- The third touch-up pass did not run, since the second pass met setup and
  hold; it has still run only on r22's database, outside ``make``.
- The lock check reads N/A in a clone outside the project's home, where the
  reference that it compares with does not exist. ``signoff lock``, run on
  its own in the project's home with ``0b737aa`` checked out, printed
  ``LOCK PASS`` (0 of 1 locked files missing or changed).
