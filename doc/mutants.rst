Surviving mutants
=================

The sign-off mutant check runs the twelve bench runs against single-bit
changes of the RTL. In run r12 seven draws survived, four of the 30 drawn over
all modules and three of the 20 in control logic. Two of them, in the bank
arbiter's starvation hold, are now caught by the host run. For the other five
we found no input sequence that changes a pin or a value that the host can
read, and we argue each below. They stay on the list of survivors until
sign-off proves or sets them aside, and they are known weaknesses of the
bench, because a real fault of the same kind would pass it as well.

Results
-------

Each mutant was applied by hand to a copy of the repository and the bench was
run there with ``signoff run signoff/wigeon.toml --only design,bench``. For
106 we tried the whole compare and its low bit stuck at 1 (a hold one refusal
early), and both fail.

===  ==============================================  =====================  ==========================================
no.  change                                          bench with the mutant  verdict
===  ==============================================  =====================  ==========================================
106  ``wg_bank_arb.sv`` 147, host wait count         fails (host run)       caught: round of six-load bursts lengthens
     compare stuck at 1 in ``hold_next``
107  ``wg_bank_arb.sv`` 147, ``host_refused`` stuck  fails (host run)       caught: round of six-load bursts lengthens
     at 1 in ``hold_next``
8    ``wg_mbist.sv`` 86, SETTLE match inverted for   passes                 no pin changes
     ``write_phase``
19   ``wg_cpu_fetch.sv`` 69, imem1 fetch enable      passes                 power only
     stuck at 1
26   ``wg_sram_256x32.sv`` 28, dmem0 ``bist_en``     passes                 power only
     inverted in the clock enable
30   ``wg_sync.sv`` 14, QEI axis 3 ``sync_meta``     passes                 no pin changes
     without reset
101  ``wg_sram_256x48.sv`` 49, sine table            passes                 no pin changes
     ``~bist_wen`` stuck at 1 in A_BIST_REN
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

imem1 fetch enable
------------------

While the core runs, the mutant enables imem1 in every cycle, reading the word
at next_pc. A read never changes the array. Its data reaches imem1's capture
register, which decode selects only for an instruction fetched from imem1,
and such a fetch enables imem1 in both designs. Host access to program memory
happens only while halted, where the host term drives the enable. In WFI the
program memory clock is gated and the extra enable does nothing. The fault
costs read power while code runs from imem0, which no bench run can see.

dmem0 clock enable
------------------

The wrapper's ``clk_en`` already holds ``bist_en`` (the core ORs it in), so the
mutant opens dmem0's clock gate in every cycle. The macro acts only on A_MEN
or A_BIST_MEN, and the arbiter drives A_MEN only on a bank whose clock is
already open. The capture register then reloads A_DOUT in cycles where it
would have held, but A_DOUT changes only at an access, and the arbiter already
clocks a bank in the cycle after every access. The register therefore shows
the same value in every cycle, and the fault costs clock power only.

QEI synchronizer reset
----------------------

Without its reset, ``sync_meta`` of axis 3 holds the pin level at reset
release instead of 0, so ``sync_q`` shows the pin one edge earlier. The filter
follows ``sync_q`` without counting until ``settle`` reaches 3, at the fourth
clk edge after the core reset ends. By the third edge both ``last_level`` and
``filtered`` hold the level that ``sync_q`` showed after the second edge, which
is the same in both designs, so position and error count cannot differ for any
encoder movement across the reset.

Sine table BIST read enable
---------------------------

With A_BIST_REN high on BIST writes, the macro writes through, and A_DOUT
shows the written word after each write. The array contents do not change.
MBIST compares only its reads, two cycles after each, and the capture register
has loaded the read data by then, because the write that follows a read
reaches A_DOUT only after that load. The last March C- operation is a read,
so the table hands the same output back to the trig unit, which reads the
table before it uses ``sin_q``.

Later draw
----------

CI's mutant check on ``59c188d`` (after the one-level clock gating) passed
with survivors 19, 25 (the dmem0 clock enable above), 30, 99 and 103 (the sine
table change above). Survivor 99, ``pipe_enable`` stuck at 1 in ``wg_cpu.sv``,
keeps the pipeline's root gate open. It has not been analysed, and is listed
here as a weakness until it is.
