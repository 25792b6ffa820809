r25: r22's routed database through the release flow, third pass in make
========================================================================

r22's repair at global route took another turn from r21's and r23's, and
its touch-up missed setup. The third touch-up pass (``cc66cac``) had run on
r22's database only by hand, outside ``make``. r25 runs the release flow's
back end on r22's routed database inside ``make``.

Setup: a fresh clone at ``3b5bc6d`` (the flow of ``0b737aa``, release 1.0;
the later commit changes only documents and run records), with r22's build
folder copied in up to and including ``5_route`` (databases, parasitics and
stamps). ``make touchup``, then ``make gds`` and ``make clock-report``, then
``signoff run`` with an output folder of its own. The stamps matched, so
``make`` began at the ECO.

Flow
----

From the ECO's and touch-up's summaries (their own extraction; func and
bist at slow for setup, fast for hold)::

    ECO (pass 1)         cells changed 405, nets rerouted 1629
                         repaired  setup +0.151 ns  hold +0.051 ns
                         final     setup -0.955 ns  hold +0.036 ns
    touch-up pass 2      cells changed 61, nets rerouted 1193
                         repaired  setup +0.153 ns  hold +0.052 ns
                         final     setup -0.136 ns  hold +0.041 ns
    second pass misses: third touch-up pass
    touch-up pass 3      cells changed 15, nets rerouted 1107
                         repaired  setup +0.151 ns  hold +0.051 ns
                         final     setup +0.095 ns  hold +0.051 ns

The first pass gave r22's own ECO summary line for line: it has not changed
since r22. The second pass gave r22's setup figure (-0.136 ns) and, by the
ECO's own measure (late arrival over all scenes), put sintab's clock
+0.061 ns from its flops, against +0.063 ns in r22's pass. ``make`` then ran
the third pass, as ``flow/backend.mk`` does when the second pass's summary
holds a negative final figure, and ended with status 0.

The first pass again lost about 1.1 ns between its repair and its
extraction. Its worst path after extraction ends at imem0's A_ADDR[8]:
``rebuffer24850`` (sg13g2_buf_1), which repair_timing placed, drives
0.139 pF at 0.880 ns of slew and takes 0.802 ns. The macro-input slew step
runs before repair_timing and does not see that buffer. This stays as it
is (see the README's open items); the later passes mend it.

Sign-off
--------

The clock report on the final database passed: insertion 2.893 ns,
register skew 0.502 ns at slow, every macro within +0.069 ns of its flops
(0.1 ns allowed). On r22's own final database it had read +0.105 ns for
sintab.

``signoff run signoff/wigeon.toml -j 8 --only slack,clocks,electrical``::

    PASS  slack        63 of 63 items passed, 86 s
    PASS  electrical   28 of 28 items passed, 86 s
    PASS  clocks       30 of 30 items passed, 175 s
    figures: period_ns=8.695 setup_slack_ns=0.094682 hold_slack_ns=0.051044

The full ``signoff run signoff/wigeon.toml -j 8``, without ``--record``,
with an output folder of its own::

    OPEN  routing      5 of 6 items passed, 380 s
    PASS  drc          3 of 3 items passed, 1645 s
    FAIL  record       24 of 25 items passed, 0 s
            fail excepted_endpoints: 21977, recorded as 21951 (within 0.02)
    SIGNOFF FAIL wigeon (not signed off): 27 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The other 27 checks passed, slack, electrical, clocks, antenna, grid, lvs,
ir, power, gatesim, mutants, rtl and equiv among them. The record check
compares a run's figures with ``runs/signoff.csv``, which holds r23's and
r24's. r25 is another layout (r22's route) with 26 more endpoints under a
timing exception (21,977 against 21,951), and the check failed on that
figure; its other 24 figures were within its tolerance. The routing item
open is the 'tool:' row of every run since r14. Sign-off's figures for r25: setup +0.095 ns, hold +0.051 ns,
cell area 759,480 um2, wire 3.064 m, power 22.747 mW.

What was not run
----------------

The power chain (power ratios and IR for each workload), PWM matching, scan
shift, the reset X check, gated share, SRAM idle, TopMetal2 spacing and
``make handoff`` were not run on r25. r25 is a check of the flow's third
pass, not a candidate for release. Its figures are not in
``runs/signoff.csv``.
