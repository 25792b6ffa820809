r03: placement with two banks and the registered divider operands
=================================================================

The flow ran from synthesis to ``3_place.odb`` on commit ``b168ec3`` with
NUM_BANKS = 2 (``make place``, 4 threads, 6.5 minutes). Timing was read by
``make check-flow`` at the slow corner with placement parasitics, 0.25 ns
setup uncertainty and 5% derates.

Synthesis gave 39,476 logic cells (pads, macros, 11,350 ABC buffers and ties
left out), 4,274 flops and 151 clock gates. The floorplan script sized the
core from the synthesized cell area (525,258 um2) and the macros
(400,117 um2) at 52%: 1,334.4 x 1,334.3 um (51.97%), on a die of 2,200 um
that the pad rows set. The placed design holds 45,442 cells of 635,526 um2.

Worst paths, func (bist gave the same)::

     0.040  u_core.u_cpu.u_trig.s4_atan$_DFF_P_/Q -> u_core.u_cpu.u_trig.s5_low[13]$_DFF_P_/D
     0.049  u_core.u_cpu.u_fetch.d_from_held$_DFF_PN0_/Q -> u_core.u_cpu.u_execute.e_a_reg[10]$_DFF_P_/D
     0.053  u_core.u_cpu.u_fetch.d_from_held$_DFF_PN0_/Q -> u_core.u_cpu.u_execute.e_a_reg[13]$_DFF_P_/D
     0.054  u_core.u_cpu.u_fma.s3_subtract$_DFF_P_/Q -> u_core.u_cpu.u_fma.s4_shift[0]$_DFF_P_/D
     0.057  u_core.u_cpu.u_trig.s4_atan$_DFF_P_/Q -> u_core.u_cpu.u_trig.s5_low[9]$_DFF_P_/D

========  ========  =========  ===================================
run       WNS (ns)  TNS (ns)   worst path
========  ========  =========  ===================================
r02       -1.007    -33.995    forwarding mux into the divider
r03       +0.040    0          trig stage 4 into stage 5
========  ========  =========  ===================================

The divider paths are gone, and the rest of the design met setup after
repair. Shift mode was checked by the same script with no violation.
The early sign-off run on this database (``signoff run --early``) passed
lock, sdc, exceptions and constrained.

The electrical report showed slew far over the limit on every reset pin of
the flops without a reset and on the macros' tied inputs: synthesis maps all
constants onto a single tie cell per polarity, so one net carried about 2,000
loads. Run r04 gives each load its own tie cell.
