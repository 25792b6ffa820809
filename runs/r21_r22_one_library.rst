r21 and r22: one Liberty for flow and sign-off
==============================================

Two runs of ``make signoff``, each from an empty build folder in a fresh
clone:

* r21 at ``af61e75``: every fix since r20 (scan-out stage flops of
  ``cd3ab3b``, halo rows merged across gaps under 1 um of ``a19647b``, pin
  diodes off their nets during the ECO's repair of ``af2b592``). Before its
  sign-off began, the clone took ``signoff/wigeon.toml`` from ``0b93dd6``
  (below); no stage reads that file.
* r22 at ``a7f07a4``: r21's flow with the ECO's macro clock step changed
  (a late macro loses an earlier pass's delay stage instead of a feed from
  one level up) and buffers that drive nothing removed. Its pending list was
  replaced before sign-off began with the one row that r21's sign-off left
  open (the routing 'tool:' row); no stage reads that file either.

The two runs read the same commit's flow up to the ECO, and their synthesis,
placement and tree stages gave the same reports. Their route stages did not:
the repair at global route ended at -0.163 ns in r21 and -0.237 ns in r22,
and the antenna repair left 0 and 3 nets, so everything after differs.

Why sign-off and the flow disagreed
-----------------------------------

On r20's routed database, sign-off read +0.223 ns of setup and -0.018 ns of
hold, and the flow's own extraction +0.028 ns and -0.062 ns. The two
extractions were the same file for file (52,234 nets, equal total
capacitance). The difference is the standard-cell Liberty: the flow reads
the kit's release in ``libs.ref`` (revision 0.1.4), whose input pins carry
a capacitance range by state, and sign-off by default reads an older copy
(revision 0.1.3, one value a pin). With 0.1.3 loaded, the flow's session
reads +0.2226 ns and -0.0184 ns, sign-off's figures; ``signoff run --only
timing`` with 0.1.4 read -0.0618 ns of hold, the flow's figure. Since
``0b93dd6`` sign-off reads 0.1.4 for every corner, the stricter of the two,
and in r21 and r22 the ECO's final figures equal sign-off's to the
picosecond.

Flow
----

=================  =======================================  =======================================
stage              r21                                      r22
=================  =======================================  =======================================
synthesis          39,655 logic cells, 4,295 flops,         the same
                   153 gates
placement          48,872 cells, 662,448 um2, -0.224 ns     the same
clock tree         2,547 buffers, 284 hold cells;           the same
                   +0.016 / -0.009 ns (slow setup,
                   fast hold)
global route       no overflow; -0.163 ns after repair;     no overflow; -0.237 ns after repair;
                   0 antenna nets after repair              3 antenna nets after repair
detailed route     0 violations, 0 antenna nets             0 violations, 0 antenna nets
ECO                3 clock drivers upsized, 426 cells       2 clock drivers upsized, 4 buffers
                   changed, 1,655 nets rerouted;            without a load removed, 405 cells
                   repaired +0.151 ns, final -0.211 ns      changed, 1,629 nets rerouted; repaired
                   setup, +0.050 ns hold                    +0.151 ns, final -0.955 ns setup,
                                                            +0.036 ns hold
touch-up           44 cells changed, 1,166 nets rerouted;   sintab fed a level up and one delay
                   repaired +0.150 ns, final +0.080 ns      stage added, 1 buffer without a load
                   setup, +0.050 ns hold                    removed, 62 cells changed, 1,194 nets
                                                            rerouted; repaired +0.153 ns, final
                                                            -0.136 ns setup, +0.046 ns hold
=================  =======================================  =======================================

The ECO and touch-up figures are their own extraction (func, slow for setup;
fast for hold). In r22 the first pass lost 1.1 ns between repair and
extraction on one path: repair_timing drove imem0's A_ADDR[8] with a
sg13g2_buf_1 (rebuffer24850, 139 fF, 1.18 ns of slew at the pin), priced on
the placement estimate. The touch-up mended that net and kept -0.136 ns on
the same path, which now runs through two sg13g2_buf_4 on the long wire to
imem0's pins (189 fF and 158 fF).

Sign-off
--------

r21, ``signoff run signoff/wigeon.toml -j 8 --record`` from ``make``::

    SIGNOFF FAIL wigeon (not signed off): 23 passed; failed: gatesim, drc, slack, electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Each of the four failures is the same item: "nothing fails under the
pending row ...: remove the row". The pending list in the clone was r20's,
whose hold, slew, NW.b and tap_bist rows r21 fixed. Sign-off was then run
once more on the same database, with the pending list that holds only the
routing row (``signoff run signoff/wigeon.toml -j 6 --record``)::

    SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

r22, from ``make``::

    SIGNOFF FAIL wigeon (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

===========  ==========================================  ==========================================
check        r21                                         r22
===========  ==========================================  ==========================================
slack        passes: setup +0.080 ns (func and bist,     FAIL: setup -0.136 ns (func and bist,
             slow), hold +0.050 ns (fast)                slow), u_core.u_cpu.u_fetch.d_from_held
                                                         to imem0 A_ADDR[8], 1 endpoint; hold
                                                         +0.046 ns
electrical   passes (r20: 5 byte-mask pins of dmem1)     passes
gatesim      passes, 25 of 25 items (r20: tap_bist)      passes
drc          passes (r20: 4 NW.b)                        passes
antenna      passes                                      passes
clocks, rtl, pass                                        pass
equiv, lvs,
ir, power,
mutants
routing      OPEN: the 'tool:' row, tried again          OPEN: the 'tool:' row
===========  ==========================================  ==========================================

Project checks
--------------

r21 passes every project check: the clock report (insertion 2.886 ns,
register skew 0.490 ns at slow; every macro within +0.061 ns of its flops),
PWM matching (both edges at slow: 0.836, 0.782, 0.791 and 0.927 ns on axes
0 to 3), scan shift through every chain (0 mismatches), the reset X check,
gated share (93.25%, 4,005 of 4,295 flops), SRAM enables in idle (0.104% at
most) and TopMetal2 spacing (0 of 2,558 shapes).

r22 fails the clock report::

    FAIL func: u_core.u_sintab.u_macro/A_CLK +0.105 ns from its flops

The touch-up read sintab +0.061 ns late, just over its 0.06 ns trigger, fed
its buffer from one level up and added one delay stage, all priced on the
placement estimate. The clock report reads +0.069 ns on the first pass's
database, so the step made it worse, as the same step did for imem1 in
r20. Every other project check of r22 passes.

Power and IR (r21)
------------------

``scripts/power_ratios.py`` on r21's final database (slow corner, gate-level
activity), from the run's own ``make``::

    mW                            full load   one axis       idle
    clock tree buffers                5.585      1.509      1.185
    clock tree delay buffers          0.798      0.120      0.066
    clock gates                       0.232      0.192      0.188
    flops                             5.361      1.232      0.892
    logic                             5.126      0.435      0.063
    standard-cell leakage             0.050      0.050      0.049
    standard cells                   17.152      3.538      2.444
    macros                            3.510      0.013      0.006
    pads                              1.600      1.500      1.570
    total                            22.300      5.060      4.020
    standard cells, % of full        100.00      20.63      14.25

``scripts/workload_ir.py`` with those instance powers, fed at the ten core
pads::

    workload         rail  power mW  worst drop mV  drop %
    full load        VDD     17.152          4.600   0.426
    full load        VSS     17.152          3.380   0.313
    one axis         VDD      3.538          1.490   0.138
    one axis         VSS      3.538          0.727   0.067
    idle             VDD      2.444          1.360   0.126
    idle             VSS      2.444          0.597   0.055
    full load x1.25  VDD     21.439          5.750   0.532
    full load x1.25  VSS     21.439          4.230   0.392

Hand-off (r21)
--------------

``make handoff`` in r21's clone after the run wrote every view and read each
back (156 s, "PASS every view read back").

What r22 led to
---------------

Two flow changes were committed after r22, and tried on r22's database
only (see below), not yet in a run from an empty build:

* The feed from one level up is kept for the first ECO pass. In the later
  passes a late macro only loses delay stages that an earlier pass added,
  and one without stages is left as it is.
* Where the touch-up's own extraction still misses setup or hold in a
  scene, make runs a third pass on its result (``TOUCHUP_PASS=3``).

The third pass was run on r22's touch-up database with the flow of
``cc66cac`` (outside ``make``, with the stage's settings), then sign-off's
timing group and the clock report on its result::

    u_core.u_sintab.u_macro: clock +0.063 ns from its flops, delay stage clkbuf_macro_delay_124853 removed
    final      func_slow setup    0.100 ns  hold    0.175 ns
    final      func_fast setup    5.073 ns  hold    0.051 ns

    corner mode    sinks  gates macros   first insertion    skew    regs   macro
    slow   func     4268    147     12   1.248     2.892   1.644   0.502  +0.058

It changed 12 cells and rerouted 1,104 nets. Sign-off's slack and
electrical checks passed on it (each failed only on the pending rows of the
copy it ran in). Nothing else of sign-off was run on it, and no run from an
empty build has used these changes.
