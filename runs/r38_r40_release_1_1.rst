r38 to r40: release 1.1
=======================

Release 1.1 adds spare modules, decap and setup room to the layout of
release 1.0.1, with no change of function. r38 was a pilot of the flow from
the floorplan in a copy of the working tree before ``942d0d1``; r39 and r40
are ``make signoff`` at ``942d0d1``, each from an empty build folder in a
fresh clone, side by side on one machine, 05:32 to 08:04 UTC, with nothing
changed during the run.

::

    r39  SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    r40  SIGNOFF OPEN wigeon (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
         fail top_layer: 59 nets above Metal5: adc_cs_n on TopMetal2 at 105.000 1346.000 um, ... and 54 more [open: tool: ...]

Every project check passed in both, and each ``make`` ended with status 0.
Every stage printed the same summary in both runs, every stage's database
from placement to ``6_final.odb`` is the same file in both, and sign-off's
figures agree to the last digit, so r40 repeats r39. The two GDS files
differ; the difference was not examined. ``signoff run --release`` on
r39's build failed only routing, the open 'tool:' row, as the release bars
require. ``make handoff`` on r39's build read every view back (171 s).

Figures
-------

==============================  ============  ============
figure                          1.0.1 (r36)   1.1 (r39)
==============================  ============  ============
setup, func and bist at slow    +0.012 ns     +0.170 ns
hold at fast                    +0.051 ns     +0.035 ns
clock insertion, skew (slow)    2.801, 0.565  2.807, 0.507
macros from their flops         0.068 ns      0.062 ns
clock-pin slew at typical       126.8 ps      124.8 ps
idle / full load                14.72%        14.85%
one axis / full load            21.06%        21.18%
full load, standard cells       17.643 mW     17.582 mW
IR at 1.25 x full load (VDD)    0.562%        0.588%
PWM matching, worst axis        0.880 ns      0.983 ns
cell area                       773,230 um2   794,890 um2
spare modules, cells            none          78, 936 (+ 390 ties)
decap                           none          5,884 cells, 141.8 pF
==============================  ============  ============

Hold fell from +0.051 to +0.035 ns at fast. The ECO repairs hold to
+0.051 ns, and the route of its changes then takes 16 ps from macro pins
(the five worst hold paths below all end at SRAM inputs). The locked limit
is 0 and is met.

Timing room
-----------

In release 1.0.1 the worst setup paths ran from the execute stage's
forwarding registers to the enables of root-level gates that synthesis had
folded up beside the unit gates, the motor registers that the CPU writes
(QEI positions, duty, interrupt enables, mailbox). Their clock arrived at
1.322 ns against 2.770 ns at the launching flop. The ECO's setup repair
stopped at +0.148 ns against its 0.4 ns target with RSZ-0062 on those
enables (23 endpoints left below the target, the worst ``_92556_/GATE``):
the 39-cell enable paths had no move left.

The tree stage now gives the 51 gates whose enables have less than 1.0 ns
at ideal clocks a trunk of their own behind six sg13g2_buf_4 stages
(0.72 ns), chosen by the room between their flops and the latest flop
(1.106 ns). The balancing then puts that much less delay behind them. On
r39 the ECO's repair reached +0.402 ns, its target, and the worst gate
enable at sign-off reads +0.300 ns. The six stages draw 25 uW in idle,
most of the rise from 14.72% to 14.85%.

The ECO's gap between its repair and its extraction is now 0.232 ns
(+0.402 repaired, +0.276 legalized, +0.170 final). On r38, the worst path
was timed with the route stage's parasitics for its unchanged nets and then
with the ECO's own: 0.28 ns of difference, of which about 0.15 ns lies on
the nets of the repair's new buffer at the path's start (priced on the
placement estimate during repair) and 0.17 ns on one net that the ECO
rerouted, a sg13g2_a221oi_1 driving 64 fF before and 71 fF after.

The ten worst setup paths at slow (the same in func and bist):

::

     slack ns  cells  start point                                    end point
        0.170     24  u_core.bist_q[27]$_DFF_P_/Q                    u_core.u_cpu.u_execute.e_c_reg[18]$_DFF_P_/D
        0.257     30  u_core.u_cpu.u_execute.e_fwd_a[2]$_DFF_PN0_/Q  u_core.g_dmem[0].u_dmem.u_macro/A_DIN[14]
        0.300     33  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  _92634_/GATE
        0.307     33  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  _92631_/GATE
        0.309     34  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  _92538_/GATE
        0.311     32  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  _92618_/GATE
        0.324     27  u_core.bist_q[31]$_DFF_P_/Q                    u_core.u_imem0.u_macro/A_MEN
        0.324     34  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  _92630_/GATE
        0.325     32  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  _92616_/GATE
        0.326     33  u_core.u_cpu.u_execute.e_fwd_b[2]$_DFF_PN0_/Q  u_core.u_cpu.u_fma.s2_rows_sum[25]$_DFF_P_/D

    worst setup path, to u_core.u_cpu.u_execute.e_c_reg[18]$_DFF_P_/D
      cell 1.115 ns  _63683_/Y (sg13g2_a221oi_1), slew 1.641 ns, load 0.082 pF, fanout 1
      cell 0.697 ns  u_core.bist_q[27]$_DFF_P_/Q (sg13g2_sdfrbpq_2), slew 0.401 ns, load 0.121 pF

The gates on those paths, by the registers that they gate (r39's final
database): ``_92634_`` mcause (32 flops), ``_92631_`` mepc (30),
``_92538_`` the fetch stage's f2_pc (20), ``_92618_`` the divider's
operands and result tag (73), ``_92630_`` mcycle (32), ``_92616_`` the
divider's write tag (5). They are CPU gates with more than 1.0 ns on
their enables at placement, so they are not late gates.

The worst path now starts at a fetch capture register in the program
macros' channel and reaches the execute stage through a weak
sg13g2_a221oi_1 driving 82 fF across the core. What would be tried next
for margin: size that driver and the path's other weak gates at the tree
stage, and take the CPU gates above into the late trunk (a lower threshold
than 1.0 ns at ideal clocks lets them in, at no further idle cost).

The five worst hold paths at fast (the same in func, shift and bist):

::

        0.035      3  u_core.g_dmem[0].u_dmem.bist_wen$_DFF_PN0_/Q        u_core.u_atantab.u_macro/A_BIST_WEN
        0.038      4  u_core.g_dmem[0].u_dmem.bist_men$_DFF_PN0_/Q        u_core.u_sintab.u_macro/A_BIST_MEN
        0.040      4  u_core.host_dmem_index[3]$_DFF_PN0_/Q               u_core.g_dmem[1].u_dmem.u_macro/A_ADDR[2]
        0.042      6  u_core.u_motor_io.u_adc.lane_data[103]$_DFF_PN0_/Q  u_core.g_dmem[1].u_dmem.u_macro/A_DIN[23]
        0.050      1  u_core.host_tab_rvalid$_DFF_PN0_/Q                  u_core.host_dmem_wdata[28]$_DFF_PN0_/SCD

Spares, decap and entry buffers
-------------------------------

::

    spare modules: 78 (mouth 2 edge 8 pwm0 1 pwm1 1 pwm2 1 pwm3 1 grid 47 cover_band 8 cover_edge 1 cover 8), 936 spare cells, 390 tie cells
    spare check cts / route / eco / final: 1326 spare cells as placed, no open supply pin
    decap cells 5884 (sg13g2_decap_8 2071 sg13g2_decap_4 3813), 141.8 pF: clock tree 92.6 pF, macro edges 16.7 pF, datapath 32.5 pF
    decap cells: route stage 5884, final 5884
    entry buffer check entry_clean: 15 buffers within 30 um of their entry points
    moved: pad_entry_u_pad_adc_sdo_0 100 um, check failed: ... 101.5 um from its entry point

The spare grid check on the placed design (CI) and on the final database
(``make spares``) found every one of 45,088 logic cells within 120 um of
each kind of spare (worst 107.6 um on the placed design), and the 128
capture registers in the macro channels within 310 um (worst 298.8 um).
With module spare39 removed it failed on 465 cells. Eight modules stand in
the band of a macro edge without pins (between the data banks and the
program macros), and one beside the SPI inputs' entry points at the west
edge, where no other place lies within reach.

The decap falls short of the 200 pF that the specification derives
(141.8 pF), because the macro strips and the datapath regions take less
than their shares under the half-run rule and the shortfall was not passed
on. The entry buffers of the encoder pads in front of the data banks stand
up to 482 um from their pads' pins, and within 28.1 um of their entry
points, the nearest points outside the data banks' halo.

Not checked
-----------

- The stricter KLayout antenna deck was not run.
- The follow-up flow on the branch ``late-delay-cell`` (one
  sg13g2_dlygate4sd3_1 in place of the six buffer stages, and decap whose
  short regions pass their shares on, 201.8 pF on the same route) was
  started as r41 and r42; it is not part of this release, and its figures
  are not used here.
