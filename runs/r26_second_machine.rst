r26: release 1.0 repeated on a second machine
=============================================

``make signoff`` from an empty build folder in a fresh clone of ``bdbb0dc``
(documents only after the release commit ``0b737aa``), on another machine of
the same kind, with nothing changed during the run. It took 3 h 09 min and
did not reproduce release 1.0. This record is made from the run's summaries
and sign-off lines as they were reported with it; its build folder was not
available here, so no database of r26 was read.

::

    SIGNOFF FAIL wigeon (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_dmem[0].u_dmem.u_macro/A_DOUT[23] 89.63 fF (at most 64)

Synthesis, placement and the tree stage printed the summaries of r21 to r24
line for line. The route stage then took another turn, as r22's did:

=======================================  =======================  =======================================
stage                                    repaired (own estimate)  final (own extraction)
=======================================  =======================  =======================================
route (global-route repair, extraction)  setup -0.251 ns          setup -0.898 ns, hold -2.320 ns (shift)
ECO                                      setup +0.152 ns          setup -0.641 ns, hold -0.099 ns (shift)
touch-up pass 2                          +0.150 ns                -0.212 ns, hold +0.049 ns
touch-up pass 3                          +0.151 ns                +0.028 ns, hold +0.052 ns
=======================================  =======================  =======================================

Sign-off read setup +0.028 ns and hold +0.0515 ns, and every project check
passed. The one failure is the capacitance on dmem0's A_DOUT[23].

Held cells released at global route
-----------------------------------

At the tree stage's database all 1,198 held cells were FIRM; at the global
route's, 16 were PLACED (seven dmem capture registers, seven MBIST registers,
one PWM hold flop and one ``pwm_function`` register). Two of them moved.
``bank_q[23]``, dmem0's capture register for A_DOUT[23], went from
(1659.36, 585.90) to (1659.36, 797.58) um, 212 um off the macro's pin edge,
and ``bank_q[53]`` took its slot. They stayed there through the ECO and both
touch-up passes, and that net failed sign-off.

The route stage runs OpenROAD's antenna repair with five iterations in one
call. The repair sets the gates of each net that it mends PLACED after its
own legalization, so a later iteration's legalizer can move a held cell that
an earlier one released. ``hold_again`` ran only before the route stage's
legalization and in the detailed route's antenna rounds, which printed "held
cells set FIRM again: 16".

We read the databases of r23 and r24, which are still in their build
folders, for the same fault:

================  ==============  ========================
database          not FIRM        moved from the tree's
================  ==============  ========================
4_cts.odb         0 of 938        -
5_1_grt.odb       12 of 938       0
5_route.odb       0               0
6_eco.odb         0               0
6_final.odb       0               0
================  ==============  ========================

(938 is the count of cells with the "held" property; the 1,198 above also
counts macros, pads and the tree's held gates, which are FIRM without it.)
The same twelve cells were released in both runs (``bank_q[18]``, ``[23]``
and ``[54]``, seven ``bist_q`` registers, ``g_pwm_hold[1].u_hold`` and
``pwm_function[16]``), and none moved. In r23 and r24 the held cells were
freed as well, and they stayed at their place only because no later
legalization in those runs needed their sites.

Fix
---

- Each held cell carries its place (x, y and orientation) in the property
  ``held_at``, set at placement. ``hold_again`` puts every held cell back at
  that place and sets it FIRM.
- The route stage runs the antenna repair one iteration a call, with
  ``hold_again`` after each.
- Placement, the tree stage, the global-route repair, the antenna repair, the
  ECO and each touch-up pass (after legalization and again after fill) end
  with ``held_check``. It fails the stage where a held cell is not FIRM at
  its place, or where an A_DOUT net is over placement's bar on the placement
  estimate (60 um of span and 40 fF).
- The placement estimate prices such a net at about half its routed load:
  with the first capture register moved 212 um, it read 46.4 fF on a span of
  251.9 um, where sign-off read 89.63 fF on r26's routed net. A move of
  100 um or so could pass the 40 fF bar and still break the macro's 64 fF
  once routed, so the span is held as well.
- ``make check-held`` (in CI) shows the check failing on a placed database,
  once with the first capture register released in place and once with it
  moved 212 um.
