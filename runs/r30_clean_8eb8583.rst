r30: clean make signoff at 8eb8583
==================================

``make signoff`` from an empty build folder in a fresh clone of ``8eb8583``,
the first commit with every closure change of release 1.0.1 but the last
three. A second clone at the same commit ran beside it and was stopped in
the route stage, where the logs of both had been equal line for line.

::

    SIGNOFF FAIL wigeon (not signed off): 25 passed; failed: antenna, electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail nets: 1 nets break an antenna rule: u_core.u_motor_io.g_qei[2].u_qei.enc_a on Metal2 at hold23325/A (ratio 238.50, at most 200.00)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_dmem[1].u_dmem.u_macro/A_BIST_ADDR[2] 0.6488 ns (at most 0.5952)

Flow
----

=================  =====================================================
stage              result
=================  =====================================================
placement          48,789 cells, 672,972 um2; reset trees of up to four
                   levels; held check passed
tree               repaired -0.016 ns at slow on the estimate, +0.083 ns
                   hold; held check passed
global route       -0.898 ns, repaired to -0.352 ns; the incremental
                   route ended congested and every net was routed again
                   (-0.539 ns on the new route); 12 held cells released
                   by the antenna repair and held again, none moved
ECO                repaired +0.150 ns, legalized +0.129 ns, final
                   +0.023 ns setup and +0.044 ns hold at fast; 277
                   cells changed, 1,309 nets rerouted; one antenna net
                   left after three rounds (16, 3, 2, 1)
touch-up           not run: the ECO met setup and hold
=================  =====================================================

Sign-off read the ECO's figures (setup +0.023 ns, hold +0.044 ns). The
clock report put every macro within 0.065 ns of its flops (insertion
2.799 ns, register skew 0.563 ns), and PWM matching, scan shift, TopMetal2
spacing, the reset X check, the gated share and SRAM idle passed.

Causes and fixes
----------------

- The antenna repair after the ECO's detailed route needed a fourth round.
  ``4263f3c`` allows five.
- dmem1's A_BIST_ADDR[2] was under the ECO's 0.5 ns bar on the estimate
  and read 0.649 ns once routed. The ECO met setup and hold, so ``make``
  took its database as final. ``1fb1ddb`` counts slew and capacitance
  misses on a "final electrical" line, and a miss there runs the touch-up.
- The touch-up, tried on this run's ECO database (in a copy, with the flow
  of ``1fb1ddb``, which keeps no margin on what its input meets), changed 16
  cells, five of them macro-input buffers, and cleared the slew miss, but it
  rerouted 1,100 nets that reach a macro or an I/O cell (the router cannot
  read back its own joins to their pins, DRT-1010) and read -0.373 ns of
  setup against its input's +0.023 ns. ``4a2288b`` raises the ECO's setup
  margin from 0.15 to 0.4 ns and its macro-input slew bar from 0.5 to
  0.4 ns, so that the ECO alone ends with room for such a reroute.
