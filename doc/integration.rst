Integration notes
=================

WIGEON-MCC is delivered as a complete die with its pad ring, so integration
means the package, the board and the supervisory MCU's firmware. These notes
collect what those need beyond the interface note.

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

Every core supply pad must be bonded. The static IR-drop budget assumes the
grid is fed from all ten core pads.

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

rst_n leaves all memories undefined, so steps 4 and 5 are repeated after any
rst_n. The SPI clock may run at up to 20 MHz; spi_cs_n must stay high for at
least 4 clk periods between frames.

Board loads
-----------

The output pads are 16 mA cells sized for the 10 pF board load. Their
Liberty views cap the load below 10 pF, so timing at the pins is held to
the tables' range instead, as the sign-off configuration records. adc_sclk is
a forwarded clock (clk / 8); the ADC's data must be valid from 30 ns after a
falling edge of adc_sclk until the next falling edge.

Test
----

Scan and memory BIST are reached through the TAP. For scan, load SCAN_MODE
(0100), hold rst_n high and spi_cs_n low, drive scan_en high to shift at a
40 ns clk period, and use the encoder pins as scan inputs and the eight
high-side PWM pins of phases U and V as scan outputs. The other PWM pins and
drv_en stay low in SCAN_MODE. MBIST (0101) runs March C- on every macro in
about 5,200 clk cycles; MBIST_STATUS (0110) then reads done and the fail bit of
each macro.

Hand-off views
--------------

The Makefile is to build the GDS with seal ring and fill, a LEF abstract,
Liberty views at the three corners, the final netlist, SPEF and the SDC of
each mode. At the present stage the flow ends at placement, so none of these
views exists yet.
