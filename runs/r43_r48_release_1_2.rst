r43 to r48: release 1.2 work
============================

The work for release 1.2 mends nine faults of function and of the hand-off
found at the pins after release 1.1 (the frames that a reset strikes, the host's wait on
the peripheral registers, BIST across rst_n and SCAN_MODE, the status byte,
the BIST status capture, the hand-off SDC and the decap target), on the
frozen outline, in a new layout from the changed RTL. No layout of it has
yet met every target of release 1.1, so release 1.2 is not made.

- r43 and r44: ``make signoff`` at ``ae4c3e3``, each in a fresh clone, side
  by side, 05:49 to 07:17 UTC. Both stopped in the ECO on the same check:
  three entry buffers stood 35.7, 39.5 and 47.0 um from their entry point
  (limit 30 um). Nothing after the ECO ran.
- r45: ``make signoff`` at ``d091ec2`` (the entry room below), started at
  14:43 and stopped during its ECO when the frame fault below was mended; its
  ECO was then finished by hand with ``make eco`` in the same folder, only to
  read the entry buffers.
- r46: ``make signoff`` at ``22847db``, from an empty build folder in a fresh
  clone, 15:58 to about 18:05. The ECO met every figure (setup +0.218 ns at
  slow, hold +0.045 ns at fast, the five encoder entry buffers 1.8 to 9.2
  um from their point), but three things failed. Sign-off's gate-level
  tap_bist on the final netlist failed at every start (both switches of
  half-bridges 3, 4, 7 and 9 high in one cycle, at 204.791 us): where
  SCAN_MODE began with the PWM running, the scan-out pins took the chain
  ends at the same clk edge as the mode's synchronizer, one cycle before the
  core reset took the other switches low. The synthesis netlist, which has
  no chains, passed. The spare check on the final database failed on 15
  cells at the entry room (worst 140.2 um to a spare NOR2, limit 120 um):
  at placement the room held no cell for the cover modules to cover. And
  the power, SRAM-idle and SRAM-enable harnesses had no model of the kit's
  flop with set and reset. Verdict: ``SIGNOFF FAIL wigeon (not signed off):
  26 passed; failed: gatesim; open: routing``.
- r47: ``make signoff`` at ``747f653`` (the spare fix), started at 17:41 and
  stopped at routing when r46's gate-level fault was read.
- r48: ``make signoff`` at ``7348c01`` (the scan-out select and the models),
  from an empty build folder in a fresh clone, from 18:20. The route stage
  placed 6,765 decap cells, 168.1 pF. The ECO ended at -0.369 ns of setup at
  slow with 17 slew misses, the touch-up at -0.008 ns and the third pass at
  +0.034 ns with 21 (hold +0.028 ns at fast). The 17 pins are the loads of
  one inverter, ``_91150_``, at 4.28 ns of slew against 2.51 ns: it inverts
  ``u_core.scan_request``, now the scan-out select, which the SDC holds at
  0 in func and bist, and repair leaves a net under case analysis alone,
  as it did the select's in r18. ``flow/common.tcl`` now lists
  ``scan_bypass`` and ``scan_request`` with the mode registers that the
  flow's repairs lift from case analysis; a placement of that change
  (``make place`` with the RTL of ``7348c01``) ran clean, at -0.079 ns of
  setup on the placement estimate, and no full layout of it has run.
  r48's sign-off: ``SIGNOFF FAIL wigeon (not signed off): 24 passed;
  failed: gatesim, clocks, electrical; open: routing``. electrical is that
  inverter's 21 loads (4.29 ns at slow); clocks is one clock pin at
  153.65 ps at typical (``u_core.pwm_function[1]$_DFF_PN0_/CLK``, limit
  150 ps); gatesim is tap_bist on the final netlist at every start, now a
  1.304 ns pulse on pwm0_uh (pin 0, a scan-out pin) at 204.918 us, where
  SCAN_MODE begins, instead of r46's shoot-through. Its cause was not found
  before the session ended. Every project check that ran passed: clock
  tree, reset X check, gate share, SRAM idle and enables (with the new
  model), scan shift, PWM matching, the spare grid on the final database
  (48,640 logic cells within 120 um, worst 110.0 um) and the entry buffers.
  Sign-off's power check passed. Its routed layout is
  ``runs/r48_layout.png``, and signoff/pending lists its three failed checks.

Changes of the RTL
------------------

Each change is at the cause that the fault report gave, and each has a test
that failed on release 1.1's RTL (``bf0bdb7``) and passes on ``22847db``
(see "Tests" below).

1. Frames struck by a reset (``wg_spi_target``). A core reset that begins
   while spi_cs_n is low now holds READY at 0 to the frame's end. Two of the
   kit's flops with set and reset (``sg13g2_sdfbbp_1``, set first, D = Q)
   hold whether the frame has seen the core out of reset since spi_cs_n fell
   and whether a reset began after that; both are kept off the scan chains.
   A frame that begins during a reset is judged by its status byte, as the
   sign-off bench's "write starting as rst_n ends" check requires.
   ``ae4c3e3`` had an SCK-side memory instead, which saw a reset only at SCK
   edges: a 16-cycle reset 10 ns after spi_cs_n fell, at 10 MHz, left no
   trace, and the frame wrote DUTY0_U (0x767). A clk-side copy of spi_cs_n
   was tried before that and dropped, because the pin's 22 ns input delay on
   spi_sck cannot be held to the 8.695 ns bound of a crossing.
2. Host wait on the peripheral registers (``wg_motor_io``,
   ``wg_bank_arb``). After 8 refused cycles the motor block raises
   ``host_hold``, the bank arbiter's hold then delays the CPU's next access
   by one cycle, and the host waits at most 9 cycles. The port ``adc_quiet``
   is now ``quiet``, and fault_n and host_irq writes hold while it is high.
3. MBIST start detection (``wigeon_core``). ``u_mbist_sync``,
   ``mbist_toggle_late``, ``mbist_toggle_seen`` and ``mbist_hold_late`` are
   cleared by trst_n, where the TAP's start toggle and MBIST level are
   cleared, so rst_n with MBIST current starts no run and releases no reset.
   They stay on the scan chains; after SCAN_MODE their scanned values are
   flushed by the clk edges before the system reset releases the sequencer
   (the specification, Resets).
4. SRAM wrappers: a ``rst_n`` port (the system reset) turns the quiet-cycle
   assertion off while the reset is asserted.
5. SCAN_MODE entry and exit (``wigeon_core``). SCAN_MODE's select passes
   through a ``wg_sync`` on clk and two kit flops (``u_scan_bypass``,
   ``u_scan_request``, cleared by trst_n, kept off the chains). The outputs
   hold for one cycle, and both resets are asserted at a clk edge, at entry
   and at exit; inside the mode both follow rst_n. No output changes away
   from a clk edge where the mode ends.
   The scan-out pins take the chains from ``u_scan_request``, two clk edges
   after the synchronizer and one after the core reset has taken every PWM
   pin low (r46's gate-level tap_bist, above).
6. HALTED in the status byte is launched from a flop that samples at the
   frame's first SCK edge (``halted_sample``), not from the second stage of
   a synchronizer that still held the previous frame's sample.
7. ``wg_mbist`` raises done one clk cycle before busy falls.

Flow, constraints and configuration
-----------------------------------

8. The constraints' common file sources nothing from outside the delivered
   constraints; each mode's SDC sources it from its own folder.
   ``scripts/read_delivered_sdc.tcl`` reads a delivered SDC from a fresh
   folder outside the project and rejects a sourced file outside the
   delivered ones; the hand-off and ``make check-sdc-outside`` (CI) use it.
9. The flow's decap target is 250 pF (the specification's Decoupling).
10. Entry room. In r43 the first data bank's clock tree took the corner of
    the bank's halo at the core's edge, the one entry point of the five
    encoder pads in front of the bank, and the ECO's legalizer put three of
    their buffers 36 to 47 um away. Placement now puts a blockage of 15 um
    each way from that point, on whole sites and rows, which the ECO
    removes before it inserts the entry buffers. A first try on every entry
    point that two pads share failed placement's check: the blockage at the
    trip pads' corner covered two capture registers held in place
    (``bist_q[142]``, ``bist_q[143]``). On r45's route the five buffers
    stood 1.8 to 9.2 um from their point.
    The spare step now counts points on a 10 um lattice over the room and
    25 um beyond it as logic cells when it places cover modules (r46's
    spare check, above); on r47's placement the nearest spare NOR2 to those
    points was 27 to 50 um away, against 96 to 137 um on r46's.
11. The sign-off bench is back to its locked text; ``ae4c3e3`` had changed
    two lines of it (the host model's select gap, the rst_n sweep's edge
    count). The locked bench passes 17 of 17 items on ``22847db``.

Tests
-----

The chip bench is the sign-off bench with six runs added by
``tests/chip/chip_runs.patch``; ``make chip-bench`` writes it to
``build/chip/chip_tb.sv`` and sign-off runs it as its extra bench, in
coverage and mutants (not at a release). Each run failed on ``bf0bdb7``
(``signoff run --only coverage`` on a clone of ``bf0bdb7`` with the chip
bench added) and passes on ``22847db``::

    bist_cut
    [3144000] %Error: wg_sram_512x32.sv:63: Assertion failed in wigeon_chip_tb.dut.u_core.u_imem0: 'assert' failed.
    frame_reset
    BENCH FAIL [168534000] frame_reset: DUTY0_U after a write frame that rst_n struck 20 ns after SCK edge 1 at 10 MHz (word dropped) (host 4050): read...
    BENCH FAIL [193509000] frame_reset: DUTY0_U after a write frame that rst_n struck 10 ns after SCK edge 0 at 10 MHz (word dropped) (host 4050): read...
    BENCH FAIL frame_reset: 4 of 2259 checks failed
    host_starve
    BENCH FAIL [648834000] host_starve: DUTY0_U read 1 of 10 under core stores: read 00000000, expected 00000005
    BENCH FAIL [652069000] host_starve: DUTY0_U read 2 of 10 under core stores: read 00000000, expected 00000005
    BENCH FAIL host_starve: 13 of 3821 checks failed
    mbist_rst
    BENCH FAIL [47637000] mbist_rst: adc_sclk 1, adc_cs_n 1, drv_en 0, PWM 000000 3 cycles after rst_n rose with MBIST current
    BENCH FAIL [47645000] mbist_rst: adc_sclk 1, adc_cs_n 1, drv_en 0, PWM 000000 4 cycles after rst_n rose with MBIST current
    scan_exit
    BENCH FAIL [5642000] scan_exit: adc_sclk 1 to 0 3.030 ns after a clk edge, after a level of 3.030 ns (Test-Logic-Reset started 0 clk cycles and 0.8...
    BENCH FAIL [5642000] scan_exit: irq 1 to 0 3.030 ns after a clk edge, after a level of 1568.310 ns (Test-Logic-Reset started 0 clk cycles and 0.87 ...
    BENCH FAIL scan_exit: 13 of 14683 checks failed
    status_halted
    BENCH FAIL [691000] status_halted: first status byte since power-up, 4 cycles after rst_n rises (READY, HALTED): read 00000041, expected 00000061
    BENCH FAIL [2222000] status_halted: first status byte after a reset with a frame inside it, 4 cycles after rst_n rises (READY, HALTED): read 000000...
    BENCH FAIL status_halted: 4 of 648 checks failed

On ``ae4c3e3`` (before change 1 took its final form) frame_reset failed
only on its edge-0 cases (rst_n 10 ns after spi_cs_n falls, at 10 MHz), the
other five passed.

The MBIST unit bench (``tests/unit/test``, ``make mbist``) now checks done
at least one cycle before busy falls; on ``bf0bdb7``'s ``wg_mbist`` it failed
at every run end ("done rose 0 clk cycles before busy fell, at least 1
wanted"), on ``22847db`` it passes at NUM_BANKS 2, 4 and 8.

``make check-sdc-outside`` on ``bf0bdb7``'s constraints (on a placement of
``ae4c3e3``'s RTL)
failed for all three modes ("the SDC sources .../constraints/common.tcl,
which is not among the delivered constraints"), and passes on ``22847db``.

Weaknesses found and left: bist_cut passes partly because the wrappers'
assertion is off while the system reset is asserted; with that condition
removed its SCAN_MODE part failed on ``ae4c3e3`` 33 ns after SCAN_MODE
began, where the
mend resets the sequencer at a clk edge under running macros. The interface
note accepts undefined memory contents after SCAN_MODE as after rst_n, and
that is not tested further. The chip bench's standalone targets
(``make -C tests/chip``, with the kit-cell and pad models of
``tests/power/cells.v``) build in about four minutes at -O0 and
pass all six runs on ``7348c01``, first with a copy of those models of
their own and, from ``ab89ead``, with ``tests/power/cells.v`` (the copy was
deleted one commit early, in ``e555825``);
an edge-sensitive model of the flop with
set and reset first made frame_reset fail there, a fault of the model.

No layout of this work is closed, so it has no targets table; the figures
of r46 and r48 above are those of failed runs.
