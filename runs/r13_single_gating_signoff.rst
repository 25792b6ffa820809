r13: one level of clock gating, the closure changes, built clean
===============================================================

r13 is the first run with the closure changes of this round: one level of
clock gating between the root and every register, the frozen outline as fixed
figures, capture and PWM registers placed by query, the I/O supplies and pad
straps joined, the inferred gates' test enable on scan_en, and the glitch-free
output holds. ``make signoff`` started in a fresh clone at ``948c5b9`` with an
empty build folder.

The clone was moved forward twice while the route stage ran, each time to a
commit that changes no input of the stages already run or running (both
checked with ``git diff --stat``): ``5adac22`` (``flow/eco.tcl`` and
documents) and ``59c188d`` (the bench's host run and its program). Make had
not reached the ECO's stamp, so the ECO took the moved files, as a clean run
at ``59c188d`` would have.

Flow up to routing
------------------

===============  ==============================================================
stage            figures
===============  ==============================================================
synthesis        39,269 logic cells, 4,281 flops, 153 clock gates (57 inferred
                 gates folded under their root gate, 79 moved up from the new
                 free-running gate)
floorplan        core 1,338.24 x 1,338.12 um and die 2,200 um as fixed figures;
                 51.78% utilization
placement        47,983 cells, 656,884 um2; func setup +0.003 ns; 274 capture
                 and PWM cells held, every A_DOUT net 40 to 54 um (10 to 12 fF)
clock tree       2,957 clock buffers; -0.191 ns setup (recovery from the core
                 reset synchroniser to ADC lane registers) and +0.041 ns hold
                 after repair; 459 hold cells
global route     no overflow; -1.572 ns before and -0.091 ns after repair;
                 175 antenna nets, 6 after repair
detailed route   0 router violations, 1 antenna net
===============  ==============================================================

Clock report on the routed database (route stage, before the ECO)::

    corner mode    sinks  gates macros   first insertion    skew    regs   macro
    slow   func     4254    147     12   1.586     3.496   1.910   0.459  -0.144
    typ    func     4254    147     12   1.003     2.197   1.194   0.266  -0.059
    fast   func     4254    147     12   0.674     1.478   0.804   0.206  -0.020
    FAIL func: u_core.u_imem0.u_macro/A_BIST_CLK -0.144 ns from its flops

Insertion is 0.004 ns inside its limit, against 3.323 ns on r12, and one
macro's BIST clock pin arrives 0.144 ns before its flops (limit 0.1 ns).

ECO, first attempt
------------------

The ECO repaired setup from -1.390 ns to +0.125 ns and then hold at a 0.1 ns
margin, which found 995 endpoints (mostly scan inputs in shift at fast) and
inserted 919 hold buffers. Detailed routing of every net converged to 0
violations in 33 minutes, but the first antenna repair (78 diodes) left the
router with congested guides::

    [INFO GRT-0015] Inserted 78 diodes.
    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 367 DRT-0352

Make stopped with no final database after 67 minutes of ECO. The margin went
back to the route stage's 0.05 ns (r12's ECO added 117 hold cells with it) in
``12bb823``, and ``make signoff`` was started again in the same clone at that
commit, which reuses synthesis to routing by their inputs' content.

The incremental reroute that this round first wrote was tried once on r12's
database and read the kept wires back as 480,307 violations in its first
optimization pass, as r08's trial did; the ECO reroutes every signal net
again.

Restart and a naming fault
--------------------------

The restarted ECO (hold margin 0.05 ns) inserted 141 hold buffers, against
919 at 0.1 ns, and was stopped in detailed routing once the fault below was
found. A gate-level power run on the routed
database, started meanwhile to measure the new clock structure, stopped in
Verilator::

    %Error: netlist.v:271826:39: Found definition of 'u_pad_pwm1_wh_drive' as a CELL but expected a variable

Placement named each PWM pad buffer and its output net alike, so the written
netlist declares 24 names twice. Every netlist that sign-off and the project
scripts simulate from r13's database has the fault, so r13's gate-level,
power and scan figures cannot be taken. The nets are named with a ``_net``
suffix from ``flow/place.tcl`` on; the layout must be built again from
placement to carry it. Nothing of r13 was measured by sign-off.

``doc/placement.png`` is r13's placement: the capture registers stand in
the rows put back in the channels between each pair of macros, under the
A_DOUT pins. ``doc/layout.png`` is still r12's routed layout.
