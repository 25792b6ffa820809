Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below came with a concrete failing case, and the plan was changed
before the RTL was written, except where the last column says otherwise. A
second reading of the plan later added the cases S1 to S6.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``fdiv.s a0, a1, a2`` then ``mv a0, zero``: the late quotient overwrites the younger
       write. ``fsin t0`` then ``fcos t0``: the first result clears the single pending bit.
     - serious
     - the hazard check also compares rd with the pending-write vector and with a trig or
       divide operation in E
     - bench runs hazard and trigdiv (both sequences), ISA run against the model
   * - R2
     - two FDIV.S in consecutive cycles: one is lost, its pending bit never clears and the
       next reader deadlocks
     - serious
     - FDIV.S and FSQRT.S stall in decode while the divider is busy
     - bench run trigdiv (back-to-back divide and square root), workload
   * - R3
     - ``frflags`` right after a divide by zero reads 0; ``fsflags zero`` after an FMA lets
       the late NX survive
     - serious
     - a CSR access to fflags, frm or fcsr stalls while any FP operation is in flight; each
       FP operation takes its rounding mode in E
     - bench runs fp and hazard (frflags and fsflags after each kind of FP operation)
   * - R4
     - a starvation hold freezes a load in its read cycle and the host's read takes the
       bank, so the load returns the host's word
     - serious
     - a hold stops F1 to E only; S2 to S4 drain
     - bench run host (host reads and writes hammering the bank a program loads from)
   * - R5
     - an FMA, a load and an ALU operation issued at c, c+2 and c+3 all want the main port
       in one cycle
     - minor
     - every main-port result is written at the end of S4, in order, and forwarded before
     - bench run fp (mixed-latency sequence)
   * - R6
     - spi_cs_n rises before the core has taken the last word and clears it; rst_n alone
       replays the last request; the SPI side accepts frames during a core reset
     - serious
     - word, address and toggle are held in SPI-side registers that spi_cs_n does not clear;
       a synchronized core-reset status makes the SPI side answer not-ready and drop writes
     - bench run resets
   * - R7
     - after scan the reset synchronizer holds a scanned value; scanned flops drive both
       switches of a half-bridge; a random TAP state at power-up selects MBIST
     - serious
     - the reset synchronizers are off the chains; SCAN_MODE and MBIST hold the core in
       reset and force drv_en and the PWM outputs low; trst_n must be low at power-up
     - bench run tap_bist, and the scan shift simulation (the other PWM outputs and drv_en low while the chains shift)
   * - R8
     - macros clocked 0.4 ns early take the skew to 0.75 ns against 0.7 ns
     - serious
     - macros are clocked with the flops within 0.1 ns; input hold is met by delay cells
     - the project's skew script over every sink; hold in every mode and corner
   * - R9
     - 20 pads on the east side need 1,600 um of a 1,560 um row
     - minor
     - at most 19 pads a side; the fifth supply pair is split between south and north
     - the floorplan check (pads per side)
   * - R10
     - adc_cs_n was timed against the clk pad, so its timing to adc_sclk was never checked
     - minor
     - adc_cs_n is timed against the forwarded adc_sclk
     - sign-off's sdc and slack checks
   * - R11
     - FATAN of exactly 1.0 gives index 256, which wraps to segment 0 and returns 0
     - minor
     - 1.0 maps to the last segment with a fraction of one; inputs beyond 1, NaN and
       infinity have defined results
     - bench runs trigdiv and hazard (plus and minus 1.0 and the ulps either side)
   * - R12
     - fetch and ADC capture keep A_MEN active while A_BIST_EN changes, and the core runs
       meanwhile
     - minor
     - MBIST holds the core in reset and refuses host and ADC bank requests; A_BIST_EN
       changes from a clk-domain flop with a quiet cycle either side
     - bench run tap_bist, with an assertion on the quiet cycles in every SRAM wrapper
   * - R13
     - TDO and MISO on plain output pads cannot release a shared line
     - minor
     - tri-state pads with the TAP's shift states and spi_cs_n as enables
     - bench runs host and tap_bist (high impedance checks)
   * - R14
     - the size check allows twice the estimated cells
     - not adopted
     - the ceiling is the size check's margin; every NUM_BANKS setting synthesized above
       the early estimate of about 31,000 logic cells, so the planned size is the one
       measured at NUM_BANKS = 2 (39,360 in run r09), and the outline was fixed at RTL freeze
     - the cell count of each run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - after MBIST or SCAN_MODE the core-side toggle flops reset while the SPI-side toggle
       keeps its value, so the host port replays a stale (or scanned) request
     - serious
     - the SPI-side word, address and toggle are cleared by the complete core reset,
       including the holds from SCAN_MODE and MBIST
     - bench run tap_bist (odd number of host writes, then MBIST, no request afterwards)
   * - S2
     - FDIV.S then WFI: the pipeline clock stops before the quotient is written, and the
       first reader after wake-up stalls for ever
     - serious
     - WFI gates the clocks only once the pending-write vector is empty and every
       instruction past E has written
     - bench runs hazard and trigdiv (divide then WFI, woken by an interrupt)
   * - S3
     - an early divider result for special operands lands before an older ADDI's main-port
       write to the same register, which then overwrites it
     - serious
     - trig and divide have fixed latencies (7 and 18) that exceed the main port's 3,
       special operands included
     - bench run trigdiv (ADDI then FDIV.S on the same register with special operands)
   * - S4
     - after a host halt the instruction held at the macro output is replaced by the host's
       read, and a patched instruction is not seen
     - serious
     - on release of a halt, fetch and decode are discarded and fetch restarts at the PC of
       the oldest discarded instruction
     - bench run host (halt, patch the next instruction, resume)
   * - S5
     - ``csrrwi frm, 1`` then ``fadd.s`` with dynamic rounding uses the old mode
     - minor
     - an FP operation stalls in decode while a write to frm or fcsr is in E to S4
     - bench runs fp and hazard (cycle count behind a write to frm)
   * - S6
     - rst_n in mid-traffic can change macro pins inside their hold window and corrupt
       stored words, which RTL simulation keeps
     - serious
     - rst_n is specified to leave all memories undefined and the core halted; the host
       reloads them before clearing HALT
     - bench run resets (reload after every rst_n); gate-level runs start from random memory
   * - S7
     - after an odd number of MBIST runs, trst_n clears the TAP's start toggle but not the
       core side's copy, so the core side sees a change and starts a run that overwrites
       every memory (found while integrating, not by the review)
     - serious
     - a run starts only on a toggle change seen while the synchronized MBIST level is
       high; the toggle takes one flop more than the level, so a TAP reset never starts one
     - bench run tap_reset_mbist (trst_n and TMS resets after one MBIST run, with
       MBIST current and after it)

Closure review
--------------

The plan for release 1.0.1, whose aim is closure that holds on every clean
run, was read for faults before the flow changed. Four cases were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - a load check on the placement estimate alone passes a capture register moved
       212 um off its pin: the estimate reads about half the routed load (46.4 fF
       against 89.63 fF at sign-off), so a smaller move passes 40 fF and still breaks
       the macro's 64 fF once routed
     - serious
     - the held check also bars an A_DOUT net's span over 60 um, and every held cell
       must stay FIRM at its recorded place
     - ``make check-held`` in CI (a released and a moved capture register both fail);
       record r26
   * - C2
     - OpenROAD's antenna repair sets the gates of the nets that it mends PLACED after
       its own legalization, by design, so holding the cells once before the repair
       does not hold them through its later iterations
     - serious
     - one iteration at global route, then the held cells held again; the detailed
       route's antenna rounds are one iteration each with the same step; every stage
       ends with the held check
     - records r26 (r23 and r24 released 12 cells) and the release runs r36 and r37 (held checks
       in every stage's log)
   * - C3
     - the ECO's bar is quoted from another kit ("a round within 50 ps of sign-off"),
       while on this kit the repaired and extracted figures differed by up to 1.1 ns
     - serious
     - the bar is the extraction itself: the ECO with at most one touch-up pass must
       close setup at slow and hold at fast in every mode on the routed, extracted
       layout, and each pass's gap is recorded
     - record r28 (the ECO on r22's route before and after the fixes) and the release
       runs r36 and r37
   * - C4
     - two clean runs agree by chance: release 1.0's r23 and r24 were equal, while r22
       and the second-machine run took another turn from the same placement
     - serious
     - the cause was found (the tree stage sorted its nets by address) and removed;
       the route stage was replayed to show it repeats; the release is judged on two
       clean runs compared figure by figure
     - records r27 and the release runs r34 to r37 (the same databases in all four)

Release 1.1 review
------------------

The plan for release 1.1 (spare cells, decap and timing room for a metal-only
fix) was read for faults against the released flow before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - spare flops made dont_touch after global placement stop the tree builder
       (ODB-0370)
     - serious
     - dont_touch on spare gates and tie cells only; spare flops stay free, marked by
       the property ``spare``, clock pin tied low
     - the tree stage's spare check (flops counted as placed) in the release runs
   * - E2
     - the ECO's removal of unloaded buffers deletes every spare sg13g2_buf_4
     - serious
     - the one removal procedure (``remove_unloaded_buffers``, tree stage and ECO)
       skips marked cells; each stage from the tree on compares its spares master by
       master with the placement's list
     - the spare checks of the tree, route and ECO stages and ``make spares`` on the
       final database in the release runs
   * - E3
     - check_setup lists each tied spare clock pin as an unclocked register pin, and
       the flow's constraint check fails in CI
     - serious
     - the check sets aside pins of marked spare flops, prints their counts, and
       still fails on any other
     - ``make check-spare-fault`` in CI: the same check fails on a spare flop whose
       mark is removed
   * - E4
     - the decap cells are CORE SPACER, and remove_fillers in every ECO pass deletes
       them
     - serious
     - decap is placed LOCKED, which remove_fillers leaves; each ECO pass fails if
       its decap count changes, and ``make spares`` compares the final count with
       the route stage's
     - the ECO summaries and ``make spares`` in the release runs; sign-off's DRC
   * - E5
     - spares and decap beside the macro pins fall inside a halo, which the
       floorplan check fails
     - serious
     - both keep out of every halo and the band beyond it
     - ``make check-floorplan`` in CI (no cell but capture cells and pin diodes in a
       halo)
   * - E6
     - spare gates made dont_touch get no supply pins from later global_connect
       calls
     - serious
     - each module is connected before dont_touch is set; the spare checks count
       open supply pins
     - the spare checks of every stage and the grid check (0 open supply pins)
   * - E7
     - a tied spare flop's data and scan pins are unconstrained endpoints
     - serious
     - every listed pin of a marked spare flop is set aside and counted (the check
       prints both counts)
     - the constraint check's counts in CI (check_setup lists the tied clock pins,
       and no data pin, on this kit); the unmarked-flop test
   * - E8
     - the facing macros' channels have no free rows, so a 100 um grid check fails
       on their capture registers or passes by leaving them out
     - serious
     - modules at the channel mouths; the channels' capture registers are held to a
       reach of their own (310 um) and never left out
     - ``make check-spare-grid`` in CI (the check fails with one module removed) and
       ``make spares`` on the final database
   * - E9
     - spares and decap take the rows where the ECO legalizes its macro-input
       buffers, macro clock stages, entry buffers and antenna diodes
     - serious
     - a band of six rows beyond each halo, and a square around each input pad's
       entry point, stay free of spares and decap; entry buffers are checked
       within 30 um of their entry points
     - the ECO summary (macro slew, macro clock offset, antenna rounds) and the
       entry-buffer check in the release runs; ``make entry-fault``
   * - E10
     - a release bar of +0.050 ns hold equals the repair margin, so an ordinary run
       misses it
     - serious
     - hold is held to the locked limit; the timing-room bar is on setup
     - the release runs' hold figures against the limit
