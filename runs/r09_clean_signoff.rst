r09: make signoff from a clean checkout, stopped at global route
================================================================

``make signoff`` ran in a fresh clone of commit ``8fe4fe2`` with an empty
build folder. It synthesized, placed and built the clock tree of the current
RTL, and stopped in the routing stage after 32 minutes, so no GDS and no
sign-off verdict came of it. Its synthesis and floorplan figures are those
of the frozen RTL, from which the specification derives the core outline::

    logic cells 39,360   flops 4,281   clock gates 151   ABC buffers 11,363
    cell area 529,369 um2   macro area 400,117 um2
    core 1,338.24 x 1,338.12 um   utilization 51.91%   die 2,200 x 2,200 um
    placed: 47,903 cells, 657,067 um2, func setup WNS +0.011 ns

The clock stage ended at -0.025 ns of setup and -0.833 ns of hold at the
slow corner, and -5.611 ns of hold at the fast corner, with 3,049 clock
buffers. Global route had no overflow (19% usage). Because slack was
negative, the stage repaired at global route: repair_design took 13 minutes
(66 buffers on 71 nets), and the hold repair put 65 buffers in front of the
adc_cs_n pad chasing a fast-corner miss of -5.7 ns that does not exist. With
both corners loaded in one session, the forwarded adc_sclk's latency mixes
the corners; sign-off, one corner at a time, reads -0.057 ns there. The
incremental global route that followed ended with congestion (GRT-0116), and
make stopped.

What changed after it (commits ``bc4186b`` to ``b3947a2``):

* adc_cs_n gets two fixed delay cells after the tree, and the flow's
  multi-corner sessions leave its hold out of repair.
* The clock trunk is split at the pad and balanced at tree roots, which
  removes about 1,000 of the always-running delay buffers.
* The route stage fails with a count of congested regions when an
  incremental global route ends congested.
* A new eco stage repairs every mode and corner on the extracted routing.

Left unchecked: the GDS, sign-off and the project's checks did not run on
this commit.
