r29: previews of the 1.0.1 flow
===============================

Before the release runs, the flow was run from r24's floorplan database in a
copy of the working tree, and stopped and restarted as each fault showed.
None of these previews reached the ECO; each found one fault of the new flow.

=====  ================================  ============================================
try    stopped in                        found and fixed
=====  ================================  ============================================
1      route stage, antenna repair       a second call of ``repair_antennas`` at
                                         global route stops on GRT-0045 ("Run
                                         global_route before repair_antennas"); on
                                         r24's tree database a replay stopped there on
                                         GRT-0183. The route stage now makes one call
                                         of one iteration, with the held cells held
                                         again after it, and the detailed route's
                                         antenna rounds mend the rest.
2      tree stage (read, not stopped)    the tree stage's setup repair strung 32
                                         sg13g2_buf_2 in series on one side path
                                         (3.5 ns, tree-stage setup -0.259 ns).
                                         r24's own databases hold such chains too
                                         (20 buffers in placement, 24 at global
                                         route). Chains of three or more now come out
                                         after every setup repair; the tree stage then
                                         ended at -0.016 ns.
3      route stage, detailed route       the repair's incremental global route ended
                                         congested (GRT-0115, 215 new buffers), which
                                         the stage's check did not see, and the
                                         detailed router refused the guides
                                         (DRT-0352). The check now reads the warning,
                                         and the route stage then routes every net
                                         again with its congestion iterations.
=====  ================================  ============================================

The previews' placement and tree databases were the same at each restart
with the same flow files (placement: 48,789 cells, 672,972 um2, func setup
+0.090 ns on the estimate). The global-route repair of try 3 went from
-0.898 to -0.352 ns on its estimate, which now carries sign-off's 1.12
capacitance scale at slow; release 1.0's went from -1.940 to -0.163 ns on
nominal capacitance.

Two pairs of clean runs were also started and stopped before they reached
the ECO, at ``4263f3c`` and at ``1fb1ddb``, as record r30 and the touch-up
tried on its database showed faults of those commits; their logs up to the
route stage equalled r30's.
