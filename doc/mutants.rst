Surviving mutants
=================

The sign-off mutant check runs the twelve bench runs and the six runs of the
chip bench (sign-off's extra bench, the bench with the chip-level runs added)
against single-bit changes of the RTL. At a release sign-off counts the
bench alone. The draw of the RTL at ``22847db`` (run ``xb-ci``, ``signoff
run --only lock,design,bench,coverage,mutants`` on a copy of the working
tree that equals that commit) caught 26 of the 30 drawn over all modules and
19 of the 20 in control logic. The bench alone caught 25 of 30 (83.3%,
under the 85% bar that binds at a release) and 19 of 20: mutant 17, the reset
bypass of SCAN_MODE stuck at 0, was caught only by the chip bench's
scan_exit run, because that bench did not watch adc_sclk while SCAN_MODE
holds with scan_en low. The locked bench copied in at ``e0ee091`` checks in
tap_bist that adc_sclk runs there, and with it the bench alone caught 26 of
30 (86.7%) and 19 of 20 in r61's sign-off, at ``c75502b``, where sign-off set
mutant 31 aside by its rule and redrew it; the survivors were 20, 26, 30, 32 and,
in control logic, 103. In the draw of ``22847db`` five survive both
benches, 8, 20, 26 and 30 of all modules
and 103 in control logic. No input sequence was found that changes a pin or
a value that the host can read for any of them, and each is argued below.
Two (8 and 30) are argued equivalent. The other three change macro pins
only. The bench may not reach inside the design (sign-off's bench rules, and
Verification in the specification), so the project check ``sram_enables``
holds the macros' enables and the banks' clocks instead, and catches all
three.

Latest draw
-----------

===  =============================================  =====================  ===========================================
no.  change                                         benches with mutant    verdict
===  =============================================  =====================  ===========================================
17   ``wigeon_core.sv`` 121, ``reset_bypass``       bench passes; chip     caught by the chip bench alone: the core
     stuck at 0                                     bench fails            stays in reset in SCAN_MODE, adc_sclk stops
20   ``wg_cpu_fetch.sv`` 69, imem1 fetch enable     pass                   caught by ``sram_enables``, not by a
     stuck at 1                                                            bench: imem1 reads while code runs from
                                                                           imem0, macro pins only
26   ``wg_sram_256x32.sv`` 29, dmem0 ``bist_en``    pass                   caught by ``sram_enables``, not by a
     inverted in the clock enable                                          bench: dmem0's clock runs in every
                                                                           cycle, macro pins only
103  ``wg_sram_256x48.sv`` 50, sine table           pass                   caught by ``sram_enables``, not by a
     ``~bist_wen`` stuck at 1 in A_BIST_REN                                bench: writes through during BIST,
                                                                           macro pins only
30   ``wg_sync.sv`` 14, QEI axis 3 ``sync_meta``    pass                   equivalent (argued)
     without reset
8    ``wg_mbist.sv`` 86, SETTLE match inverted for  pass                   equivalent (argued)
     ``write_phase``
===  =============================================  =====================  ===========================================

The set-aside analysis does not always finish in its time: in the CI run at
``22847db`` (a fresh clone, empty HOME) mutant 8 was set aside and redrawn,
and 32 of release 1.1's draw (``scan_mode`` stuck at 0 on SCE of
``u_cg_free``, argued equivalent below) came in and survived; the counts
were the same (26 of 30 with the chip bench, 25 of 30 by the bench alone,
19 of 20 in control logic). The CI run at ``7348c01`` drew the same way as
that one.

The arguments for 20, 26, 103 and 30 below were written for the draw of
release 1.1, in which 20 was numbered 19 and stood at the same line; the
lines and logic they rest on are unchanged, as are those of 32. 99 (the
pipeline root gate, caught by the idle run) is not in this draw; its section
is kept below.

Pipeline root gate
------------------

With ``pipe_enable`` stuck at 1 the pipeline clock never stops. The CSRs are
clocked with the pipeline, and the specification has mcycle stand still
while the core sleeps.

After its own checks the idle run resets the core and loads
``bench_sleep``. The program enables the mailbox interrupt, reads mcycle,
sleeps in WFI and reads mcycle again after the wake, then stores both words
in data memory. The bench waits for the WFI status bit, holds the core asleep
for 2,000 clk cycles, writes MAILBOX_IN and reads the two words back. On the
RTL the count across the sleep is 15 cycles, all of them awake, and the check
allows 1 to 100. With the mutant it was 2,688 (the 2,000 cycles plus the SPI
frames on either side), so the idle run fails.

imem1 fetch enable
------------------

While the core is not halted, the mutant enables imem1 in every cycle. The
macro then reads the word at ``next_pc`` each cycle while code runs from
imem0.

* A read never changes the array. A write needs A_WEN, which only the host
  drives, and only while halted.
* HALT is set by reset, and while it is set the host term drives A_MEN in
  both designs. Host reads and writes of imem1 and their return through the
  capture register two cycles later are unchanged.
* During MBIST, A_BIST_EN selects the BIST port and the functional pins are
  ignored. The core is in reset around MBIST, and HALT is set there.
* imem1's capture register reaches decode only when D holds an instruction
  fetched from imem1 and not the held word. That instruction was fetched in
  the cycle before with ``fetch_on`` and ``next_pc[11]`` set, so both designs
  read the same word and captured it at the same edge. Decode's outputs act
  only with ``d_valid`` set (stall, issue, the unit clock enables and the
  memory request all include it), and E's copies of them only with
  ``e_valid`` set.
* In WFI the program memory clock is gated, so the extra enable reaches no
  clock edge.

Note that A_MEN stays high through idle with the clock stopped. If the
specification's limit on SRAM enables in idle is read on A_MEN, this mutant
breaks it, and only a count at the macro pins would show it.

dmem0 clock enable
------------------

The wrapper's ``clk_en`` already holds ``bist_en`` (the core ORs it in), so the
mutant opens dmem0's clock gate in every cycle.

* The macro acts only on A_MEN or A_BIST_MEN, which do not change.
* A_DOUT changes only at a read. A write leaves it, because A_REN is low.
* The arbiter drives A_MEN only on a bank whose clock is already open, and it
  clocks the bank in the cycle after every access. From that edge on, the
  capture register holds the data of the last access in both designs.
* The mutant's extra loads of the capture register take the same value
  again, so it shows the same word in every cycle.

The difference is dmem0's clock in idle and the power it costs.

Sine table BIST read enable
---------------------------

With A_BIST_REN high on BIST writes, the macro writes through, and A_DOUT
shows the written word after each write. The array contents do not change.

MBIST registers each operation at one edge, the macro performs it at the
next, the capture register loads A_DOUT at the one after, and the compare
uses the capture register one edge later. A write that follows a read is
performed at the edge at which the read data is captured, so the written
word reaches A_DOUT only after that load, and the compare sees the read data
in both designs. The last March C- element is reads only, so a complete run
leaves the same word in A_DOUT.

If MBIST is cut short by a reset, A_DOUT may hold a written word. The trig
unit and host reads of the table each start with an access of their own, so
no output uses the capture register before it is loaded again.

QEI synchronizer reset
----------------------

Without its reset, ``sync_meta`` of axis 3 keeps sampling the pins during
reset. We count clk edges after the release as 1, 2, 3 and so on, and call
the pin level sampled at edge k d(k), with d(0) the last one before the
release.

* ``sync_q`` is d(k-1) after edge k in both designs, except after edge 1,
  where it is 0 in the original and d(0) with the mutant.
* ``settle`` is 1, 2 and 3 after edges 1 to 3, so ``inputs_valid`` first acts
  at edge 4. Until then ``filtered`` follows ``sync_q`` and no step or error is
  counted.
* At edge 3 both ``last_level`` and ``filtered`` take d(1), in both designs.

From edge 3 on, every flop of the axis is equal in both designs, so position
and error count can't differ for any encoder movement across the reset. The
same holds in SCAN_MODE, where the core reset comes from rst_n.

Free-running clock gate test enable
-----------------------------------

``u_cg_free`` has its enable tied high. The kit's gating cell stores GATE or
SCE in its latch while CLK is low and gives GCLK = CLK and the latch. With
GATE high the latch holds 1 after the first low phase whatever SCE is, and
before it both designs start from the same state. GCLK is therefore the same
in every mode, SCAN_MODE included, and no bench can catch the mutant.

Earlier draw
------------

In run r12 seven draws survived. The two in the bank arbiter's starvation
hold are caught by the host run. For 106 we tried the whole compare and its
low bit stuck at 1 (a hold one refusal early), and both fail. The MBIST
SETTLE change is argued below. The other four were 19, 26 and 30 of
release 1.1's draw (20, 26 and 30 of the latest), and 101, the sine table change that is now 103.

===  ==============================================  =====================  ==========================================
no.  change                                          bench with the mutant  verdict
===  ==============================================  =====================  ==========================================
106  ``wg_bank_arb.sv`` 147, host wait count         fails (host run)       caught: round of six-load bursts lengthens
     compare stuck at 1 in ``hold_next``
107  ``wg_bank_arb.sv`` 147, ``host_refused`` stuck  fails (host run)       caught: round of six-load bursts lengthens
     at 1 in ``hold_next``
8    ``wg_mbist.sv`` 86, SETTLE match inverted for   passes                 no pin changes
     ``write_phase``
===  ==============================================  =====================  ==========================================

Starvation hold
---------------

The host run lets the program load six words of bank 1 back to back in a
loop, and times each round of sixteen bursts with mcycle. A host request that
arrives in the cycle before a burst is refused once while the bank clock opens
and then six times by the loads, so it waits seven cycles and is taken in the
next free cycle. Eight refusals are needed for a hold, so host traffic must
not lengthen any round. The host writes and reads back 128 words in bursts
while the program runs, and the bench checks that the longest round equals
the shortest (159 cycles).

A hold after seven refusals, or in the cycle after the seventh when the
request has been taken, costs the program one cycle and fails the check. With
either fault 11 of the 277 rounds took 160 cycles, so the check does not rest
on a single phase of the traffic.

Note that a burst of seven loads is too long for this check, because a
request that arrives as the bank clock opens is then refused eight times and
the hold is correct.

MBIST SETTLE match
------------------

With the match inverted in the logic of ``write_phase`` only, ``write_phase``
holds in SETTLE and is cleared in IDLE, ENTER, DRAIN and LEAVE. It is 0 after
reset, and March C- leaves RUN with it at 0, because element 4 ends on its
write phase and element 5 has a single operation. So it is 0 whenever SETTLE
is entered, in both designs. If the inverted match were to win over RUN,
the two-operation elements would never step and MBIST would not end, which
tap_bist and tap_reset_mbist catch.

Macro enable check
------------------

The project check ``sram_enables`` (``make sram-enables``, part of ``make
checks``) catches 20 (19 in the draw of release 1.1), 26 and 103. It is not
a bench run. Its own harness
copies the macro pins, HALT, the core reset, the WFI sleep flag and the host's
program memory requests into a trace, and it runs workload, isa and tap_bist
on the RTL. For each run it prints one line per macro with the counts and the
bar.

* Program memory. The reference model runs every program of the bench, and
  none reaches past word 399, two words of fetch-ahead included, so nothing
  is fetched from imem1. imem1's A_MEN must stay low while the core is out of
  reset and not halted. While halted, each program macro's A_MEN must match
  the host's requests to it. With 20, imem1's A_MEN is high in every cycle
  with the core on: 46,321 in workload, 27,874 in isa and 34,071 in tap_bist.
* Bank and table clocks. While the core is halted, asleep or in reset, a
  macro's gated clock may run only at an access, in the cycle after it, or
  with A_BIST_EN high. A host access to either table clocks both tables, so
  an access to either one counts for both. A running core opens every bank
  clock for a load or store in E before the bank is known, so running cycles
  are not held. With 26, dmem0's clock runs in 272,282 such cycles of
  workload, against none on the RTL.
* BIST reads. March C- reads and writes each word five times, so one MBIST
  makes 1,280 reads and 1,280 writes on a 256-word macro, and A_BIST_REN must
  be high on the reads alone. tap_bist runs MBIST twice. With 103, the sine
  table's A_BIST_REN is high in 5,120 cycles, 2,560 of them with A_BIST_WEN.

The unchanged RTL passes all three runs. We applied each mutant by hand to
its own copy of the repository, 26 through bank 0's ``clk_en`` and 103
through a copy of the module used by the sine table alone, and the check
failed on each, on that macro only. Its weak parts: the lower bar on imem0's
enables is loose, the fetch reference covers every program rather than each
run's own, and tap_reset_mbist is left out because its MBIST is cut short.
