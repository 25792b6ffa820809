r31 and r32: release 1.0.1, two clean make signoff runs
=======================================================

Two runs of ``make signoff``, each from an empty build folder in a fresh
clone of ``4a2288b``, the release 1.0.1 candidate, side by side on one
machine with nothing changed during the run. r31 took 2 h 09 min (18:07 to
20:17 UTC), and r32 as long, ending 13 s later. Neither passes, so no
release 1.0.1 is made.

::

    r31  SIGNOFF FAIL wigeon (not signed off): 26 passed; failed: antenna; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    r32  SIGNOFF FAIL wigeon (not signed off): 26 passed; failed: antenna; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
         fail nets: 1 nets break an antenna rule: u_core.u_motor_io.g_qei[2].u_qei.enc_a on Metal2 at hold23405/A (ratio 240.03, at most 200.00)

Flow
----

Each stage printed the same summary in both runs, and each stage's database
was the same file, byte for byte, in both (placement to ``6_final.odb``).
The databases up to the routed one are also r30's, since the commits after
``8eb8583`` change only the ECO and what follows it.

=================  =====================================================
stage              result (both runs)
=================  =====================================================
placement          48,789 cells, 672,972 um2; func setup +0.090 ns on
                   the estimate; reset trees of up to four levels (core
                   reset, 1,520 reset pins, 249 chain buffers replaced);
                   held check passed (938 cells, 224 A_DOUT nets)
tree               repaired -0.016 ns at slow and +0.083 ns hold on the
                   estimate; 2,527 clock buffers, 362 hold cells; held
                   check passed
global route       no overflow; -0.898 ns, repaired to -0.352 ns; the
                   incremental route ended congested, and every net was
                   routed again (-0.539 ns); 111 antenna nets, 6 after
                   the repair; 12 held cells released by it and held
                   again, none moved; no antenna net or router violation
                   after the detailed route
ECO                routed -0.163 ns setup, -0.218 ns hold (slow);
                   repaired +0.148 ns (its 0.4 ns margin not reached,
                   RSZ-0062), legalized +0.224 ns, final +0.000 ns setup
                   and +0.042 ns hold at fast; 404 cells changed, 97
                   macro-input buffers, 1,505 nets rerouted; antenna nets
                   18, 2, 2, 2, 1 and 1 over five rounds; no slew or
                   capacitance miss
touch-up           not run: the ECO met setup, hold, slew and capacitance
=================  =====================================================

Sign-off read setup +0.000438 ns (func and bist) and hold
+0.042135 ns, and passed every check but two:

- antenna: one net, ``u_core.u_motor_io.g_qei[2].u_qei.enc_a``, on Metal2
  at ``hold23405/A`` (ratio 240.03, at most 200). The gate is a delay cell
  that the ECO's hold repair put on enc2_a's path from its pad, which it
  holds to 0.25 ns because an input port's path has no clock latency at its
  start. Each of the five rounds inserted a diode on the net and the ratio
  stayed over the limit; r30's run left the same net at 238.5. Why the
  diodes do not protect that gate was not found here.
- routing: the 'tool:' row on the top layer, as on every run since r14.


Comparison of the two runs
--------------------------

=======================  ====================  ====================
figure                   r31                   r32
=======================  ====================  ====================
verdict                  FAIL (antenna)        FAIL (antenna)
setup (sign-off)         +0.000438 ns          +0.000438 ns
hold (sign-off)          +0.042135 ns          +0.042135 ns
timed endpoints          42,186                42,186
excepted endpoints       22,301                22,301
=======================  ====================  ====================

The slacks agree to the last digit, well inside 2% of the period
(0.174 ns), and so do the counts of timed and excepted endpoints. The final
databases are the same file; the SPEF files differ only in their date line,
and the GDS files differ in their headers' dates, while KLayout's layout
comparison finds the same cells and geometry. The count of excepted
endpoints does not change between the runs. Against release 1.0 (r24:
42,079 timed and 21,951 excepted), sign-off times 107 more endpoints and
excepts 350 more; the exception lines that grew are the asynchronous inputs
(4,491 to 4,544 endpoints in func and bist) and the spi_sck crossings (77 to
94 and 67 to 84). Which pins were added was not traced.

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
ECO, extracted (final)      +0.000       sign-off: 0.000438
==========================  ===========  ======================================

The final setup margin is nil. Both runs have the same margin, since they
give the same database, so the variation between clean runs on this machine
cannot change the verdict; a change of flow, library or machine that moves
the route can. The ECO's setup repair stopped at +0.148 ns against its
0.4 ns target, and its extraction read 0.148 ns lower.

Worst paths
-----------

From ``scripts/path_records.tcl`` on r31's final database, one corner a
session, with the extraction scaled as sign-off scales it (slack in ns;
cells on the data path, the launching register included):

::

    SETUP, func at slow
     slack ns  cells  start point                                    end point
        0.000     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92556_/GATE
        0.016     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92553_/GATE
        0.045     24  u_core.bist_q[27]$_DFF_P_/Q                    u_core.u_cpu.u_execute.e_c_reg[17]$_DFF_P_/D
        0.048     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92554_/GATE
        0.054     39  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92555_/GATE
        0.095     24  u_core.bist_q[27]$_DFF_P_/Q                    u_core.u_cpu.u_execute.e_c_reg[18]$_DFF_P_/D
        0.159     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92544_/GATE
        0.163     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92543_/GATE
        0.166     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92612_/GATE
        0.168     37  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q  _92542_/GATE

    worst setup path in func, to _92556_/GATE
      start cell sg13g2_sdfrbpq_2, end cell sg13g2_slgcp_1, library setup time 0.186 ns
      clock latency 2.771 ns at launch, 1.317 ns at capture
      cell 0.428 ns  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2), slew 0.108 ns, load 0.026 pF, fanout 3
      cell 0.377 ns  _46586_/Y (sg13g2_nor2b_2), slew 0.276 ns, load 0.038 pF, fanout 2
      cell 0.302 ns  _46494_/Y (sg13g2_o21ai_1), slew 0.283 ns, load 0.016 pF, fanout 2
      wire 0.005 ns  to _46655_/A (sg13g2_nand2_2), slew 0.276 ns
      wire 0.003 ns  to rebuffer22791/A (sg13g2_buf_2), slew 0.229 ns

    SETUP, shift at slow
     slack ns  cells  start point              end point
        4.859      7  rst_n                    u_core.u_spi_target.u_ready_sync.d$_DFF_PN0_/D
        4.899      2  core_tdo_en$_DFF_NN0_/Q  tdo
        5.445      7  rst_n                    u_core.host_imem_rvalid$_DFF_PN0_/RESET_B
        5.445      7  rst_n                    u_core.u_cpu.u_fetch.host_bank[0]$_DFF_PN0_/RESET_B
        5.445      7  rst_n                    u_core.u_cpu.u_fetch.host_bank[1]$_DFF_PN0_/RESET_B
        5.446      7  rst_n                    u_core.u_spi_target.hold_rst_n$_DFF_PN0_/RESET_B
        5.446      7  rst_n                    u_core.u_spi_target.u_hold_reset.rst_meta$_DFF_PN0_/RESET_B
        5.446      7  rst_n                    u_core.u_cpu.u_fetch.host_read[0]$_DFF_PN0_/RESET_B
        5.447      7  rst_n                    u_core.atan_din[33]$_DFF_PN0_/RESET_B
        5.447      7  rst_n                    u_core.atan_din[42]$_DFF_PN0_/RESET_B

    HOLD, func at fast
     slack ns  cells  start point                                 end point
        0.042      3  u_core.atan_din[23]$_DFF_PN0_/Q             u_core.u_sintab.u_macro/A_DIN[23]
        0.045      6  u_core.u_cpu.u_fetch.f2_pc[5]$_DFF_PN0_/Q   u_core.u_imem0.u_macro/A_ADDR[3]
        0.050      1  u_core.host_dmem_wdata[29]$_DFF_PN0_/Q      u_core.host_dmem_we$_DFF_PN0_/SCD
        0.051      1  u_core.u_cpu.u_regfile.regs[523]$_DFF_P_/Q  u_core.u_cpu.u_regfile.regs[587]$_DFF_P_/SCD
        0.051      1  u_core.u_cpu.u_regfile.regs[524]$_DFF_P_/Q  u_core.u_cpu.u_regfile.regs[588]$_DFF_P_/SCD

The bist lists equal func's, and shift's and bist's hold lists equal func's.
The worst setup paths end at the enables of clock gates (``_92556_`` and its
neighbours, sg13g2_slgcp_1) and start at the execute stage's forwarding
registers, about 39 cells deep. What limits them is the clock: the gates sit
one level below the root, so their clock arrives at 1.317 ns while the
launching flop's arrives at 2.771 ns, and the enable has 1.45 ns less than a
flop-to-flop path. The next group runs from the MBIST data registers
(``bist_q``) into the execute stage's operand registers. The fetch address
path to the program macros, release 1.0's worst on r22's and r26's routes,
is not among the ten. Hold is closest at macro data and address inputs
(+0.042 ns at sintab's A_DIN[23]) and on scan paths with one cell.

Timing exceptions
-----------------

From ``scripts/exception_counts.tcl`` on r31's final database: each
exception of the constraints with the endpoints that it covers, and the
reason that stands above it in the SDC. Most exceptions come in pairs (a
``set_max_delay`` and a ``set_false_path -hold`` on the same paths), so the
sum counts most endpoints twice.

=====  ===============================================================  ==========  ======
mode   exception (file and line)                                        endpoints   reason
=====  ===============================================================  ==========  ======
func   set_case_analysis, scan_mode, scan_select, mbist_mode (15-17)    12, 0, 1    (a)
func   set_multicycle_path -setup 7 / -hold 6, adc_sclk to clk (53-54)  5 each      (b)
func   set_multicycle_path -setup 8 / -hold 7, clk to adc_cs_n (58-59)  1 each      (c)
func   set_max_delay 8.695 / false path -hold, async inputs (75-76)     4,544 each  (d)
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

Per mode: func and bist time 15,552 endpoints each, 4,737 of them with a
path exception; shift times 11,087, 1,682 of them excepted. The per-line
counts add up to 22,311 over the three modes, against sign-off's 22,301
(sign-off's figure on r31); the difference comes from loading the
three modes in one session, where two clock-gating checks that only shift
times appear in every mode. The reasons, as the SDC gives them:

- (a) functional and BIST mode hold the TAP's mode registers and the
  scan-out select at their values in that mode;
- (b) the ADC launches each bit on a falling edge of adc_sclk and the lanes
  load on the clk edge seven cycles later;
- (c) adc_cs_n changes only on the clk edge where adc_sclk falls, and the
  ADC takes it at the next;
- (d) rst_n, trst_n, the trips, the encoders, pwm_sync and scan_en have no
  clock and change at any time: the trips, encoders and pwm_sync enter
  through two-flop synchronizers, rst_n through wg_reset_sync, trst_n
  resets the TAP while tck is stopped, and scan_en only steers the scan
  muxes. Their paths are bounded to one core period with no hold check.
  scan_en alone reaches the 4,295 scan flops' enables, which is why this
  line covers most excepted endpoints;
- (e) clk, spi_sck and tck are unrelated, and every crossing goes through a
  wg_sync pair with its data held in sending-side registers;
- (f) shift mode holds SCAN_MODE, the scan-out select and scan_en high;
- (g) the MISO pad's enable follows spi_cs_n through gates alone.

No exception lacks a reason, and sign-off's exceptions check passed (3 of
3 items).

Fetch address
-------------

The fetch address path to imem0's A_ADDR[8] was release 1.0's worst path on
r22's and r26's routes. It was not placed in a region. The program macros
face each other across an 85 um channel at the east edge, and their address
pins sit in the middle of the channel's edges (A_ADDR[8] at x = 1,574 um,
the macros spanning 1,352 to 1,768 um), which the 40 um halos keep free of
cells. The nearest legal site is the channel's west mouth, about 220 um
from the pins, and the fetch flops already sit about 140 um west of it
(median x = 1,213 um in placement), pulled by their 32-bit PC and branch
target connections to decode and execute. A region at the mouth would
shorten about ten address nets by 140 um at most and lengthen those
connections by as much. With the repair buffers of 1.0.1 the path is no
longer the worst: on r31 its paths are not among the ten worst setup paths of any mode.

What was not run
----------------

- ``make handoff`` and ``signoff run --release``: the candidate is not
  released.
- The third touch-up pass: the ECO met setup, hold, slew and capacitance, so
  ``make`` took its database as final.
- The ECO of ``4a2288b`` on r22's route (record r28 ran the ECO of
  ``8eb8583`` there).
- A fix of the remaining antenna net.
- ``runs/signoff.csv`` keeps release 1.0's figures: the candidate's, which
  each run's ``--record`` wrote in its own clone, were not committed, since
  no release 1.0.1 is made.
