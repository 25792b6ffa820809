r06: scan chains stitched in placement, crossings listed
========================================================

This run rebuilt the chip from synthesis on commit ``5ed0a79`` with two RTL
changes from the scan shift simulation and the crossings check:

* In SCAN_MODE the output flops shift chain data, so the sixteen PWM outputs
  that carry no scan data, and drv_en, toggled during shift. They are now
  forced low after their flops in SCAN_MODE.
* The host status bits (READY, TEST, MBIST, FAULT, WFI, HALTED) reached the
  SPI-side synchronizer as logic over about 40 pipeline flops, which the
  crossings check listed as unlisted crossings. They are now registered in
  the core clock first.

The flow now stitches the eight chains on the global placement, before
repair. The chains hold 526 or 527 flops (4,213 scan flops, none left
unstitched, none ending on a synchronizer's first stage). The scan shift
simulation (``scripts/scan_shift.py``) shifted four patterns through all eight
chains of this database with no mismatch, and the other PWM outputs and
drv_en stayed low throughout::

    chain  scan_in scan_out length measured mismatches
        0   enc0_a  pwm0_uh    526      526          0
        7   enc3_b  pwm3_vh    527      527          0
    chains: 0 mismatches, other PWM outputs and drv_en: high in 0 cycles

==========  ========  =========  ============  =============================
run         WNS (ns)  TNS (ns)   placed cells  worst path
==========  ========  =========  ============  =============================
r05         +0.039    0          48,428        trig stage 4 into stage 5
r06         -0.003    -0.003     48,322        forwarding into FMA stage 2
==========  ========  =========  ============  =============================

The scan wires cost 0.04 ns on the worst path, which stays well within the
5% (0.435 ns) that placement is held to, and shift mode kept +3.952 ns. The
crossings check of sign-off, run with --only on this database, passed in func
and bist with the new [[crossing]] entries (15 of 15 items); the static and
"other" entries (scan_en, MBIST status, rst_n in SCAN_MODE, trst_n) rest on
their written reasons and are not verified by the tool.
