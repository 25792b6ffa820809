Runs
====

Each row is one run of the flow. Timing is at the slow corner (1.08 V,
125 C) in func, with 5% derates and 0.25 ns setup uncertainty, and with the
parasitics of the stage reached. Hold, overflow and DRC counts come after the
clock tree and routing; the figures of r07 and later routed runs are sign-off's on the extracted layout.

=====  =========  ==========  ===========  ========  ========  ==========  ============  =========  ================================
run    commit     stage       WNS (ns)     TNS (ns)  hold      overflow    DRC           cell area  decided
=====  =========  ==========  ===========  ========  ========  ==========  ============  =========  ================================
r01    ae29ed6    synthesis   -            -         -         -           -             -          NUM_BANKS = 2 (cell counts)
r02    (a)        placement   -1.007       -33.995   -         -           -             660,287    divider operands registered
r03    b168ec3    placement   +0.040       0         -         -           -             635,526    tie fan-out found
r04    (b)        placement   +0.039       0         -         -           -             656,715    tie cells per load
r05    6f99d6a    placement   +0.039       0         -         -           -             657,426    test-enable nets repaired
r06    5ed0a79    placement   -0.003       -0.003    -         -           -             660,846    chains stitched in placement
r07    2f05454    routed      -0.466       -2.265    -3.292    0           density only  759,050    first route (r04 placement)
r08    2f05454    routed      -0.392       -         -0.613    0           -             -          route of the r06 placement
r09    8fe4fe2    clock tree  -0.025       -         -0.833    -           -             657,067    clean make signoff, stopped
r10    721729c    routed      -0.338       -1.948    +0.035    0           see record    -          clean make signoff, verdict
r11    5a9f1ae    routed      -0.320 (c)   -         -0.095    0           not read      656,374    corner-scaled ECO, pilot
r12    45cb513    routed      -0.324 (c)   -         -0.129    0           clean         656,374    pad rails joined, recorded
r13    948c5b9    routed (d)  -0.091 (e)   -         -0.087    0           0 (router)    656,884    one gating level; ECO stopped
r14    913a22f    routed (f)  -0.919       -         -0.172    0           120 TV2.b     656,884    closure changes measured
r15    1c90a15    routing     -            -         -         -           -             656,884    stopped (RTL fault found)
r16    381d768    clock tree  -0.073       -         +0.030    -           -             657,404    every fix since r14; stopped
r17    b0cb8b2    routed (g)  -0.299       -         -0.029    0           0             657,404    every fix since r14, measured
r18    d86d71a    routed (g)  +0.003       -         +0.028    0           0             660,761    PWM hold flops; slack met
r19    13b7e7d    routed (h)  -0.118       -         +0.008    0           0             658,081    held cells; idle 14.80%
r20    57947f7    routed (i)  +0.223       -         -0.018    0           4 NW.b        662,855    pin diodes; antennas clean
r21    af61e75    routed (j)  +0.080       -         +0.050    0           0             662,448    one Liberty; every check but one
r22    a7f07a4    routed (k)  -0.136       -         +0.046    0           0             662,448    macro clock step; setup missed
r23    cc994d2    routed      +0.086       -         +0.050    0           0             662,448    third pass; clean SIGNOFF OPEN
r24    0b737aa    routed      +0.086       -         +0.050    0           0             662,448    release 1.0; repeats r23 exactly
r25    3b5bc6d    routed (l)  +0.095       -         +0.051    0           0             662,448    third pass inside make (r22 route)
r26    bdbb0dc    routed (m)  +0.028       -         +0.052    -           -             662,448    second machine; A_DOUT[23] 89.6 fF
r27    0b737aa    global (n)  -0.163       -         -0.035    0           -             662,448    route replays alike; tree order varies
r28    8eb8583    routed (o)  +0.087       -         +0.037    0           0             662,448    ECO alone closes r22's route
r29    (p)        routing     -0.352 (e)   -         -         -           -             672,972    previews: three faults of the flow
r30    8eb8583    routed      +0.023       -         +0.044    0           0             672,972    one antenna net, one macro slew
r31    4a2288b    routed      +0.0004      -         +0.042    0           0             672,972    candidate 1.0.1: one antenna net
r32    4a2288b    routed      +0.0004      -         +0.042    0           0             672,972    r31 again, the same databases
r33    (q)        routed      +0.012       -         +0.051    0           0             672,972    entry buffers: no antenna net
r34    6cb278c    routed      +0.012       -         +0.051    0           0             672,972    all met; stale antenna row
r35    6cb278c    routed      +0.012       -         +0.051    0           0             672,972    r34 again, the same databases
r36    09bc63a    routed      +0.012       -         +0.051    0           0             672,972    release 1.0.1; SIGNOFF OPEN
r37    09bc63a    routed      +0.012       -         +0.051    0           0             672,972    r36 again, the same databases
r38    (r)        routed      +0.140       -         +0.040    0           0             -          late gates, spares, decap: pilot
r39    942d0d1    routed      +0.170       -         +0.035    0           0             794,890    release 1.1; SIGNOFF OPEN
r40    942d0d1    routed      +0.170       -         +0.035    0           0             794,890    r39 again, the same databases
r43    ae4c3e3    routing     -0.276 (e)   -         -         0           0 (router)    -          ECO stopped: entry buffers 36 to 47 um
r44    ae4c3e3    routing     -0.276 (e)   -         -         0           0 (router)    -          r43 again, the same stop
r45    d091ec2    routed (s)  +0.212       -         +0.027    0           0 (router)    -          entry room: buffers within 9.2 um
r46    22847db    routed      +0.218       -         +0.045    0           0             793,005    gate-level tap_bist; spares at the room
r47    747f653    routing     -            -         -         -           -             -          stopped (r46 fault found)
r48    7348c01    routed (t)  +0.034 (t)   -         +0.028    0           0 (router)    -          scan_request slew 4.28 ns; not closed
r49    c1d5d2f    routing     -            -         -         -           -             -          lost with the machine in its ECO
r50    2c924f3    routing     -            -         -         -           -             -          lost with the machine in routing
r51    ffcf7eb    routed      +0.113       -         +0.033    0           0             797,480    ECO buffer skew 0.927 ns; idle 15.08%
r52    ffcf7eb    routing     -            -         -         -           -             -          r51's twin, stopped for the machine
r53    3608190    routed      +0.255       -         +0.042    0           0             799,480    sign-off OPEN; register skew 0.842 ns
r54    3608190    routed (u)  +0.251 (u)   -         +0.047    0           0 (router)    -          r53's ECO ahead of it, on r51's route
r55    (v)        routing     +0.310 (v)   -         -0.004    -           -             -          lost with the machine
r56    459ebd8    routing     -            -         -         0           0 (router)    -          lost with the machine
r57    e0ee091    routing     -            -         -         0           0 (router)    -          ECO stopped: enc1_a at 31.9 um
r58    e0ee091    routing     -            -         -         -           -             -          r57's twin, stopped
r59    52bebf4    routing     -            -         -         -           -             -          decap in entry rooms (DPL-0033)
r60    52bebf4    routing     -            -         -         -           -             -          r59's twin, stopped
r61    c75502b    routed      +0.022       -         +0.021    0           0             794,896    setup room +0.022 ns; skew 0.413 ns
r62    c75502b    routed      +0.022 (w)   -         +0.021    0           0 (router)    -          r61's twin, same databases
r63    (x)        routed (w)  +0.199 (w)   -         +0.016    0           0 (router)    -          delay cells left to hold repair
=====  =========  ==========  ===========  ========  ========  ==========  ============  =========  ================================

(a) The RTL as it stood before the pipeline was committed, with four data
banks. (b) The RTL of a04d5c4 with the tie-cell step of 6f99d6a alone.
(c) An output path (spi_cs_n to spi_miso); setup between registers is met.
(d) Moved to ``59c188d`` during routing; the ECO stopped on congested guides
and was started again at ``12bb823``. (e) Global route after repair, on the
router's estimate; r13 has no extracted figures yet. (f) Moved before the
ECO to ``f892138``, with the power script's dump fix on top (commit ``1976470`` of
the clone). (g) Moved before the ECO to the ECO changes of ``17066b1`` and
restarted after it; see their record. (h) Moved before the ECO to
``e3fd11c``, and to ``92eb424`` when its first ECO stopped in legalization;
see its record. (i) Pulled before sign-off to ``1988ebf``, which changes
only the pending list and run records. (j) Sign-off configuration of
``0b93dd6`` (standard-cell Liberty of the kit's ``libs.ref``) taken before
sign-off; sign-off run again with the pending list of ``cc994d2``. (k)
Pending list replaced before sign-off with the routing row alone. (l) r22's
build copied in up to its routed database; ``make`` ran the release flow's
ECO and both touch-up passes, and sign-off ran on its own; see its record.
(m) Release 1.0 on a second machine, as reported with the run; its build
folder was not read here. (n) Replays of the route stage up to its
``5_1_grt.odb`` on r24's tree database; the figures are the global-route
estimate after its repair. (o) The ECO of ``8eb8583`` on r22's routed
database, in a copy of the project; the ECO's own extraction. (p) The
working tree between ``dc9e77d`` and ``8e6184e``, from r24's floorplan
database. (q) The ECO of ``6cb278c`` on r31's routed database, in a copy
of the project; the ECO's own extraction. (r) The working tree before
``942d0d1``, from r36's floorplan database, with an older spare grid and
entry-buffer step; sign-off's figures after a touch-up pass. (s) r45's
ECO, finished by hand in its folder after its ``make`` was stopped; the
ECO's own extraction. (t) The ECO's own extraction after its third pass.
(u) The ECO of ``3608190`` on a copy of r51's build folder to its route
stage; the ECO's own extraction after its first pass. (v) The ECO of
``a23b5d0`` on a copy of r53's build folder to its route stage; the ECO's
own extraction after its first pass, hold at fast. (w) The ECO's own
extraction; no sign-off. (x) The ECO of ``f3ff76c`` on a copy of r61's build
folder to its route stage. r43 to r48 are
recorded together in "r43 to r48: release 1.2 work", r49 to r54 in "r49 to
r54: release 1.2 work, continued", and r55 on in "r55 to r63: release
1.2". From r21 on, sign-off reads the same Liberty as the flow, which reads setup
about 0.19 ns and hold about 0.04 ns worse than the copy that it read
before.

Cell area is that of the placed standard cells in um2. Each run that decided
something has a record under its name; r04 and r05 share one.
