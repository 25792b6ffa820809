r08: route of the r06 placement
===============================

``make gds`` rebuilt the chip from synthesis on the RTL of run r06 (commit
``5ed0a79``; the later MBIST start change was not in it) with the flow of
commit ``2f05454``, and routed it. The flow's own figures, read in one
session with both corners loaded::

    global route overflow 0
    grt fixed  slow  setup   -0.137 ns  hold   -0.448 ns
    antenna nets after repair 0
    antenna nets after detailed route 0
    router violations 0
    extracted  slow  setup   -0.392 ns  hold   -0.613 ns

=====  ================  ===============  ========  ==========  =================
run    setup slow (ns)   hold slow (ns)   overflow  violations  antenna nets
=====  ================  ===============  ========  ==========  =================
r07    -0.146            -0.670           0         0           0
r08    -0.392            -0.613           0         0           0
=====  ================  ===============  ========  ==========  =================

The scan wiring costs about 0.25 ns of setup after extraction, against r07,
which had no chains. The hold figure is again the adc_cs_n output against the
forwarded adc_sclk. The GDS step (with the Activ and poly fill, about half an
hour) and sign-off did not run before the session ended, so this layout is
not signed off and its database is not kept in the repository; ``make gds``
rebuilds it.
