WIGEON-MCC interface
====================

This note gives what is seen at the pins and in the registers of WIGEON-MCC,
fully enough to verify the chip from. Times are in core clock cycles (clk,
8.695 ns) unless a unit is given.

Pins
----

=================  ======  =====================================================
pin                dir     function
=================  ======  =====================================================
clk                in      core clock, 115 MHz
rst_n              in      core reset, active low, asynchronous
spi_sck            in      SPI clock, up to 20 MHz, mode 0
spi_cs_n           in      SPI select, active low; high resets the frame logic
spi_mosi           in      SPI data in
spi_miso           out     SPI data out, high impedance while spi_cs_n is high
adc_sclk           out     ADC clock, clk / 8, 50% duty, runs except in reset
adc_cs_n           out     ADC frame select, active low
adc_sdo[4:0]       in      ADC data lanes 0 to 4
tck, tms, tdi      in      IEEE 1149.1 test port
tdo                out     test data out, high impedance outside Shift-DR and
                           Shift-IR
trst_n             in      TAP reset, active low; must be low at power-up and
                           change only while tck is low and stopped
scan_en            in      scan shift enable (test mode only)
pwm_sync           in      external PWM period sync, rising edge, asynchronous;
                           high for at least 12 ns is always seen, a shorter
                           pulse may be missed
irq                out     interrupt to the host, active high
fault_n            out     low while any axis has a latched trip
drv_en             out     gate-driver enable, active high
encN_a, encN_b     in      quadrature encoder of axis N (0 to 3), asynchronous
tripN_n            in      trip of axis N, active low, asynchronous; low for at
                           least 12 ns is always seen, a shorter pulse may be
                           missed
pwmN_uh ... _wl    out     the six gate signals of axis N (uh, ul, vh, vl, wh,
                           wl), active high
=================  ======  =====================================================

In SCAN_MODE the eight encoder inputs (enc0_a, enc0_b, ... enc3_b) carry
scan_in[7:0], and pwm0_uh, pwm0_vh, pwm1_uh, pwm1_vh, pwm2_uh, pwm2_vh, pwm3_uh
and pwm3_vh carry scan_out[7:0]. The other PWM outputs and drv_en are low.

Reset behaviour
~~~~~~~~~~~~~~~

=================  ===========================  ===========================  ===========================
port               rst_n low (and 3 cycles      spi_cs_n high                trst_n low
                   after)
=================  ===========================  ===========================  ===========================
PWM outputs        low                          unaffected                   unaffected
drv_en             low                          unaffected                   low while the TAP
                                                                             leaves a test mode
fault_n, irq       high, low                    unaffected                   unaffected
adc_cs_n           high                         unaffected                   unaffected
adc_sclk           low                          unaffected                   unaffected
spi_miso           high impedance while         high impedance               unaffected
                   spi_cs_n is high; status
                   READY = 0; writes dropped;
                   reads return 0
tdo                unaffected                   unaffected                   high impedance
=================  ===========================  ===========================  ===========================

The core leaves reset 3 cycles after rst_n rises, with HALT set and the PC at
0. rst_n leaves the contents of all six memories undefined, because the
macros' pins can change inside their hold window when the reset strikes. The
host must reload program memory and the tables after any rst_n before it
clears HALT. SCAN_MODE and MBIST also leave all memories undefined; reload
them as after rst_n. A frame whose status byte reads READY = 0 drops all its words.
A core reset that begins while spi_cs_n is low holds READY at 0 until
spi_cs_n rises, so the frame issues no word after the reset begins. A frame
that begins during a core reset is judged by its status byte alone.

SPI host port
-------------

The host port is an SPI target in mode 0 (SCK idles low, MOSI sampled on the
rising edge), MSB first. The target launches MISO on the rising edge, and the
host samples it on the next rising edge, so MISO bit time k is launched at
rising edge k - 1. spi_cs_n must stay high for at least 4 clk periods (35 ns)
between frames.

========  =====================  ================================================
bits      MOSI                   MISO
========  =====================  ================================================
1 - 8     command                bit 1: 0; bits 2 - 8: status
9 - 24    word address, MSB      0
          first
25 - ...  write: data words,     read: bits 25 - 32 are 0 (turnaround), then
          32 bits each           data words, 32 bits each
========  =====================  ================================================

========  ==========  =========================================================
command   name        frame
========  ==========  =========================================================
0x02      WRITE       address, then any number of words; each word is written
                      when its 32nd bit arrives, and the address then steps
0x03      READ        address, 8 turnaround bits, then any number of words;
                      the address steps after each word
other     STATUS      the status byte only; the rest of the frame is ignored
========  ==========  =========================================================

Status bits, in MISO bit times 2 to 8: 2 is always 1, 3 HALTED, 4 WFI (core
asleep), 5 FAULT (a trip is latched), 6 MBIST busy, 7 TEST (SCAN_MODE or
MBIST), 8 READY (the core is out of reset, and no core reset has begun since
spi_cs_n fell). Each bit shows the core's state at a rising SCK edge of the same
frame: HALTED at edge 1, and bit k (4 to 8) at edge k - 3. A word that
completes while READY is 0 is dropped, and a read that cannot complete
returns 0. A frame cut short
by spi_cs_n rising drops the partial word.

Host address map
~~~~~~~~~~~~~~~~

=================  ======================================================  ==========================
word address       contents                                                access
=================  ======================================================  ==========================
0x0000 - 0x03FF    program memory                                          read, write while halted
0x1000 - ...       data memory (NUM_BANKS x 256 words)                     read, write
0x2000 - 0x21FF    sine table: word 2i holds entry bits 31:0, word 2i + 1  read, write while halted
                   entry bits 47:32 in bits 15:0; bits 31:16 read 0 and
                   are ignored on write
0x2200 - 0x23FF    arctangent table, laid out alike                        read, write while halted
0x3000             HOST_CTRL: bit 0 HALT (1 after reset)                   read, write
0x3001             HOST_STATUS: bit 0 halted, 1 WFI, 2 fault, 3 MBIST      read
                   busy
0x3002             HOST_PC: PC of the next instruction to execute          read
0x3003             MAILBOX_IN: host to core                                read, write
0x3004             MAILBOX_OUT: core to host                               read
0x4000 - 0x43FF    peripheral registers, word N at core address            read, write
                   0x2000_0000 + 4N
=================  ======================================================  ==========================

A table entry is written when its high word is written; the low word waits in a
staging register until then. Writes to program memory or the tables while the
core runs are dropped, and such reads return 0. Addresses not listed read 0.

Core peripheral registers
-------------------------

All registers are 32 bits at core address 0x2000_0000 + offset, and accessed
by word (byte and halfword stores write the whole word with the stored lanes;
other lanes keep their values). Bits outside a register's fields read 0 and
are ignored on write.

System
~~~~~~

======  ============  =====  ==================================================
offset  name          reset  fields
======  ============  =====  ==================================================
0x000   IRQ_PENDING   0      0 PWM period start, 1 ADC frame done, 2 trip,
                             3 host mailbox; write 1 to clear
0x004   IRQ_ENABLE    0      same bits; mip.MEIP = any pending and enabled
0x008   HOST_IRQ      0      bit 0 drives the irq pin
0x00C   MAILBOX_IN    0      last word written by the host (read-only)
0x010   MAILBOX_OUT   0      word for the host
0x014   FAULT_STATUS  0      bits 3:0 latched trip of each axis; write 1 to
                             clear (a bit whose trip input is still low stays)
0x018   DRV_CTRL      0      bit 0 requests drv_en
0x01C   INPUTS        -      bit 0 pwm_sync, bits 7:4 trip inputs (1 = low at
                             the pin), after synchronization
======  ============  =====  ==================================================

An event that sets a pending bit in the cycle of a write-1-to-clear wins, so
no event is lost. drv_en = DRV_CTRL[0] and no trip latched and no test mode.

PWM
~~~

======  =============  =====  =================================================
offset  name           reset  fields
======  =============  =====  =================================================
0x100   PWM_PERIOD     2874   bits 11:0 counter top; period = PWM_PERIOD + 1
                              cycles
0x104   PWM_CTRL       0      bits 3:0 axis enable, bit 8 external sync enable
0x108   PWM_DEADTIME   23     bits 7:0 dead time in cycles (23 = 200 ns)
0x10C   PWM_COUNT      -      counter value (read-only)
0x140   DUTY0_U        0      bits 11:0 axis 0 phase U compare value
0x144   DUTY0_V        0      axis 0 phase V
0x148   DUTY0_W        0      axis 0 phase W
0x150   DUTY1_U ...    0      axis 1, then axis 2 at 0x160 and axis 3 at 0x170,
                              each bits 11:0
======  =============  =====  =================================================

One counter serves all axes. It counts from 0 to PWM_PERIOD and wraps. The
duty registers are shadowed, and the shadows load when the counter wraps, which
also sets IRQ_PENDING bit 0. A rising edge of pwm_sync, when enabled, restarts
the counter at 0 as a wrap. For each phase the raw high-side state is count <
shadow duty. The high output follows the raw state and the low output its
complement, each turning on only once its raw state has held for PWM_DEADTIME
cycles, so the two outputs of a phase are never high together. The outputs of
an axis are low while it is disabled, tripped, or drv_en is low, and in test
modes. The dead-time count runs whatever the enables, so an output that is
allowed again turns on at once if its raw state has held PWM_DEADTIME cycles.
A count at or above a newly written PWM_PERIOD wraps at the next edge. A trip
input passes a two-flop synchronizer and the fault latch, so the outputs of
its axis are low from the fifth clk edge after the pin falls (at most
43.5 ns); fault_n and drv_en go low one clk edge later, and the other axes'
outputs one edge after drv_en. A trip that arrives during a duty update forces the outputs low; the
new duty is loaded at the wrap as usual and takes effect once the trip is
cleared. Each output is driven from a flop beside its pad and is valid at the
pin within 12 ns of the clk edge.

Encoders
~~~~~~~~

======  ==========  =====  ====================================================
offset  name        reset  fields
======  ==========  =====  ====================================================
0x200   QEI_POS0    0      signed position of axis 0, four counts per line;
                           write to set. Axes 1 to 3 at 0x204, 0x208, 0x20C
0x210   QEI_ERR     0      byte N counts illegal transitions of axis N,
                           saturating; a write clears each byte that it
                           writes, whatever its value
======  ==========  =====  ====================================================

Each input passes a two-flop synchronizer and then a filter that takes a new
level after it has held for 2 cycles. A step of A leading B counts up. A change
of both inputs in one filtered step counts as an error and leaves the
position.

ADC master
~~~~~~~~~~

======  ==========  =====  ====================================================
offset  name        reset  fields
======  ==========  =====  ====================================================
0x300   ADC_CTRL    0      bit 0 start a frame at each PWM wrap; bit 1 start
                           one frame now (reads 0)
0x304   ADC_DEST    0      bits 10:0 data-memory word index of the first
                           result word
0x308   ADC_STATUS  0      bits 15:0 completed frames, bit 16 busy
======  ==========  =====  ====================================================

adc_sclk runs at clk / 8 (4 cycles high, 4 low). A frame lowers adc_cs_n on a
falling edge of adc_sclk for 32 periods. The ADC launches each bit on a falling
edge, and the chip samples each lane one clk cycle before the next falling
edge, so data must be valid from 30 ns after a falling edge to the next one.
The first 16 bits of a lane are channel A and the last 16 channel B. Each
channel comes MSB first; the first bit is launched on the falling edge at
which adc_cs_n falls. After the
frame, lane N is written as one word {B, A} to data-memory word ADC_DEST + N,
for N = 0 to 4, through the bank arbiter, and IRQ_PENDING bit 1 is set once all
five words are written. A start while a frame runs is ignored. Lanes 0 to 3
carry the phase currents of axes 0 to 3 and lane 4 the DC-link voltage.

Interrupts and WFI
------------------

The core has one interrupt, MEIP, from IRQ_PENDING and IRQ_ENABLE. An
interrupt that becomes pending while WFI is being decoded wakes the core at
once. Host writes to MAILBOX_IN set IRQ_PENDING bit 3. An interrupt can
still be taken right after a store that clears or disables the last pending
source; the handler then finds no enabled bit pending.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that loads
IDCODE in Test-Logic-Reset. Boundary scan (SAMPLE/PRELOAD, EXTEST) is not
implemented.

============  ====  ============  ==============================================
instruction   code  data reg.     effect
============  ====  ============  ==============================================
IDCODE        0001  32 bits       reads 0x0A570001
SCAN_MODE     0100  1 bit bypass  test mode on while this instruction is current
MBIST         0101  1 bit bypass  runs March C- once on every macro on Update-IR
MBIST_STATUS  0110  16 bits       bit 0 done, 1 busy, 2 - 15 fail of imem0,
                                  imem1, sintab, atantab, dmem0, dmem1, ...
BYPASS        1111  1 bit         all other codes too
============  ====  ============  ==============================================

MBIST holds the core domain in reset, forces drv_en and the PWM outputs low,
and releases the core through the reset synchronizer when the instruction
changes. SCAN_MODE, two clk cycles after the TCK edge that loads it, holds
the outputs for one cycle and then resets the core and the BIST sequencer
at a clk edge. From the next cycle both follow rst_n, so the core runs while
scan_en is low. drv_en and the PWM outputs stay low and adc_cs_n high for the
whole mode, because the ADC interface's flops are on the scan chains and
would otherwise start frames while they shift. Two clk cycles after the TCK
edge that ends the mode, or after trst_n falls, the outputs hold for one cycle, both resets are
asserted at the next clk edge and released through their synchronizers, as
after rst_n. Every output therefore changes at clk edges and keeps each
level for whole clk periods at both ends of the mode. A run starts when MBIST is loaded by Update-IR; a TAP
reset never starts one. A load that meets the system reset (the end of
SCAN_MODE, or rst_n low) starts its run when that reset is released. In SCAN_MODE the SPI target is clocked from clk for scan,
so it does not answer the host; the host sees TEST in the status byte only
during MBIST. MBIST takes about 5,200 cycles. The fail bits are final one clk cycle
before done rises, and done rises one clk cycle before busy falls, so a poll
of busy or of done through MBIST_STATUS ends with the run's result. The status stays
readable until the next MBIST, SCAN_MODE or rst_n. While MBIST runs, host and ADC bank requests
are refused, so host reads return 0 and host writes are dropped.

Where requests meet
-------------------

===========================================  =====================================================
case                                         outcome
===========================================  =====================================================
load/store, ADC and host on one bank in one  load/store first, then ADC, then host, each in the
cycle                                        next free bank cycle; on one word the later access
                                             sees the earlier one's data
host writes to program memory or a table     taken only while halted; dropped otherwise
trig and divide results due in one cycle     cannot happen: the trig operation waits one cycle
                                             in decode
two trig or two divide results to one        written in issue order; a younger writer of the
register                                     same register waits for the older result
interrupt while WFI is entered               the core does not sleep
trip during a PWM update                     outputs low by the fifth edge; the update is kept
host and core write one peripheral           the host waits for a cycle with no core access,
register                                     at most 9 cycles: after 8 refusals the core's
                                             next access waits one cycle; the later write
                                             wins
pending bit set and cleared in one cycle     stays set
rst_n in mid-frame                           the word in progress and the rest of the frame
                                             are dropped; READY = 0 until spi_cs_n rises
spi_cs_n rises before a word's 32nd bit      the partial word is dropped
host halt while the core runs                fetch stops; on release the core refetches from
                                             HOST_PC, so patched program words are seen
===========================================  =====================================================
