r16: every fix since r14, started
=================================

r16 carries every fix committed after r14: the ECO's chain removal and
macro clock stage placement, held cells kept FIRM in route and ECO, the
strap-bridge vias beside pdngen's, SCAN_MODE on the system reset, the
clk-synchronized scan-out select and the reworked tree stage. ``make
signoff`` started in a fresh clone at ``381d768`` with an empty build
folder. The session ended during its route stage, so the run was stopped
there. Its build folder keeps the stages before it, but ``2ffe90a``, a
tidying commit after it, changes the scan, tree and shared stage scripts,
so a restart at the current commit runs again from the scan stage.

===============  ==============================================================
stage            figures
===============  ==============================================================
synthesis        39,736 logic cells, 4,283 flops (the two scan-out select
                 flops added), 153 clock gates
power grid       63 of 63 VDD and 67 of 67 VSS straps on the core ring and on
                 a pad rail
placement        48,279 cells, 657,404 um2; func setup +0.029 ns; 274 cells
                 held
clock tree       2,425 clock buffers (2,957 in r14), 962 balancing; trunk of
                 35 buffers to the 147 root gates; -0.073 ns setup and
                 +0.030 ns hold at fast after repair; 322 hold cells
===============  ==============================================================

Clock report on the tree stage's database (placement estimate)::

    corner mode    sinks  gates macros   first insertion    skew    regs   macro
    slow   func     4256    147     12   1.113     2.758   1.644   0.249  +0.070
    slow   shift    4384    150     12   1.113     2.825   1.712   0.317  +0.070

r14's tree stage read 3.626 ns of insertion on the same estimate. The
always-running buffers (the trunk and the free-running gate's tree, with
the gates and the free-running flops) read 0.905 and 1.258 mW on the
default activity, against 1.913 and 1.643 mW for r13's tree. No gate-level
power, routing or sign-off has been run on r16.
