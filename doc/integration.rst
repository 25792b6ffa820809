Integration notes
=================

WIGEON-MCC is delivered as a complete die with its pad ring, so integration
means the package, the board and the supervisory MCU's firmware. These notes
give what those need beyond the interface note, which defines the pins'
functions, the SPI protocol and the registers.

Pins
----

The die carries 75 pads: 59 signal pads, five VDD and five VSS core pads and
three IOVDD and IOVSS pairs. Every signal pad is a cell of the kit's 3.3 V I/O
library. The input pads have no pull resistors, so every input must be driven
by the board.

=============================================  ======================  ==========================
pins                                           pad cell                notes
=============================================  ======================  ==========================
clk, rst_n, spi_sck, spi_cs_n, spi_mosi,       sg13g2_IOPadIn
adc_sdo[4:0], tck, tms, tdi, trst_n, scan_en,
pwm_sync, encN_a, encN_b, tripN_n
pwmN_uh ... pwmN_wl (24), drv_en, fault_n,     sg13g2_IOPadOut16mA     16 mA push-pull
irq, adc_sclk, adc_cs_n
spi_miso, tdo                                  sg13g2_IOPadTriOut16mA  16 mA, high impedance
                                                                       when not driving
=============================================  ======================  ==========================

The order of the pads on each side is given in the specification, section
Pads. scan_en drives the scan muxes directly, so it must be held low except
while the scan chains shift.

Supplies
--------

=======  =====  ==========================================================
net      pads   use
=======  =====  ==========================================================
VDD      5      core and SRAM supply, 1.2 V nominal (1.08 V to 1.32 V)
VSS      5      core ground
IOVDD    3      pad supply, 3.3 V
IOVSS    3      pad ground
=======  =====  ==========================================================

Every core supply pad must be bonded. The static IR drop figures assume the
grid is fed from all ten core pads.

Board loads
-----------

Timing at the pins is signed off with these loads on the board side of each
pad:

=============================================  =========
outputs                                        load
=============================================  =========
PWM outputs and all others but spi_miso, tdo   10 pF
spi_miso and tdo                               8 pF
=============================================  =========

The requirements give 10 pF for the PWM outputs only. The kit's tri-state
pads are characterized up to 10 pF at the pin, their own 0.25 pF included, so
spi_miso and tdo are loaded with 8 pF to keep them inside their tables. A board
that puts more on those two nets is outside the characterized range. Inputs
are timed as driven by a sg13g2_buf_4.

Boot sequence
-------------

The host brings the chip up as follows:

1. Hold rst_n low for at least 16 clk periods and trst_n low from power-up,
   with clk running.
2. Release trst_n while tck is low and stopped, then release rst_n.
3. Poll the status byte until READY is 1. HALT is set after every reset.
4. Write the sine and arctangent tables (512 host words each), the program
   and any data while HALT is 1.
5. Clear HALT (host address 0x3000 bit 0).

rst_n leaves all six memories undefined, so steps 4 and 5 are repeated after
any rst_n. The core leaves reset 3 clk cycles after rst_n rises.

Resets
------

=========  ==========================  ====================================================
reset      minimum length              rule
=========  ==========================  ====================================================
rst_n      16 clk periods              asynchronous assertion, with clk running
trst_n     2 tck periods               low at power-up, changed only while tck is low
                                       and stopped
spi_cs_n   high for 4 clk periods      between frames, resets the SPI frame logic
           (35 ns)
=========  ==========================  ====================================================

MBIST holds the core in reset and releases it through the reset
synchronizer when the TAP leaves it. What SCAN_MODE does to the core and
system resets is in the interface note, Test access port.

Test access
-----------

Scan and memory BIST are reached through the IEEE 1149.1 TAP, whose
instruction register is 4 bits long:

============  ====  ==================================================================
instruction   code  effect
============  ====  ==================================================================
IDCODE        0001  reads 0x0A570001
SCAN_MODE     0100  test mode on while current
MBIST         0101  runs March C- once on every macro, started by Update-IR
MBIST_STATUS  0110  16-bit status: bit 0 done, bit 1 busy, bits 2 - 7 fail of imem0,
                    imem1, sintab, atantab, dmem0, dmem1
BYPASS        1111  all other codes too
============  ====  ==================================================================

Every flop except the TAP's, the reset synchronizers', the scan-out select's,
SCAN_MODE's two reset bypass stages (``u_scan_bypass``, ``u_scan_request``),
the SPI target's two frame flops (``u_up_pending``, ``u_frame_struck``) and
the scan-out stages is on one of eight scan chains (526 or 527 flops each
in run r23). Each scan-out pin takes its chain through one more flop on clk,
so a chain is one stage longer at its pin than in the chain report. For scan, load SCAN_MODE, hold rst_n high and spi_cs_n low,
drive scan_en high and shift at a 40 ns clk period.
The scan-out pins below follow SCAN_MODE three to four clk cycles after
Update-IR, when it is set and when it is cleared, so clk must run and
shifting must wait at least four clk cycles after Update-IR. trst_n ends
SCAN_MODE in the same way: the pins return to the PWM outputs three to four
clk cycles after trst_n falls, with clk running.

=====  ========  ========
chain  scan in   scan out
=====  ========  ========
0      enc0_a    pwm0_uh
1      enc0_b    pwm0_vh
2      enc1_a    pwm1_uh
3      enc1_b    pwm1_vh
4      enc2_a    pwm2_uh
5      enc2_b    pwm2_vh
6      enc3_a    pwm3_uh
7      enc3_b    pwm3_vh
=====  ========  ========

The other PWM outputs and drv_en stay low in SCAN_MODE and MBIST, and
adc_cs_n stays high in SCAN_MODE. MBIST runs on all six macros in parallel in about 5,200 clk cycles. A
macro passes when done is 1 and its fail bit is 0. The status stays readable
until the next MBIST, SCAN_MODE or rst_n.

Timing at the pins
------------------

Delays are at the pins, counted from the named edge of the clock at its own
pad. An input is valid from the minimum to the maximum delay after the edge.
An output delay is the setup (maximum) and hold (minimum) that the receiver
needs at its next capturing edge.

==========================================  ===================  =======  ========  ========
pins                                        clock and edge       modes    max ns    min ns
==========================================  ===================  =======  ========  ========
pwmN_*, drv_en, fault_n, irq (outputs)      clk, rising          func     -3.305    0
                                                                 bist
spi_mosi, spi_cs_n (inputs)                 spi_sck, rising      func     22        0
                                                                 bist
spi_miso (output)                           spi_sck, rising      func     20        0
                                                                 bist
adc_sdo[4:0] (inputs)                       adc_sclk, falling    func     30        0
                                                                 bist
adc_cs_n (output)                           adc_sclk, falling    func     34.78     0
                                                                 bist
tdi, tms (inputs), tdo (output)             tck, rising          all      40        0
encN_a, encN_b, adc_sdo[4:0] (inputs)       clk, rising          shift    16        0
pwmN_*, drv_en, fault_n, irq, adc_sclk,     clk, rising          shift    16        0
adc_cs_n (outputs)
spi_mosi, spi_cs_n (inputs)                 clk, rising          shift    22        0
spi_miso (output)                           clk, rising          shift    20        0
==========================================  ===================  =======  ========  ========

The clocks are clk at 8.695 ns (40 ns in shift), spi_sck at 50 ns, tck at
100 ns and adc_sclk, which is clk divided by 8 (69.56 ns) and forwarded to
the ADC. The output delay of -3.305 ns makes every core-clock output valid
within 12 ns of the clk pad. The six outputs of an axis are matched within
1.5 ns. The ADC's data are taken seven clk cycles after the falling edge of
adc_sclk that launches them. rst_n, trst_n, the trips, the encoders, pwm_sync
and scan_en have no clock in func and bist.

Hand-off views
--------------

``make handoff`` builds the views into build/handoff from the final routed
database, without changing it:

=========================  ==================================================
view                       content
=========================  ==================================================
GDS                        the die with seal ring and fill
LEF                        abstract of the die
Liberty                    models at slow, typical and fast, in func mode
Verilog                    final netlist, with and without supply pins
SPEF                       parasitics of each corner
SDC                        constraints of each mode (func, shift, bist)
=========================  ==================================================

Open items
----------

The design is not signed off. Release 1.0.1 (commit ``09bc63a``) is the
current release; it meets every target that release 1.0 met, and its two
clean runs, r36 and r37, give the same databases. One item is open, for
both releases:

* The 59 port nets run on TopMetal2 from the I/O cells to the bond pads, which
  sign-off's top-layer rule counts as signal wires above Metal5.

It stands in the project's pending list with its cause.

Release 1.0 closed on runs r23 and r24 only because its route took the same
turn in both; run r26, the same commit on a second machine, failed on a
capture register that the route stage had moved. Release 1.0.1 holds every
held cell at its place in every stage and builds the same databases on
every clean run (r34 to r37). Each input pad net that the ECO's hold repair
delays starts at a sg13g2_buf_8 beside its pad; the encoder, ADC data,
spi_mosi, tdi and tms inputs have one. Setup closes with 12 ps of margin at
the slow corner.
