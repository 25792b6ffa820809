r33: the ECO with input entry buffers, on r31's route
=====================================================

The ECO of ``6cb278c`` run on r31's routed database (``5_route.odb`` and
its extraction, copied from r31's build folder), with the make target of
the touch-up stage, at the pinned thread counts (4, and 8 for the router).
It ran from 20:50 to 21:10 UTC. Nothing after the ECO (GDS, sign-off,
project checks) was run on this database; the clean runs r34 and r35 do
that at the same commit.

Cause of r31's antenna net
--------------------------

r31 and r32 failed antenna on one net, ``enc_a`` of QEI axis 2, at
``hold23405/A`` (Metal2 ratio 240.03 against 200). The wires of that net
in r31's final database, decoded by layer, show the cause:

- enc2_a's pad sits on the south side, and its p2c pin (Metal2 and Metal3,
  no antenna values in the I/O library's LEF) lies about 110 um below the
  core's edge. The net leaves the pin on Metal3 and turns north on one
  Metal2 wire of 123.9 um, from y = 320.46 um to the delay cell's pin at
  y = 444.36 um.
- ``hold23405`` is a sg13g2_dlygate4sd3_1 with a gate area of 0.1092 um2
  on A. The limit of 200 allows it 21.8 um2 of Metal2, about 109 um of
  minimum-width wire, less than the pad-to-core gap alone.
- The five diodes that the ECO's antenna rounds inserted were legalized 11
  to 45 um north of the cell (same column, rows full around it), and the
  router joined them to the cell's Metal2 through a Metal4 jumper at
  y = 450.66 to 452.76 um. At Metal2 the gate sees no diode, so every round
  inserted another and the ratio stayed (check_antennas credits the diodes
  from Metal3 up: required 80,616 there).

Every pad net that hold repair delays crosses that gap, so the first delay
cell on such a net passes only where a diode lands beside it.

Change
------

Before hold repair, each input pad net that is not on a port path, whose
pad's port is no clock's source, and which has a load under the hold margin
of paths from inputs (0.25 ns) gets a sg13g2_buf_8 (gate area 0.7254 um2,
room for about 700 um of Metal2 on its own) at the core's edge nearest its
pad. The buffer takes every load of the net, diodes too. Input pad nets are
then dont_touch during hold repair, so the delay cells go behind the buffer.

A first trial of the same step, stopped at hold repair, also buffered the
clock pads' nets (clk, spi_sck and tck), since their tree pins had hold
slack under 0.25 ns; the clock pads are now left out by the rule on clock
sources above.

Result
------

Sixteen nets got an entry buffer: adc_sdo[0] to [4], the eight encoder
inputs, spi_mosi, tdi and tms. The encoder and ADC inputs had hold slack
of -1.58 to -2.27 ns at that point (the shift mode's scan inputs, with no
clock latency at their start); spi_mosi, tdi and tms had +0.08 to +0.17 ns.

====================  ================================  ================================
line of the ECO       r31 (``4a2288b``)                 r33 (``6cb278c``)
====================  ================================  ================================
routed                setup -0.163 ns, hold -2.267 ns   the same (the same input)
repaired              setup +0.148 ns, hold +0.051 ns   setup +0.148 ns, hold +0.051 ns
legalized             setup +0.224 ns, hold -0.834 ns   setup +0.224 ns, hold -0.455 ns
antenna nets          18, 2, 2, 2, 1, 1                 16, 1, 0
final, func slow      setup +0.000 ns, hold +0.157 ns   setup +0.012 ns, hold +0.178 ns
final, fast           hold +0.042 ns                    hold +0.051 ns
final, shift slow     setup +4.859 ns, hold +0.155 ns   setup +4.863 ns, hold +0.163 ns
electrical            no slew or capacitance miss       no slew or capacitance miss
cells changed         404                               414
nets rerouted         1,505                             1,499
stage time            34 min                            20.5 min
touch-up              not run                           not run
====================  ================================  ================================

The ECO's summary line "port-path nets kept from hold repair" reads 33
against 5, because the count now includes the 28 input pad nets that are
dont_touch during hold repair. After the release the line counts them apart
(5 port-path nets, 28 input pad nets); that change was replayed the same
way on r31's route and gave ``6_eco.odb`` and ``6_final.odb`` equal, byte
for byte, to r36's. Four of the entry buffers' output nets were
among the 16 antenna nets of the first detailed route; the first round's
diodes cleared them.

The macro clocks ended within -0.058 to +0.046 ns of their flops (r31:
-0.058 to +0.037 ns).

Margins
-------

Setup closes with +0.012 ns at the ECO's own extraction, against +0.000 in
r31. The repair still stops at +0.148 ns against its 0.4 ns target, and the
route takes 0.212 ns from the legalized figure; the worst paths are r31's,
from the execute stage's forwarding registers to clock-gate enables, whose
clock arrives about 1.45 ns before the launching flops' (see the worst
paths in r31 and r32's record). That is not changed here.
