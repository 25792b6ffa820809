r34 to r37: release 1.0.1
=========================

Four runs of ``make signoff``, each from an empty build folder in a fresh
clone, side by side in pairs on one machine, with nothing changed during
the run:

- r34 and r35 at ``6cb278c``, the ECO with input entry buffers (record r33),
  21:12 to 23:22 UTC;
- r36 and r37 at ``09bc63a``, release 1.0.1, which differs from
  ``6cb278c`` only in ``signoff/pending`` (the antenna row removed, the
  routing row's list of runs) and ``runs/signoff.csv`` (r34's figures),
  22:57 to 00:55 UTC (r37 ended 28 s after r36).

r34 and r35
-----------

::

    r34  SIGNOFF FAIL wigeon (not signed off): 26 passed; failed: antenna; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    r35  SIGNOFF FAIL wigeon (not signed off): 26 passed; failed: antenna; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
         fail pending/nets: nothing fails under the pending row wigeon:antenna:nets: remove the row

Antenna's own item passed ("0 nets break an antenna rule"); the check failed
on the pending row that r31 and r32 had left, which sign-off fails once
nothing stands under it. Every other check passed, and every project check
passed. The release commit removes that row, so that the pending list names
only what is open.

r36 and r37
-----------

::

    r36  SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    r37  SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
         fail top_layer: 59 nets above Metal5: adc_cs_n on TopMetal2 at 105.000 1346.000 um, ... and 54 more [open: tool: ...]

Both runs end SIGNOFF OPEN with the routing 'tool:' row alone, every project
check passed, and each ``make`` ended with status 0. The ``--record`` of
each run wrote ``runs/signoff.csv`` in its clone equal to the committed one,
so the clones had no change after the runs.

Flow
----

Each stage printed the same summary in all four runs, and each stage's
database was the same file, byte for byte, in r34 and r35 (placement to
``6_final.odb``). Up to ``5_route.odb`` the databases are also r31's, since
``6cb278c`` changes only the ECO, and ``6_eco.odb`` is r33's. The
databases of r36 and r37 are r34's, byte for byte, from the floorplan to
``6_final.odb`` (compared file by file in all four build folders). The GDS
files differ in their headers' dates.

=================  =====================================================
stage              result
=================  =====================================================
placement          as r31: 48,789 cells, 672,972 um2, held check passed
tree               as r31: 2,527 clock buffers, 362 hold cells
global route       as r31: 12 held cells released by the antenna repair
                   and held again, none moved; no antenna net or router
                   violation after the detailed route
ECO                routed -0.163 ns setup, -0.218 ns hold (slow); entry
                   buffers on 16 input pad nets; repaired +0.148 ns,
                   legalized +0.224 ns, final +0.012 ns setup and
                   +0.051 ns hold at fast; 414 cells changed, 97
                   macro-input buffers, 1,499 nets rerouted; antenna nets
                   16, 1 and 0 over two rounds; no slew or capacitance
                   miss; 20.5 min (r31: 34 min)
touch-up           not run: the ECO met setup, hold, slew and capacitance
=================  =====================================================

Sign-off read setup +0.012399 ns (func and bist, at slow) and hold
+0.050579 ns.

Comparison of the runs
----------------------

=======================  ====================  ====================  ====================
figure                   r34                   r35                   r36 and r37
=======================  ====================  ====================  ====================
verdict                  FAIL (pending row)    FAIL (pending row)    OPEN (routing row)
setup (sign-off)         +0.012399 ns          +0.012399 ns          +0.012399 ns
hold (sign-off)          +0.050579 ns          +0.050579 ns          +0.050579 ns
timed endpoints          42,162                42,162                42,162
excepted endpoints       22,253                22,253                22,253
=======================  ====================  ====================  ====================

The slacks agree to the last digit, inside 2% of the period (0.174 ns), and
so do the counts of endpoints; sign-off's figures differ between the four
runs only in the bench's run time. Against r31 sign-off times 24 endpoints
fewer and excepts 48 fewer. The exception counts below show where: the
asynchronous-input lines of func and bist each cover 12 endpoints fewer
(4,532 against 4,544). The project's count takes those lines' endpoints
from the fan-out of the inputs, which ends at the diodes on the input nets
and on their buffer and delay cells. Sign-off gives only totals; its
differences are what 12 endpoints in each of func and bist, under both of
those exceptions, add up to. A count of those diodes in both final databases, following
each asynchronous input through buffers and delay cells, gives 61 against
r31's 73, since the ECO's antenna rounds added fewer of them (enc2_a: 5
against 10).

Margins
-------

==========================  ===========  ======================================
stage                       setup (ns)   note
==========================  ===========  ======================================
placement (estimate)        +0.090       func, slow, nominal estimate
tree (estimate)             -0.016       slow, corner-scaled estimate
global route, repaired      -0.539       after the second full route
route, extracted            -0.163       the ECO's "routed" line
ECO, repaired               +0.148       target +0.4 not reached
ECO, legalized              +0.224       changed nets on the estimate
ECO, extracted (final)      +0.012       sign-off: 0.012399
==========================  ===========  ======================================

The final setup margin is 12 ps; hold ends at +0.051 ns at fast, the hold
repair's 0.05 ns margin. Every clean run on this machine gives the same database, so the
variation between clean runs cannot change the verdict; a change of flow,
library or machine that moves the route can, and 12 ps is little room for
that. The ECO's setup repair stops at +0.148 ns against its 0.4 ns target.

Gap of each pass
----------------

The ECO alone closed, so it is the only pass. Its repaired figure was
+0.148 ns of setup at slow and +0.051 ns of hold at fast; its extraction
read +0.012 ns and +0.051 ns, a setup gap of 0.136 ns (r31: 0.148 ns; the
ECO of ``8eb8583`` on r22's route: 0.061 ns, record r28; before the fixes,
1.106 ns on r22's route).

Worst paths
-----------

From ``scripts/path_records.tcl`` on r34's final database, one corner a
session, with the extraction scaled as sign-off scales it (slack in ns;
cells on the data path, the launching register included):

::

    SETUP, func at slow
     slack ns  cells  start point                                    end point
        0.012     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92556_/GATE
        0.028     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92553_/GATE
        0.060     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92554_/GATE
        0.066     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92555_/GATE
        0.145     24  u_core.bist_q[27]$_DFF_P_/Q                    u_core.u_cpu.u_execute.e_c_reg[18]$_DFF_P_/D
        0.149     24  u_core.bist_q[27]$_DFF_P_/Q                    u_core.u_cpu.u_execute.e_c_reg[17]$_DFF_P_/D
        0.184     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92612_/GATE
        0.186     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92544_/GATE
        0.190     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92543_/GATE
        0.195     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92542_/GATE

    worst setup path in func, to _92556_/GATE
      start cell sg13g2_sdfrbpq_2, end cell sg13g2_slgcp_1, library setup time 0.186 ns
      clock latency 2.770 ns at launch, 1.322 ns at capture

    SETUP, shift at slow
     slack ns  cells  start point              end point
        4.863      7  rst_n                    u_core.u_spi_target.u_ready_sync.d$_DFF_PN0_/D
        4.897      2  core_tdo_en$_DFF_NN0_/Q  tdo
        5.457      7  rst_n                    u_core.host_imem_rvalid$_DFF_PN0_/RESET_B
        (seven more rst_n paths to reset pins, 5.457 to 5.460)

    HOLD, func at fast
     slack ns  cells  start point                                 end point
        0.051      1  u_core.u_cpu.u_regfile.regs[523]$_DFF_P_/Q  u_core.u_cpu.u_regfile.regs[587]$_DFF_P_/SCD
        0.051      1  u_core.u_cpu.u_regfile.regs[524]$_DFF_P_/Q  u_core.u_cpu.u_regfile.regs[588]$_DFF_P_/SCD
        0.051      1  u_core.host_dmem_wdata[29]$_DFF_PN0_/Q      u_core.host_dmem_we$_DFF_PN0_/SCD
        0.051      1  u_core.u_cpu.u_trig.s1_rd[0]$_DFF_P_/Q      u_core.u_cpu.div_out_rd[4]$_DFF_P_/SCD
        0.052      1  u_core.u_cpu.u_regfile.regs[943]$_DFF_P_/Q  u_core.u_cpu.u_regfile.regs[751]$_DFF_P_/SCD

The bist setup list equals func's, and the shift and bist hold lists equal
func's. What limits the worst path is r31's cause: the clock gates sit one
level below the root, so their clock arrives at 1.322 ns while the
launching flop's arrives at 2.770 ns, and an enable has 1.45 ns less than a
flop-to-flop path. Hold is closest on scan paths of one cell, at the hold
repair's 0.05 ns margin; sintab's A_DIN[23], r31's closest at +0.042 ns, is
no longer among the five.

Timing exceptions
-----------------

From ``scripts/exception_counts.tcl`` on r34's final database. The lines and
reasons are r31's (see its record, "Timing exceptions"); only the counts of
the asynchronous inputs in func and bist changed:

=====  ===============================================================  ==========  ======
mode   exception (file and line)                                        endpoints   reason
=====  ===============================================================  ==========  ======
func   set_case_analysis, scan_mode, scan_select, mbist_mode (15-17)    12, 0, 1    (a)
func   set_multicycle_path -setup 7 / -hold 6, adc_sclk to clk (53-54)  5 each      (b)
func   set_multicycle_path -setup 8 / -hold 7, clk to adc_cs_n (58-59)  1 each      (c)
func   set_max_delay 8.695 / false path -hold, async inputs (75-76)     4,532 each  (d)
func   set_max_delay 8.695 / false path -hold, spi_sck to clk (82, 86)  94 each     (e)
func   set_max_delay 8.695 / false path -hold, clk to spi_sck (83, 87)  84 each     (e)
func   set_max_delay 8.695 / false path -hold, tck to clk (84, 88)      1 each      (e)
func   set_max_delay 8.695 / false path -hold, clk to tck (85, 89)      8 each      (e)
shift  set_case_analysis, scan_mode, scan_select, mbist_mode, scan_en   42, 0,      (f)
       (14-17)                                                          1, 0
shift  set_false_path spi_cs_n to spi_miso (52)                         1           (g)
shift  set_max_delay 8.695 / false path -hold, async inputs (67-68)     1,672 each  (d)
shift  set_max_delay 8.695 / false path -hold, tck and clk (74-77)      1, 8 each   (e)
bist   as func, with mbist_mode held at 1 (15-17, 53-59, 75-89)         as func     (a-e)
=====  ===============================================================  ==========  ======

Per mode: func and bist time 15,540 endpoints each, 4,725 of them with a
path exception; shift times 11,087, 1,682 of them excepted. The per-line
counts add up to 22,263 over the three modes, against sign-off's 22,253;
the difference of 10 is r31's (two clock-gating checks that only shift times
appear in every mode when the three modes share one session). Sign-off's
exceptions check passed.

Project checks
--------------

Every project check passed in all four runs and printed the same lines (r36
against r34 compared line by line, apart from the order in which the
parallel checks wrote them):

- clock report: insertion 2.801 ns, register skew 0.565 ns at slow, every
  macro within +0.068 ns of its flops;
- clock-pin slew (sign-off's clocks check): 126.84 ps at most at typical
  (r31: 143.1 ps);
- power ratios: idle 14.72% and one axis 21.06% of 17.643 mW (r31: 14.71%
  and 21.04% of 17.638 mW; release 1.0: 14.25% and 20.63%);
- IR for each workload: 0.562% on VDD and 0.406% on VSS at 1.25 times full
  load;
- PWM matching: every axis matched and valid at slow, typical and fast, at
  most 0.880 ns at slow (axis 1, both edges);
- scan shift: 0 mismatches on the eight chains; reset X check: no failure;
  gated share 93.25%; SRAM enables in idle 0.104% at most; SRAM enables:
  passed; TopMetal2 spacing: 0 violations among 2,558 shapes.

Release bars and hand-off
-------------------------

``signoff run signoff/wigeon.toml -j 8 --release`` on r36's build, with an
output folder of its own, after the ``make`` (827 s)::

    FAIL  routing      5 of 6 items passed, 311 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL wigeon (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the open 'tool:' row fails, as the command's help
says it must; every figure that the record check compares equals
``runs/signoff.csv``, and every other check passed.

``make handoff`` in r36's clone wrote every view and read each back in
119 s. The timing views agree with the netlist on all 27 output arcs within
0.02 ns at slow, typical and fast; each mode's SDC times the final netlist
at slow with no setup or hold violation (worst setup +0.012 ns in func and
bist); the supply netlist has no open supply pin; the abstract and the GDS
have the die's outline.

CI (``.ci/run``) passed in a fresh clone of ``09bc63a`` with an empty HOME
in 589 s.

What was not run
----------------

- The touch-up passes: the ECO met setup, hold, slew and capacitance in all
  four runs, so ``make`` took its database as final.
- The kit's KLayout antenna deck, and the stricter copy of it that sign-off's
  notes give for nets across a hardened block's edge: the design has no
  hardened block, and its SRAM views carry antenna values that
  check_antennas reads.
