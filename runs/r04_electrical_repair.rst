r04 and r05: tie cells and the test-enable nets
===============================================

Run r03 met setup at placement, but its electrical report held about 3,200
slew, capacitance and fanout violations. Two causes accounted for nearly all
of them:

* Synthesis maps every constant onto one tie cell per polarity, and each flop
  without a reset has its RESET_B pin tied high, so one net carried about
  2,000 loads (slew 18 to 41 ns on the register file's reset pins and the
  macros' tied inputs).
* The TAP's mode registers drive the test enable of all 151 clock gates and
  the SPI clock mux. Those nets are under case analysis in func, and
  repair_design leaves such nets alone, so they kept a slew of 9.9 ns.

r04 added ``repair_tie_fanout`` after global placement, which gives each load a
tie cell beside it. r05 lifted the case analysis on the two mode registers
around each repair_design and added a second repair_design after timing
repair for the macro inputs that repair moved over their 0.6 ns slew limit.
Both runs started from the netlist of commit ``a04d5c4``; r05 is the flow of
commit ``6f99d6a``.

===========  ===================  ==========  =========  ============
run          violating pins       WNS (ns)    TNS (ns)   placed cells
===========  ===================  ==========  =========  ============
r03          about 3,200          +0.040      0          45,442
r04          336                  +0.039      0          48,363
r05          67                   +0.039      0          48,428
===========  ===================  ==========  =========  ============

Of the 67 left in r05, 64 are the output pads' board-side pins, whose Liberty
limits lie below the 10 pF board load (they are listed under
``[[timing.macro_pin]]`` for sign-off), and three are data-bank BIST inputs at
0.97 ns against 0.6 ns. Those three are left for the repair after the clock
tree. Setup held in all modes: func and bist +0.039 ns, shift +4.400 ns, no
unconstrained endpoint, and ``check_floorplan.py`` passed.
