r02: trial placement and the divider's operand path
===================================================

The first placement of the whole chip (four data banks, RTL of about 06:35,
before commit ``461d133`` landed the final pipeline) ran the flow to
``3_place.odb`` with repair at the slow corner, 0.25 ns setup uncertainty and
5% derates. Timing was read with placement parasitics by ``make check-flow``.

Worst paths in func (bist gave the same five)::

    -1.007  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q -> u_core.u_cpu.u_div.divisor[22]$_DFF_P_/D
    -0.975  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q -> u_core.u_cpu.u_div.remainder[22]$_DFF_P_/D
    -0.950  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q -> u_core.u_cpu.u_div.remainder[21]$_DFF_P_/D
    -0.932  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q -> u_core.u_cpu.u_div.divisor[23]$_DFF_P_/D
    -0.927  u_core.u_cpu.u_execute.e_fwd_a[0]$_DFF_PN0_/Q -> u_core.u_cpu.u_div.exponent[3]$_DFF_P_/D

Every failing path started at the execute-stage forwarding select and ended
in the divider's first registers. The path ran through the forwarding mux
(about 1.5 ns with its fan-out buffers), the operand classification and the
five-level normalizer of a subnormal dividend, then the acceptance mux, about
9 ns in all. repair_timing had strung rebuffer chains onto it and could not
recover it.

The divider's schedule had one free step, so the fix registers the raw
operands in E and moves classification and normalization into the next step
(commit ``0dd196e``). The latency stays 18 cycles, and the divider's unit
bench passes 40,000 vectors, cycle-exact.

=========  ===========  ==========  =================
run        WNS (ns)     TNS (ns)    worst endpoint
=========  ===========  ==========  =================
r02        -1.007       -33.995     u_div.divisor[22]
r03        see r03      see r03     see r03
=========  ===========  ==========  =================

check_setup also reported 125 SPI-domain flops reached by both clk and
spi_sck, although the test clock mux's select is held at 0 by case analysis.
Sign-off's own constrained check passed on the same database; the cause was
not found.
