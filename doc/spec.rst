WIGEON-MCC specification
========================

WIGEON-MCC is a four-axis servo controller on IHP SG13G2. A supervisory MCU
loads its program and coefficient tables over SPI and then lets the chip run
the current loops of four motors on its own. The processor is an RV32I
pipeline whose floating-point instructions keep FP32 values in the integer
registers (Zfinx). Beside it sit a pipelined FMA unit, a sine, cosine and
arctangent unit and an iterative divider, which share one register file and
one banked data memory. The core clock is 115 MHz (8.695 ns), which gives
2,875 cycles per 40 kHz PWM period. The four-axis current loop must finish
within 2,300 of them.

The chip is implemented flat as one level, ``wigeon``. What is seen at the
pins and registers is specified in the interface note; this note covers the
structure, the timing plan and the derivation of the main sizes.

Units
-----

=================  =========================================  =================================================
unit               modules                                    job
=================  =========================================  =================================================
pipeline           ``wg_cpu`` and its stage modules           fetch, decode, ALU, branches, CSRs, load/store,
                                                              hazard check, interrupts, WFI
register file      ``wg_regfile``                             31 x 32 flops, three read and two write ports
FP unit            ``wg_fma``                                 add, multiply, the four fused forms, compare,
                                                              min/max, sign injection, class, convert
trig unit          ``wg_trig``                                FSIN, FCOS, FATAN (custom-0)
divider            ``wg_div``                                 FDIV.S and FSQRT.S, radix-4 digit recurrence
bank arbiter       ``wg_bank_arb``                            load/store, ADC capture and host onto the banks
motor I/O          ``wg_motor_io``, ``wg_pwm``, ``wg_qei``,   four PWM generators, four quadrature decoders,
                   ``wg_adc``                                 trips, serial ADC master
host port          ``wg_spi_target``, ``wg_host_port``        SPI target on its own clock, core-side port
test               ``wg_tap``, ``wg_mbist``                   IEEE 1149.1 TAP, March C- BIST of all macros
glue               ``wigeon``, ``wigeon_core``, wrappers      pads, clock and reset entry, clock gates,
                                                              synchronizers
=================  =========================================  =================================================

SRAMs, clock gates, synchronizers and the test clock mux are used only
through their wrappers (``wg_sram_*``, ``wg_clock_gate``, ``wg_sync``,
``wg_reset_sync``, ``wg_clock_mux``).

Pipeline
--------

The pipeline has seven stages. A result of any kind is written through the
main port at the end of S4, so the main port has a single writer.

=====  ==================================================================
stage  work
=====  ==================================================================
F1     next-PC mux drives the program macros' address pins
F2     macro access; each macro's output is captured in its own register
D      select between the two capture registers, decode, register-file
       read, forwarding, hazard check and stall
E      ALU, branch compare and target, load/store address, first stage
       of the FMA, issue to the trig unit and divider
S2     FMA stage 2; load bank read
S3     FMA stage 3; load data selected and aligned
S4     FMA stage 4 and rounding; main write port
=====  ==================================================================

Every SRAM output is captured in a register placed at the macro's pins. The
512x32 macro gives its data 6.4 ns after the clock at the slow corner, so no
mux or long wire fits between the macro and that register.

Forwarding and latency
~~~~~~~~~~~~~~~~~~~~~~

ALU and CSR results are computed in E and carried through S2, S3 and S4 to
the main port. They are forwarded into D from the S2, S3 and S4 registers.
Load data is aligned in S3 and forwarded from S4. FMA results are forwarded
from the write-back value. An instruction in D that needs a result that is not
yet in a forwarding register stalls.

=============================  ===========================================
producer                       first consumer that issues without a stall
=============================  ===========================================
ALU, CSR                       the next instruction
load                           the third instruction after it
FMA unit (all its operations)  the fourth instruction after it
trig unit                      any instruction once the result is written
divider                        any instruction once the result is written
=============================  ===========================================

The trig unit and the divider write through the second write port with a
fixed latency, counted from the cycle in which the operation is in E:

=========  =======================================  ==========================
unit       write at the end of cycle                 limit in the plan
=========  =======================================  ==========================
main port  E + 3                                    (fixed)
trig       E + 7                                    10 cycles after issue
divider    E + 18                                   20 cycles after acceptance
=========  =======================================  ==========================

Special operands (zero, infinity, NaN, subnormal) take exactly the same
latency. Because both latencies exceed the main port's, an older instruction's
main-port write always lands before a younger trig or divide result to the
same register.

Hazard check
~~~~~~~~~~~~

The check runs in D in one cycle, and every term comes from registered state.

* A 32-bit pending-write vector has a bit set when a trig or divide operation
  leaves E and cleared when its result is written. The instruction in D stalls
  while rs1, rs2, rs3 or rd hits a pending bit, or hits the rd of a trig or
  divide operation in E. Comparing rd keeps a late result from landing on a
  register that a younger instruction has written.
* D stalls while a source matches the destination of a load or FMA operation
  in E, S2 or S3 whose value cannot yet be forwarded.
* FDIV.S and FSQRT.S stall in D while the divider is busy.
* A trig operation stalls in D in the one cycle in which its write slot would
  meet the divider's (the divider's count of cycles to its write equals the
  trig latency).
* A CSR access to fflags, frm or fcsr stalls while any FP operation is in E,
  S2, S3, S4 or pending in the trig unit or divider.
* An FP operation stalls in D while a write to frm or fcsr is in E, S2, S3 or
  S4. Each FP operation takes its rounding mode (static or frm) in E.

Holds and flushes
~~~~~~~~~~~~~~~~~

A hold (the arbiter's starvation request, or the host's halt) stops F1, F2, D
and E. S2 to S4, the trig unit and the divider drain, so a load in its read
cycle keeps its own data. Taken branches and jumps are resolved in E and
flush F2 and D, a two-cycle penalty. When a host halt is released, fetch and
decode are discarded and fetch restarts at the PC of the oldest discarded
instruction, so the core runs what program memory holds at that moment.

WFI and interrupts
~~~~~~~~~~~~~~~~~~

WFI stops fetch. The pipeline clocks are gated only once every instruction
past E has written its result and the pending-write vector is empty. The CSRs
are clocked with the pipeline, so mcycle does not count while the core
sleeps. The core wakes when any enabled interrupt is pending (mip & mie),
whether or not mstatus.MIE is set. An interrupt that becomes pending in the cycle in which
WFI is decoded wakes the core at once; WFI then completes as a no-op.

Instruction set
---------------

RV32I with Zicsr and Zfinx, machine mode only. All of the F extension is
implemented on the integer registers, including subnormals, the five rounding
modes, the dynamic mode and the accrued flags. FLW, FSW, FMV.X.W and FMV.W.X do
not exist under Zfinx and are illegal. NaN results are the canonical NaN
0x7FC00000.

The trig instructions use the custom-0 opcode (0001011) in R form with rs2 =
0 and funct7 = 0:

=======  ======  ============================================================
name     funct3  result
=======  ======  ============================================================
FSIN     000     sin(rs1), rs1 in radians
FCOS     001     cos(rs1), rs1 in radians
FATAN    010     atan(rs1) in radians for rs1 within -1.0 to +1.0
=======  ======  ============================================================

The trig algorithm, its table format and its accuracy are given in the
arithmetic units note, with the divider. Unused funct3 values are illegal instructions.

CSRs
~~~~

========  =========  ==========================================================
address   name       contents
========  =========  ==========================================================
0x001     fflags     NV, DZ, OF, UF, NX
0x002     frm        dynamic rounding mode
0x003     fcsr       frm and fflags
0x300     mstatus    MIE (bit 3), MPIE (bit 7), MPP reads 3
0x301     misa       0x40000100 (RV32I)
0x304     mie        MEIE (bit 11)
0x305     mtvec      trap vector, direct mode, bits 1:0 read 0
0x340     mscratch   scratch
0x341     mepc       exception PC, bits 1:0 read 0
0x342     mcause     trap cause
0x343     mtval      reads 0
0x344     mip        MEIP (bit 11), read-only
0xB00     mcycle     cycle counter, low (also 0xC00 cycle)
0xB80     mcycleh    cycle counter, high (also 0xC80 cycleh)
0xB02     minstret   retired instructions, low (also 0xC02 instret)
0xB82     minstreth  retired instructions, high (also 0xC82 instreth)
0xF11-4   ids        mvendorid, marchid, mimpid, mhartid read 0
========  =========  ==========================================================

Traps go to mtvec with mcause 2 (illegal instruction), 3 (EBREAK), 11
(ECALL), 4 and 6 (misaligned load and store) and 0 (misaligned jump target).
The external interrupt has mcause 0x8000000B. MRET returns to mepc.

Memories and memory map
-----------------------

===========================  =================================  ==============================
instances                    macro                              use
===========================  =================================  ==============================
``u_imem0``, ``u_imem1``     RM_IHPSG13_1P_512x32_c2_bm_bist    program memory, 4 KB
``g_dmem[k].u_dmem``         RM_IHPSG13_1P_256x32_c2_bm_bist    data memory, 2 KB in two banks
``u_sintab``, ``u_atantab``  RM_IHPSG13_1P_256x48_c2_bm_bist    trig coefficient tables
===========================  =================================  ==============================

The number of data banks is the parameter ``NUM_BANKS`` (2, 4 or 8), set to
2. Data memory holds NUM_BANKS x 1 KB, word-interleaved, so bank = word
address mod NUM_BANKS. Program memory is selected by word address bit 9.

NUM_BANKS was chosen at the first synthesis of the whole chip (run record
r01). We count logic cells as every cell of the synthesized netlist except
pads, macros, the buffers that ABC inserts and tie cells:

=========  ===========  =====  ============
NUM_BANKS  logic cells  flops  clock gates
=========  ===========  =====  ============
2          38,435       4,210  151
4          39,470       4,282  153
8          40,788       4,422  157
=========  ===========  =====  ============

Every setting came out above the early estimate of about 31,000 logic cells,
so NUM_BANKS was set to the smallest, 2. The estimate was low because the FMA
unit, trig unit and motor I/O came out larger than planned. The design was
neither padded nor cut to meet it. The planned size is therefore the one
measured at NUM_BANKS = 2 on the frozen design, 39,360 logic cells with 4,281
flops and 151 clock gates (run r09). The programs of the testbench need 512
data words at most.

The core sees a Harvard map. Fetches read program memory. Loads and stores
reach data memory and the peripheral registers. An access anywhere else loads
0 and stores nothing.

=========================  ============================================
core address               contents
=========================  ============================================
0x0000_0000 - 0x0000_0FFF  program memory (fetch only)
0x1000_0000 - 0x1000_07FF  data memory, NUM_BANKS KB
0x2000_0000 - 0x2000_0FFF  peripheral registers (interface note)
=========================  ============================================

The program and table macros are written a whole word at a time, so their bit
masks are tied high. The data banks' masks come from the four byte enables.
Every macro's A_DLY is tied high. BIST drives the macros' own BIST ports, so no
test mux sits on the functional pins.

Bank arbitration
~~~~~~~~~~~~~~~~

Load/store has the banks first. ADC capture and the host use free bank
cycles, the ADC ahead of the host. When a waiting ADC or host request has
been refused for 8 cycles, the arbiter asks for a one-cycle pipeline hold. The
request is registered one cycle ahead, so no arbitration result reaches the
stall combinationally. Host and ADC requests are refused while MBIST runs.

Clocks, resets and modes
------------------------

============  =============================  ===========  ==================================
clock         source                         period       clocks
============  =============================  ===========  ==================================
``clk``       pad clk                        8.695 ns     core, motor I/O, arbiter, host
                                             (40 ns in    port core side, BIST, and every
                                             shift)       scan flop in shift
``adc_sclk``  clk divided by 8, on pad       69.56 ns     reference of the ADC data inputs
              adc_sclk
``spi_sck``   pad spi_sck                    50 ns        SPI target shift logic
``tck``       pad tck                        100 ns       TAP
============  =============================  ===========  ==================================

spi_sck and tck are asynchronous to clk. Every crossing between them uses
``wg_sync`` (two flops) on a toggle or level, with the data held stable in
registers of the sending side until the receiver has taken it.

Resets
~~~~~~

=========  =========================  ===============  ====================================
reset      clears                     minimum length   release
=========  =========================  ===============  ====================================
rst_n      core domain, SPI-side      16 clk periods   core: two-flop synchronizer;
           request registers                           SPI side: two SCK edges
spi_cs_n   SPI frame logic            4 clk periods    immediate (next SCK edge)
(high)                                between frames
trst_n     TAP; with rst_n also low,  2 tck periods    immediate
           the scan-out select and
           stages
=========  =========================  ===============  ====================================

The core domain reset is also asserted while the TAP holds MBIST, and both
the core and the system reset are asserted where SCAN_MODE begins and where
it ends. The SPI-side word, address and request toggle are cleared by the
complete core reset (not by rst_n alone), so no stale or scanned request
survives a test mode. What each port does during each reset is in the
interface note.

SCAN_MODE reaches the resets through its ``wg_sync`` pair on clk and two
more kit flops (``u_scan_bypass``, ``u_scan_request``), kept off the chains
and cleared only where rst_n and trst_n are low together, as at power-up.
trst_n ends SCAN_MODE in the TAP, and these flops follow at clk edges as they
do after Update-IR, so that no pin changes between clk edges. In the cycle after the pair changes, the outputs
keep their levels (the ADC starts no frame and stops its serial clock,
fault_n and irq hold, drv_en and the PWM outputs go low from the synchronized
mode). At the next clk edge both resets are asserted, so no output flop is
reset in the cycle in which it changes. Inside the mode both resets follow
the rst_n pin from the following cycle on, so the core runs while scan_en is
low and a scan test drives every asynchronous reset from the pin. After the
mode both are released through their synchronizers. The reset muxes switch
only while their synchronizers hold reset, so neither reset tree sees its
select and its data change together. The system reset serves the BIST
sequencer and its status, which are on the scan chains. Its assertion at the
end of the mode clears their scanned values, and the MBIST status therefore
reads 0 after SCAN_MODE.

The MBIST level and start-toggle synchronizer on clk, its two detection
flops, the pending-start flop and the MBIST hold flop are cleared by trst_n,
as the TAP's side of them is, so that rst_n neither starts a run nor releases
the core while MBIST is current. A detected start is held in the
pending-start flop until the sequencer takes it or MBIST stops being
current, because the sequencer is cleared by the system reset: when MBIST is
loaded by the Update-IR that ends SCAN_MODE, the start is detected while the
end of the mode holds that reset, and the run begins when it is released. A
load while rst_n is low likewise starts its run when the system reset is
released. The flops are on the chains, and their scanned values are flushed
by the three clk edges from the end of SCAN_MODE to the release of the system
reset, while the reset holds the sequencer. A scanned pending start is
cleared two clk edges after the TAP leaves MBIST, so it starts no run.

The pins that a test mode holds inactive (adc_cs_n high, drv_en and the PWM
outputs low) are gated by the output of the core reset synchronizer, not by
SCAN_MODE. This is a post-freeze change, made because gate-level simulation
of the scanned netlist showed adc_cs_n low for less than one clk cycle where
SCAN_MODE ended. SCAN_MODE falls before the core reset reaches the output
flops, which still hold scanned values at that moment. The synchronizer
output stays low through SCAN_MODE, MBIST and reset and for two clk cycles
after them, and the core reset sets the output flops within that time, so
the pins keep their level when a mode ends.

Each axis takes that hold from a flop of its own (``g_pwm_hold``), which the
core reset synchronizer's output clears and which is set one clk cycle after
it. The flop is placed with the axis's output flops beside its pads and is
kept off the chains like the synchronizer. This is a post-freeze change. In
run r14 the one synchronizer output that gated all 24 PWM pins arrived at
slow up to 1.5 ns after the output flops' own paths, which set the axes'
matching (1.52 to 1.71 ns against 1.5 ns) and missed pwm3_wh's output setup
by 0.069 ns. The flops are kit cells in the RTL, because synthesis merges
equal registers.

The scan-out pins are switched by a copy of SCAN_MODE taken into clk through
a ``wg_sync`` pair and the two reset bypass flops (``u_scan_request``), and
no longer by the TAP register itself. They take the chains one clk edge
after the core reset has taken every PWM pin low, and give them back while
the pins are still held, so the other switch of a scan pin's half-bridge is
never on with it. This is a
post-freeze change, made because gate-level simulation of the stitched
netlist showed pwm1_uh taking its chain's last flop at the Update-IR edge of
TCK and changing 1.712 ns later, at the next clk edge (tap_bist, every seed).
The core runs in SCAN_MODE while scan_en is low, so the chain ends change on
clk. The select now changes on a clk edge as well, the same edge on which
the chain ends change. The select falls two clk edges after the
synchronized copy of SCAN_MODE falls (the fourth clk edge after the TCK edge
or trst_n), whether Update-IR or trst_n ends the mode. Neither rst_n alone, which is
pulsed during a scan test, nor trst_n alone clears it.

MBIST asserts the core reset one clk cycle after it holds the outputs. In the
first cycle of the hold the ADC starts no frame and stops its serial clock,
and drv_en and the PWM outputs go low through their functional gating, so no
output flop is reset in a cycle in which it changes. Before this post-freeze
change the testbench's mode-change check saw a runt on adc_sclk: the MBIST
hold reset the serial clock flop at the clk edge on which it rose.

Until rst_n is first asserted, the pins show the power-up state of their
flops, which the chip cannot define. A testbench must ignore the pins (an
adc_cs_n fall counted as a frame, for example) until then.

Modes
~~~~~

=======  ==========================================================================
mode     conditions
=======  ==========================================================================
func     SCAN_MODE and MBIST off; clk at 8.695 ns
shift    SCAN_MODE on and scan_en high; clk at 40 ns; SPI flops clocked from clk
         through the test clock mux; every clock gate open by its test enable
bist     MBIST on; the macros' A_BIST_EN high; BIST at 8.695 ns
=======  ==========================================================================

Pads
----

The die carries 75 pads: 59 signal pads, five VDD and five VSS core pads, and
three IOVDD and IOVSS pairs, at most 19 to a side. Inputs use sg13g2_IOPadIn.
Outputs use sg13g2_IOPadOut16mA for the 10 pF board load. spi_miso and tdo use
sg13g2_IOPadTriOut16mA.

=====  ======================================================================  ==========================
side   signal pads, in order (west and east bottom to top, south and north     supply pads
       left to right)
=====  ======================================================================  ==========================
west   scan_en, trst_n, tdo, tdi, tms, tck, adc_sdo[4:0], adc_cs_n, adc_sclk,  VDD, VSS
       spi_miso, spi_mosi, spi_cs_n, spi_sck
south  clk, rst_n, pwm_sync, irq, fault_n, drv_en, enc0_a, enc0_b, enc1_a,     2 x VDD, VSS, IOVDD, IOVSS
       enc1_b, enc2_a, enc2_b, enc3_a, enc3_b
east   pwm0_uh, pwm0_ul, pwm0_vh, pwm0_vl, pwm0_wh, pwm0_wl, pwm1 (same six),  VDD, VSS, IOVDD, IOVSS
       trip0_n, trip1_n
north  pwm2 (six), pwm3 (six), trip2_n, trip3_n                                VDD, 2 x VSS, IOVDD, IOVSS
=====  ======================================================================  ==========================

The exact pad sequence, with the supply pads between the signal groups, is
set in the floorplan script. clk is the first pad of the south side, next to
the south-west corner.

Floorplan
---------

The core is square at 52% utilization of cells and macros, and its outline
is fixed at RTL freeze from the frozen design's areas (run r09):

=================================================  ======================
synthesized cell area, ABC buffers left out        529,369 um2
macro area (2 x 79,720 + 2 x 49,490 + 2 x 70,850)  400,117 um2
core side, sqrt(929,486 / 0.52)                    1,337 um
core on the site and row grid                      1,338.24 x 1,338.12 um
utilization                                        51.91%
=================================================  ======================

Scan, the clock tree and repair then bring the placed cell area to about
660,000 um2.

The die is set by the pad rows, not by the core. A side holds at most 19 pads
of 80 um with a filler between neighbours, about 1,560 um, and adds two
180 um corner cells and 70 um each for the bond pads and the seal ring, which
gives 2,200 um. The core then sits 112 um inside the pad cells, room for the
core ring (two 10 um TopMetal2 and TopMetal1 lines 5 um apart) and the
routing from the pads.

Macros are kept in R0 or MX, so that their Metal4 supply pins run upright
under Metal5 straps, and every pin edge faces the logic that uses it.

* The two tables sit along the north edge in its eastern part (R0, pins down),
  with the trig unit below them.
* The two program macros face each other at the east edge, middle height
  (upper R0, lower MX), with the fetch capture registers in the channel and
  decode to the west.
* The data banks form a face-to-face block against the south edge, east of
  centre (lower macro MX, upper macro R0), with the bank capture registers
  and the arbiter's output stage in the channel.
* The register file, FMA, divider and load/store unit fill the centre. SPI,
  host port, ADC master, TAP and BIST lie along the west edge. PWM 0 and 1 are
  south-east and PWM 2 and 3 north-west, next to their pads, and the encoders
  south-west.

Channels between facing macros are at least 80 um.

Each macro keeps a 40 um halo free of cells, except for its capture
registers and its pin diodes. The SRAM inputs have gate areas down to
0.2 um2, and a diode that the antenna repair adds lands at least a halo from
the pin, so a wire that the router runs along the pin edge on Metal3 can break
the antenna ratio at the pin (r18: 258 against 200 at dmem0's A_REN). The
floorplan therefore puts two rows beside each macro's pin edge, 1 um from it,
and placement puts an sg13g2_antennanp diode in them under every input pin
that logic drives (654 pins), and trims the rows to the diodes. Each stage
joins a diode to its pin's net again where a repair has buffered that net.

Clock tree
----------

The clock pad at the south-west corner drives buffers beside it. The first
carries every clock gate of the core clock and the second the clk input of the
test clock mux in front of the SPI flops. A third is added only for core-clock
sinks that are not gates, and the design has none. Every core-clock flop and
macro is exactly one gate below the pad. The gates are of three kinds:

* the unit and macro gates of the RTL (``wg_clock_gate``),
* the free-running gate ``u_cg_free``, whose enable is tied high, in front of
  the logic that runs in idle (motor I/O, timers, interrupt, arbiter, host port
  core side, BIST and the reset synchronizers),
* the enable gates that synthesis infers.

An enable gate inferred below a unit or macro gate is moved up beside it, with
that gate's enable and test enable folded into its own
(GATE = (root GATE | root SCE) & inferred GATE). With scan_en low it passes
exactly the clock pulses of the two gates it replaces, in SCAN_MODE as well.
Each gate's output gets a tree of its own, so the gates sit at the top of the
tree and not at its leaves. The RTL's gates take their enables straight from
a flop set one cycle ahead, so the short time between the trunk's arrival and
the gate's edge holds only a local wire. The gates that synthesis folded up
beside them do not. Where a register's enable is decoded from the execute
stage's address adder (the motor registers that the CPU writes), the gate's
clock arrived 1.45 ns before that of the flops launching the enable, and in
release 1.0.1 those paths set the worst setup slack (+0.012 ns).

The trunk from the pad to the gates and the tree of the free-running gate
switch in idle, so both are kept small. The trunk need not be balanced,
because the chains behind the gates even out their arrivals anyway. The gates
stay where placement put them, and the trunk groups them by location, at most
eight within 300 um, with a buffer at the centre of each group, and so on
level by level up to one buffer. The free-running gate takes its clock from
the pad buffer ahead of the trunk, because its flops span the core and its
tree is the deepest. Each gate's tree has its root buffer beside the gate. The
buffers of both always-running parts are the smallest that keep the slew at
their loads within 0.15 ns at the slow corner. In r14 the tree builder's
balanced trunk took 65 sg13g2_buf_16 to reach the 147 gates, and drew
1.58 mW of idle's 4.34 mW.

A gate with few flops has a shallower tree than one with hundreds, and its
branch is delayed to meet the latest flop by a chain of buffers behind the
gate. Each tree first gets one chain at its root, as long as the least that
any of its sinks needs, and then short tapped chains on the leaf nets for the
rest. No chain is placed in front of a gate, so a closed gate stops its chains
too, except for the late gates below. The free-running gate's sinks are brought only to within two stages
(0.24 ns) of the target, because its leaf chains switch in idle. On r18's
placement they were 84 of the 88 delay buffers active in idle; with the band
the tree stage reads 0.359 ns of register skew at slow instead of 0.264 ns. The test clock mux's input is delayed by the same rule, so that the SPI
flops meet the others in shift.

Root-level gates whose enable has less than 1.0 ns of setup slack at ideal
clocks after placement (51 of the 147, nearly all the motor registers' enable
gates) get a trunk of their own. Once the tree is built, that trunk is
delayed by a chain of sg13g2_buf_4 stages ahead of it, one fewer than the
least room between any late gate's latest flop and the latest flop of the
design, and at most six. The balancing then gives those gates' trees as much
less delay behind them, so their flops arrive as before while the gates'
clocks arrive later by the chain, which their enables gain. The chain runs in
idle, which limits its length.

The single level of gating is a change made after the RTL freeze, because of
the idle power of run r12. There the register file and most enable registers
sat behind two levels of gating, and every other branch, including that of the
always-running logic, was delayed to meet them. Of 3.727 mW of idle
standard-cell power, those delay chains drew 1.461 mW, more than the clock
tree itself (1.235 mW).

The targets at the slow corner are 3.5 ns of insertion from the pad and 0.7 ns
of skew over every sink (flop and macro clock pins), in every mode. Clock gates
are nodes of the tree, not sinks, and their pins are reported apart. The
macros are clocked with the flops, within 0.1 ns. Leaf clusters have at most
eight sinks, the kit's fanout limit.

As built in run r23, the tree holds 2,547 buffers after the tree stage. On the
routed database the clock report reads 2.887 ns of insertion at slow in func,
0.491 ns of register skew and 1.633 ns of skew with the gates' pins, and
every macro's clock pins within 0.067 ns of the mean of their flops.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, 10 um wide with 5 um between the
nets. The pad cells carry the core supply in two rails along the pad ring,
which the ten core supply pads feed. The core ring is joined to those rails
by TopMetal2 straps across the I/O cells, which drop through vias onto each
rail's TopMetal1 band. Standard-cell
rails are Metal1. Straps of 2.2 um run on TopMetal1 and TopMetal2 at a
75.6 um pitch and are joined to the rails by via stacks. Over the SRAMs,
Metal5 straps of 2 um at a 20 um pitch cross the macros' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!) and join TopMetal1. TopMetal2 lines keep 5 um apart
wherever one is wider than 5 um and they run side by side for over 50 um.

The static IR drop limit is 2% of the supply at 1.25 times full-load power,
which is 1.6% (17 mV at 1.08 V) at the full-load power that sign-off measures.

Decoupling
~~~~~~~~~~

At full load the core draws 17.6 mW at the slow corner, whose supply is
1.08 V, which is 142 pC in each 8.695 ns cycle. The clock tree's 6.7 mW of
it, 54 pC, is drawn within about a nanosecond of each rising edge, too fast
for the pads and the package to supply. We take half of that edge charge
from decap cells beside the tree and hold the local droop to 10% of the
supply (108 mV), which needs

  C = 0.5 x 54 pC / 0.108 V = 250 pF.

The logic's own capacitance between the rails and the rest of the edge charge
come on top, and are not counted. The kit's decap cells measure 35.47 fF
(sg13g2_decap_8) and 17.92 fF (sg13g2_decap_4) between VDD and VSS at
typical, from an AC analysis of the kit's transistor netlists with its
typical models (``scripts/decap_capacitance.py``). They are thin-oxide
capacitors with 0.2 nW of leakage each at slow, so 250 pF adds about 1.5 uW.

The route stage places the decap in free sites before detailed routing,
since decap placed after routing breaks the kit's Metal1 rule M1.b. Half of
the 250 pF goes within 30 um of the tree's sg13g2_buf_8 and sg13g2_buf_16
buffers and the root-level gates, a quarter in a 60 um strip behind the band
beside each macro, and a quarter within 25 um of the registers of the FMA,
trig, divide and execute units. A free run of sites gets decap over at most
half its width, so that the ECO's repairs still find room beside their loads,
and no decap goes into the bands that spare cells also keep clear. The cells
are LOCKED, which the ECO's remove_fillers leaves alone, and every ECO pass
fails if its decap count changes. Plain fill takes the rest of the free
sites after routing.

In run r53 (``3608190``, not released) the route stage placed 6,194 decap
cells (2,199 sg13g2_decap_8 and 3,995 sg13g2_decap_4), 149.6 pF: 116.7 pF
by the tree, 11.0 pF beside the macros and 21.9 pF around the datapath.
That is short of the 250 pF above, because the half-run rule and the cells'
widths cap the macro strips and the datapath regions below their shares,
and their shortfall is not passed on to the tree's region. The droop from
the same edge charge is then about 0.5 x 54 pC / 149.6 pF = 180 mV, 16.7%
of the supply instead of 10%.

Spare cells
-----------

Once the base layers are made, a fix can change only metal and vias, so the
layout carries spare modules that such a fix can rewire. Each module holds
the cells that small fixes usually need:

=====================  =====  ==================================================
cell                   count  use
=====================  =====  ==================================================
sg13g2_nand2_1         1      any two-input function with inverters
sg13g2_nor2_1          1      as above, and a set or clear term
sg13g2_and2_1          1      a gated enable without an extra inversion
sg13g2_or2_1           1      a merged request or a forced enable
sg13g2_inv_2           2      polarity fixes and the inputs of the above
sg13g2_mux2_1          1      a select or a hold-and-load register
sg13g2_a21oi_1         1      an extra term in a decode
sg13g2_o21ai_1         1      as above, in the other sense
sg13g2_buf_4           1      a repeater on a detoured or reloaded net
sg13g2_sdfrbp_1        2      a pipeline stage or a state bit, scan flop with
                              reset and both outputs
=====================  =====  ==================================================

Every input is tied through the module's own tie cells, low except the
flops' RESET_B, which is tied high, with at most eight loads on each tie cell
(the kit's fanout limit). A flop's clock pin is tied low, so it is no clock
tree sink and never toggles. Outputs are open. The spares sit on no scan
chain.

Release 1.1 (run r39) has 78 modules: 936 spare cells (18,398 um2) and 390
tie cells (2,830 um2). The spare cells are 2.36% of the 39,655 logic
cells of synthesis (2.07% of the 45,216 placed ones), and are counted apart
from the logic, the flops and the gated flops.

Placement creates the modules after global placement and legalizes them with
the logic. A module's centre lies within 100 um of every logic cell, which a
staggered grid of 173 x 150 um gives in the open logic. Further modules stand
at the mouth of each channel between facing macros, along each pin edge that
faces the logic, beside each PWM axis's output registers, and wherever the
grid leaves logic beyond 100 um. With the module's own spread, every logic
cell has a spare NAND, NOR, inverter and flop within 120 um. The capture
registers inside the two macro channels have no free rows near them, so their
spares are the modules at the channel mouths, within 310 um.

The macros' halos and a band of six rows (22.7 um) beyond each of them are
kept free of spares and decap, and so is a 45 um square around each input
pad's entry point, where the ECO puts the pad's entry buffer. The entry point
is the point of the core nearest the pad's pin that lies outside every halo.
The ECO's macro-input buffers, macro clock delay stages, entry buffers and
antenna diodes are legalized there. Decap also keeps a band of six rows along
the whole core edge. Where logic between the side edges of two macros has no
other module within reach (between the data banks and the program macros), a
module may stand in the band of an edge without pins. The SPI inputs' logic,
squeezed between the trig table's halo and the core's west edge, is served
from one module by its input pads' entry points, the only place within reach.

Every entry buffer must stand within 30 um of its entry point, which the ECO
checks after routing. The five encoder pads in front of the first data bank
share one entry point, the corner of the bank's halo at the core's edge; a
placement blockage of 15 um each way from it, on whole sites and rows, keeps
every cell out of those rows from placement until the ECO removes it and puts
the five entry buffers there. In release 1.0.1 the ECO put each buffer under its
pad's pin, clamped into the core, and the legalizer moved the buffers of the
encoder pads in front of the data banks, whose macro stands on the core's
edge, up to 490 um away.

Every spare carries the placement property ``spare`` with its module's name,
and every sweep, repair and removal in the flow leaves marked cells alone.
The spare gates and tie cells are dont_touch, set after their supply pins are
connected, because global_connect skips dont_touch cells. The flops are left
free, because a dont_touch flop stops the tree builder. Each stage from the
tree on compares its spares master by master with the placement's list and
fails on a lost spare or an open supply pin. The flow's constraint check sets
aside the tied clock pins of marked spare flops and still fails on any other
unclocked register.

Timing room for a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix that puts one spare gate into a path adds the gate and its wire. At
slow, sg13g2_nand2_1 driving 5 fF from a 0.1 ns input slew takes 0.080 ns
rising and 0.103 ns falling (the slow Liberty's tables at 0.0966 ns and
between 1 and 23.4 fF). A path needs at least that much setup slack to take
such a fix, so the design ends with at least +0.100 ns of setup at slow in
func and bist. A spare 100 um away adds about 19 fF of wire to the spare's
load and to its driver's, about 0.3 ns in all, and only paths with that much
slack can take it.

Test
----

Every flop except the TAP's, the reset synchronizers', the two of the
scan-out select, SCAN_MODE's two reset bypass stages (``u_scan_bypass``,
``u_scan_request``), the SPI target's two frame flops (``u_up_pending``,
``u_frame_struck``) and the eight scan-out stages is on one of eight scan chains
of about 550 flops, stitched by location. No chain ends on a synchronizer's
first stage. In test mode the eight encoder inputs carry scan_in[7:0] and
pwm0_uh, pwm0_vh, pwm1_uh, pwm1_vh, pwm2_uh, pwm2_vh, pwm3_uh and pwm3_vh
carry scan_out[7:0]. Each of these pins is taken from a flop on clk that
passes its chain only while the reset bypass is on and holds 0 otherwise, so
that the select never changes with its data, and the pin changes only at clk
edges when SCAN_MODE ends, where the system reset clears the chain's last
flop at a clk edge. A chain therefore shows one stage more
at its pin than it has scan flops. SCAN_MODE
takes effect at these pins three to four clk cycles after Update-IR, on
entry and on exit, so a scan test starts to shift no earlier than four clk
cycles after Update-IR. Clock gates use the test-enable cell
(sg13g2_slgcp_1). The RTL's unit and macro gates take the SCAN_MODE bit as
their test enable. The gates that synthesis infers take scan_en, so that in
SCAN_MODE with scan_en low they follow their enables as the RTL's enable
registers do. Asynchronous resets come from the rst_n pad directly while
SCAN_MODE is on.

MBIST runs March C- on all NUM_BANKS + 4 macros (six at NUM_BANKS = 2) in
parallel at speed, in about 5,200 cycles, and reports done and a fail bit for
each macro.

Verification
------------

The testbench drives the pins only. Its runs are named by their test
plusarg. Power is measured over three windows, each printed by its run as a
pair of FIGURE lines.

=========  ===============  ====================================================
workload   run, window      activity
=========  ===============  ====================================================
full load  workload,        four-axis loop back to back on the latest ADC frame,
           fullload         no WFI, PWM and ADC capture on all four axes
partial    partial,         one axis enabled, its loop once per PWM period
           partial
idle       idle, idle       WFI with PWM and ADC capture on all four axes
=========  ===============  ====================================================

The workload run first serves the loop once per PWM period, which gives
loop_cycles (at most 2,300) and the pulse checks, and then runs eight passes
back to back, about 48 us. The testbench holds the last ADC frame through
those passes, so the model predicts their results exactly.

Every run also watches the control outputs (pwm*, adc_cs_n, adc_sclk, drv_en,
irq, fault_n and the spi_miso enable). A change away from a rising clk edge,
other than at a TCK, rst_n or trst_n edge, fails, and so does a level shorter
than one clk period. The tap_bist run enters and leaves SCAN_MODE and MBIST,
and applies rst_n, with every one of those outputs active.

=============================  ===============================================
reset test                     run and step
=============================  ===============================================
rst_n alone, mid-traffic       resets: rst_n during a write frame
trst_n alone, mid-traffic      resets: trst_n in Shift-DR
spi_cs_n alone, mid-traffic    resets: spi_cs_n in mid-word, in a read frame
access right after rst_n       resets: write frame starting as rst_n rises
access right after trst_n      resets: IDCODE scan after one TCK in Idle
access right after spi_cs_n    resets: frames at the 4-cycle gap
minimum length, alone          resets: rst_n 16 cycles, trst_n 200 ns,
                               spi_cs_n 4 cycles
minimum length, together       resets: all three with a frame and a shift open
random start                   resets: random levels on every input after
                               power-up; gate-level runs start from random
                               flop and memory contents
each cycle of a crossing       resets: rst_n and spi_cs_n in each of 14 clk
                               cycles after a word's last SCK edge
=============================  ===============================================

trst_n is not swept over the cycles of the TAP's MBIST start crossing.
tap_reset_mbist covers a TAP reset after an MBIST run only.

-------

* Timing is closed at slow 1.08 V 125 C with 5% OCV and 0.25 ns setup and
  50 ps hold uncertainty, with hold also at the fast corner.
* Synthesis, every flow stage and sign-off read one standard-cell Liberty:
  the kit's release in libs.ref (revision 0.1.4), whose input pins carry a
  capacitance range by state. The older copy (0.1.3, one value a pin) read
  r20's routed layout 0.19 ns better in setup at slow and 0.044 ns better in
  hold at fast than the flow did.
* The 512x32 read path leaves about 1.3 ns after the derated access time
  (6.4 x 1.05 = 6.7 ns) for wire, setup and uncertainty. The 256-word macros
  leave about 2.5 ns.
* Every core-clock output must be valid within 12 ns of the clock pad. Against
  the 8.695 ns period that is an output delay of -3.305 ns. The six outputs of
  an axis are matched within 1.5 ns. adc_cs_n is timed against the forwarded
  adc_sclk.
* Crossings and asynchronous inputs are bounded by one core period.
* Idle standard-cell power is at most 15% of full load and one axis at most
  45%. At least 90% of flops sit behind clock gates, and in idle each SRAM is
  enabled in under 5% of cycles.

Power
~~~~~

Power is measured on the final netlist at the slow corner (slow_1p08V_125C)
with the routed parasitics and the activity of a gate-level simulation of the
bench. Each workload is a window of one bench run:

==========  ================================  ==================================================
workload    bench run and window              activity
==========  ================================  ==================================================
full load   ``workload``, fullload window     the four-axis loop back to back, each pass starting
                                              as soon as the last ends on the latest ADC frame,
                                              no WFI, PWM and capture on all four axes
one axis    ``partial``, partial window       one axis enabled, its loop once per PWM period
idle        ``idle``, idle window             WFI, with PWM and capture running on all four axes
==========  ================================  ==================================================

The ratio limits above apply to standard-cell power. Macro and pad power are
reported beside it but do not enter the ratios. The static IR drop of each
workload, and of 1.25 times full load, is found from the same instance power
with the grid fed at the ten core pads.

The figures of run r12 follow, in mW. In r12 full load was the loop run once
per PWM period (the workload window of the same bench run), not back to back,
so these ratios are to that lighter load. Dynamic power is split by group and
all standard-cell leakage is one line. The delay buffers are the tree's
balancing chains.

===========================  =========  ========  =====
r12, slow corner             full load  one axis  idle
===========================  =========  ========  =====
clock tree buffers           2.296      1.538     1.222
clock tree delay buffers     1.766      1.554     1.459
clock gates                  0.146      0.122     0.112
flops                        1.919      1.141     0.820
logic                        1.285      0.415     0.064
standard-cell leakage        0.049      0.049     0.049
standard cells               7.461      4.820     3.727
SRAMs, with leakage          0.072      0.012     0.006
pads                         1.590      1.530     1.600
total                        9.130      6.370     5.330
standard cells, % of full    100        64.60     49.95
===========================  =========  ========  =====

Both ratios miss their limits in r12. The clock network alone is 2.79 mW of
idle's 3.73 mW, and the PWM, capture and ADC flops run in every workload.

With one level of gating and the back-to-back full load, the figures on the
routed database of run r13 (the RTL of r14, with r13's 24 misnamed PWM buffer
nets renamed) are as follows, in mW. Macro, pad and total power are given for
the same windows.

===========================  =========  ========  =====
r13 routed, slow corner      full load  one axis  idle
===========================  =========  ========  =====
clock tree buffers           7.333      3.305     2.983
clock tree delay buffers     0.900      0.259     0.210
clock gates                  0.253      0.194     0.190
flops                        5.298      1.157     0.820
logic                        5.218      0.463     0.085
standard-cell leakage        0.051      0.051     0.050
standard cells               19.052     5.429     4.339
SRAMs, with leakage          3.510      0.013     0.006
pads                         1.620      1.520     1.590
total                        24.200     6.960     5.930
standard cells, % of full    100        28.49     22.77
===========================  =========  ========  =====

One axis meets its limit and idle does not. In idle the clock trunk from the
pad to the 147 root gates and the free-running gate's tree, which reaches
198 flops spread over the core, draw 3.14 mW between them, mostly in
sg13g2_buf_16 cells.

After the trunk was rebuilt small, the free tree balanced within two stages
and the always-running buffers sized down, both ratios meet their limits.
The figures of run r23 follow, in mW, with the static IR drop of each
workload in % of 1.08 V, from the same instance power with the grid fed at
the ten core pads.

===========================  =========  ========  =============  ==============
r23 routed, slow corner      full load  one axis  idle           1.25 x full
===========================  =========  ========  =============  ==============
clock tree buffers           5.587      1.511     1.186
clock tree delay buffers     0.795      0.119     0.066
clock gates                  0.232      0.192     0.188
flops                        5.361      1.232     0.892
logic                        5.129      0.435     0.063
standard-cell leakage        0.050      0.050     0.049
standard cells               17.153     3.539     2.445          21.442
SRAMs, with leakage          3.510      0.013     0.006
pads                         1.600      1.500     1.570
total                        22.300     5.060     4.020
standard cells, % of full    100        20.63     14.25
IR drop VDD, %               0.426      0.138     0.126          0.533
IR drop VSS, %               0.313      0.067     0.055          0.391
===========================  =========  ========  =============  ==============

Idle is 14.25% of full load against 15%, and one axis 20.63% against 45%.
The worst drop, at 1.25 times full load, is 0.533% against 2%.
