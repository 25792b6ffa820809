r07: first clock tree and route
===============================

The clock tree, routing and GDS stages (commit ``2f05454``) ran once on a
copy of the placement of run r04, that is, on the RTL before the scan
stitching and the SCAN_MODE output gating of r06. The run decided the tree's
structure and showed that the chip routes.

Clock tree. The macros' clock pins were taken off before the tree and hung
on a buffer beside a leaf of their own registers' tree, which put them within
0.015 to 0.035 ns of their flops. The stock tree balanced every sink of a net
together, so the ungated flops ran about 2 ns ahead of the register file,
which sits behind the pipeline's root gate and a second level of inferred
gates; a balancing pass added about 1,700 buffers to align them.

=======================================  ================  ================
step                                     setup slow (ns)   hold slow (ns)
=======================================  ================  ================
tree only                                -1.049            -1.024
after balancing                          -0.542            -1.024
after repair (4_cts)                     +0.020            -0.743
global route, after repair               -0.191            -0.611
routed and extracted (6_final)           -0.146            -0.670
=======================================  ================  ================

Routing. Global route had no overflow (19% usage). Antenna repair left 4
nets after global route and none after detailed route. Detailed route (8
threads, 29 minutes) ended with no violation. The GDS was streamed with the
seal ring and metal fill; the Activ and poly fill step was left out for time,
so that GDS will fail the density rules.

The clock report on the extracted database::

    corner  insertion  skew (all sinks)  skew (flops and macros)  macro vs flops
    slow    3.699      2.212             0.510                    +0.021
    fast    1.619      0.923             0.160                    +0.015

Misses, with their causes:

* Insertion 3.70 ns against 3.5 ns: the pipeline's root gate and the
  second-level gates make the register file's branch about 2 ns deep.
* Skew over every sink, clock-gate pins included, 2.21 ns; over flops and
  macros 0.51 ns, within 0.7 ns.
* Every hold miss is the one path from the adc_cs_n flop to its pin, timed
  against the forwarded adc_sclk: the balancing delayed the divider flop
  (-0.670 ns at slow). With one corner loaded the fast-corner figure is
  -0.057 ns; the -5.4 ns read with two corners loaded is the mixed-corner
  effect on generated clocks.
* Setup -0.146 ns after extraction, an a221oi_1 with a 1.8 ns slew on the
  execute-stage operand path, and macro BIST inputs over their 0.6 ns slew
  limit: no repair ran on the extracted routing.

Sign-off on this layout
-----------------------

``signoff run --only logic,timing,layout,decks`` ran on this routed database
and GDS (a scratch copy of the configuration pointing at them). Because the
layout predates the RTL changes of r06, equivalence to today's RTL and the
crossings of today's status register could not pass on it; the other results
stand for the flow.

===========  ======  ==============================================================
check        result  figure or cause
===========  ======  ==============================================================
placement    pass
grid         pass    every supply pin on its net; each net fed from its pads
antenna      pass
parasitics   pass
corners      pass
clocks       pass    built tree, clock-pin slew and port-register spread in limits
sdc          pass
constrained  pass
exceptions   pass    the ADC multicycle paths rest on the RTL's assertions
macros       pass
power        pass    17.0 mW in the workload window (slow corner)
ir           pass    worst 0.14% on VDD, 0.12% on VSS (limit 1.6%)
lvs          pass    24 of 24 items
structure    pass
slack        fail    setup -0.466 ns at slow (13 endpoints, u_fetch.d_bank to
                     e_b_reg); adc_cs_n output hold -0.446 ns; shift hold -3.29 ns
                     from enc0_a into its synchronizer (the scan-in pin); shift
                     removal -0.120 ns from spi_cs_n
electrical   fail    about 70 macro A_DOUT pins over their capacitance limit, BIST
                     inputs up to 1.18 ns slew (limit 0.595 ns), five clock buffers
                     with fan-out 9 to 16, spi_miso and tdo pads at 10.25 pF against
                     their 10 pF tables
routing      fail    59 port nets above Metal5: the bond-pad pins on TopMetal2
equiv        fail    4,207 registers differ: scan was not yet listed as inserted
crossings    fail    the status bits of that RTL had no register (fixed in r06)
drc          fail    density rules only (Activ, GatPoly, Metal1 to Metal5); the GDS had
                     no Activ and poly fill and too little metal fill
rtl          fail    the layout predates the RTL of r06
===========  ======  ==============================================================

The project's own checks on the same layout: PWM matching passed at every
corner (worst spread 1.204 ns within an axis, latest pin 10.200 ns after the
clk pad, slow), and the TopMetal2 spacing check found no violation among
2,008 TopMetal2 shapes. The power ratios missed: one axis 75.8% and idle
65.8% of full load (11.8 mW), against 45% and 15%. In idle 6.9 of 7.8 mW is
clock power, 4.9 mW of it in the 1,690 delay buffers that the balancing pass
put on the ungated branches, which keep toggling while the core sleeps.
