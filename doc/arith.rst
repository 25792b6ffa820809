Arithmetic units
================

These notes describe the trig unit ``wg_trig`` and the divider ``wg_div``.
Both write through the register file's second port. The Python functions
``fsin``, ``fcos`` and ``fatan`` in ``model/trig.py`` follow the trig
algorithm bit for bit, and ``model/tables.py`` generates the table contents
that the host loads.

Trig unit
---------

FSIN and FCOS reduce the radian input to a phase in quarter turns, fold it
into the first quadrant and interpolate a quarter-wave sine table. FATAN
interpolates an arctangent table over a ratio magnitude of 0 to 1. Each
table has 256 segments, and each entry holds a value, a slope and a
curvature for its segment. The unit accepts one operation per cycle and
every result, special values included, is valid in cycle E+7.

Table entries
~~~~~~~~~~~~~

======  =====  ==========  ===================================================
field   bits   LSB         contents
======  =====  ==========  ===================================================
c0      47:23  2^-25       f at the segment start, rounded
c1      22:6   2^-24       slope over the segment, unsigned
c2      5:0    2^-21       curvature over the segment, unsigned, subtracted
======  =====  ==========  ===================================================

For segment i the generator takes f at t = 0, 1/2 and 1 (with
v = (i + t) / 256). It rounds c0 = f(0) and c2 = -(2 f(0) - 4 f(1/2) + 2 f(1))
to their LSBs, then picks c1 so that c0 + c1 - c2 meets f(1). In the last
sine segment c1 is rounded up, so the end of the quarter wave clamps to
exactly 1.0. The sine table holds f(v) = sin(v pi / 2) and the arctangent
table f(v) = atan(v). The host writes each table as 256 entries of 12 hex
digits (``write_hex``).

Reduction
~~~~~~~~~

The input has significand m (24 bits, hidden bit included) and biased
exponent b. The constant 2/pi is held to 31 fraction bits (1367130551) in
11 signed digits at bit positions 0-, 3-, 6-, 9+, 14-, 16+, 18-, 23-, 25+,
28+ and 30+. The product P keeps bits 54:16 of m x 2/pi, and each digit's row
m x 2^k is truncated below bit 16 before the rows are summed::

    P = sum over digits of  sign_k x floor(m x 2^k / 2^16)
    s = 182 - b
    W = floor(P x 2^16 x 2^25 / 2^s) mod 2^26       (W = 0 unless 0 <= s <= 79)

W is the phase in quarter turns with 24 fraction bits. Its top two bits are
the quadrant q and the rest is the phase u. FCOS adds 1 to q. In odd
quadrants the position is v = 2^24 - u, otherwise v = u.

For FATAN, P is m x 2^15 and the same window gives v = floor(abs(x) x 2^24).
A ratio of magnitude 1.0 or more, infinity included, is replaced by exactly
1.0 (v = 2^24).

The reduction is exact integer arithmetic over the whole exponent range, so
the result for any input is defined by these formulas. Only the error of the
31-bit constant grows with abs(x). Above 2^10 the accuracy falls off, and from
2^56 upwards the phase is zero (sine gives a signed zero, cosine 1.0).

Interpolation
~~~~~~~~~~~~~

The position v (25 bits) selects the segment and the fraction. When v is
exactly 2^24 (1.0) the segment is 255 and the fraction is 1.0, so neither
FATAN(1.0) nor a quadrant end wraps to segment 0.

===========  ==============================================================
quantity     definition
===========  ==============================================================
index        255 if v = 2^24, else v[23:16]
T            65536 if v = 2^24, else v[15:0] (LSB 2^-16)
square       floor((T >> 5)^2 / 2^11) (LSB 2^-11)
total        (c0 << 16) + ((T x c1) << 1) - ((c2 x square) << 9), mod 2^42
Y            2^27 if total bit 41 is set, else total >> 14 (LSB 2^-27)
===========  ==============================================================

Y is converted to FP32 with round to nearest even, whatever frm holds. A zero
Y gives a zero of the result's sign. The sign is the input's for FATAN,
sign XOR q[1] for FSIN, and q[1] after the increment for FCOS. Note that
sin(+0) = +0 and sin(-0) = -0, while cos(pi/2) rounds to -0 because the FP32
value of pi/2 lies above the true one.

Pipeline
~~~~~~~~

=====  ====================================================================
cycle  work
=====  ====================================================================
E      unpack, signed-digit rows and carry-save tree, low 20 bits of P
E+1    high bits of P, window shift by a multiple of 8
E+2    fine shift, quadrant and fold, table address and enable
E+3    table access, square of the fraction
E+4    entry select, polynomial tree, low 28 bits of the sum
E+5    high bits of the sum, clamp, normalize
E+6    round and pack, special results
E+7    out_valid, out_result, out_flags, out_rd
=====  ====================================================================

The table address is driven in E+2 from the E+1 registers through the fold
logic, and the wrapper's capture register gives the entry in E+4. The clock
enables (``sin_clk_en``, ``atan_clk_en``) come from flops set in E+1 and held
for E+2 and E+3. Only the table that the operation needs is enabled.

Host access
~~~~~~~~~~~

The host reaches the tables only while the core is halted, so no operation
is in flight. A request is made to the macro in its own cycle (address and
enable are muxed from ``host_index`` and ``host_req``), and the read data
returns in ``host_rdata`` with ``host_rvalid`` two cycles later. A write
stores a whole 48-bit entry. Because the access is made in the request
cycle, ``host_req`` is ORed into the clock enables, so it must come straight
from a flop in the host port.

Special cases
~~~~~~~~~~~~~

===================  ====================================  =====
input                result                                flags
===================  ====================================  =====
FSIN, FCOS of inf    canonical NaN 0x7FC00000              NV
any NaN              canonical NaN                         NV if signalling
FATAN, abs(x) > 1    +-atan(1.0), as for x = +-1.0         none
FATAN of +-inf       +-atan(1.0)                           none
zero                 FSIN and FATAN +-0, FCOS 1.0          none
===================  ====================================  =====

The trig unit never raises DZ, OF, UF or NX.

Accuracy
~~~~~~~~

The absolute error budget is 2^-18. The errors below are the maximum
differences between the model and the double-precision library function,
measured by ``tests/unit/trig/accuracy.py``.

=========  ====================================================  =========
function   inputs                                                max error
=========  ====================================================  =========
sin        grid step 3 x 2^-16 quarter turns, abs(x) < 2 pi      2^-22.5
cos        same grid                                             2^-22.6
sin        200,000 random, abs(x) <= 2^10                        2^-21.9
cos        200,000 random, abs(x) <= 2^10                        2^-21.9
atan       grid step 5 x 2^-20 and 200,000 random, abs(x) <= 1   2^-22.8
=========  ====================================================  =========

The error at large abs(x) comes from the 31-bit constant (about 2^-23.7 phase
error at 2^10). Near the table the quantization of c0, c1 and c2 and the
truncations in the square and the tree dominate. Small results are fixed
point with an LSB of 2^-27, so their relative error is large (sin of 1e-9
returns a signed zero).

Divider
-------

The divider computes FDIV.S and FSQRT.S one operation at a time with a
radix-4 digit recurrence. The partial remainder is kept non-redundant and
never negative. In each iteration three trial subtractions for the digits 1,
2 and 3 run in parallel, and the largest digit whose trial is not negative
is taken (digit 0 keeps the shifted remainder). Twelve iterations give 24
bits after the leading 1, which is the 23 fraction bits and a guard bit. A
nonzero final remainder is the sticky bit.

========  ============================  =====================================
quantity  division                      square root
========  ============================  =====================================
operand   X = ma or 2 ma (X/D in 1..2)  X = 2 ma or 4 ma (even exponent)
start     Q = 1, R = X - D              S = 1, R = X[25:24] - 1
partial   4R                            16R + next 4 radicand bits
digit q   4R - qD                       16R + bits - (8Sq + q^2)
subtract  D, 2D, D + 2D                 8S+1, 16S+4, (8S+1) + (16S+8)
result    Q in 2^24 .. 2^25             S in 2^24 .. 2^25
========  ============================  =====================================

Both recurrences share the remainder, the quotient register (which holds
the root for FSQRT.S) and the three adders. For the square root the divisor
register holds the radicand bits still to be consumed. Each trial adder is
split into carry-select halves at bit 15 to fit the cycle.

Stages and latency
~~~~~~~~~~~~~~~~~~

``write_in`` counts the cycles to the write. It is 31 when the divider is
idle, 17 in the cycle after E and 0 in the write cycle E+18. ``busy`` is
high from E+1 to E+18, so the next operation can enter E in E+20.

=========  ========  =========================================================
cycle      write_in  work
=========  ========  =========================================================
E          31        classify, special result, normalize the dividend
E+1        17        normalize the divisor
E+2        16        compare X with D, first remainder, exponent
E+3..E+14  15..4     twelve radix-4 iterations
E+15       3         sticky, shift right for a subnormal result, tininess
E+16       2         (wait)
E+17       1         round under in_rm, pack, overflow, flags
E+18       0         out_valid, out_result, out_flags, out_rd
=========  ========  =========================================================

Subnormal operands are normalized first, so the recurrence always sees a
leading 1. The single normalizer serves the dividend in E and the divisor in
E+1. For a result exponent below the normal range the quotient is shifted
right before rounding and the shifted-out bits join the sticky bit.
Tininess is detected after rounding, as RISC-V requires. UF is raised only
when the result is also inexact.

Special cases
~~~~~~~~~~~~~

Special operands wait for the same write cycle as every other operation.

==============================  ========================  =====
operands                        result                    flags
==============================  ========================  =====
NaN operand                     canonical NaN             NV if signalling
0/0, inf/inf                    canonical NaN             NV
finite nonzero / 0              inf, sign a XOR b         DZ
inf / finite, inf / 0           inf, sign a XOR b         none
0 / nonzero, finite / inf       zero, sign a XOR b        none
sqrt of negative (not -0)       canonical NaN             NV
sqrt(+-0), sqrt(+inf)           +-0, +inf                 none
overflow                        inf or max finite by rm   OF, NX
==============================  ========================  =====

Verification
------------

The trig testbench loads both tables over the host port, reads them back,
and then checks every result, flag and destination against vectors from
``model/trig.py``, including the exact cycle of ``out_valid``. The divider
testbench checks results and flags against an exact rational reference
(``tests/unit/div/ieee_ref.py``) and checks ``busy``, ``write_in`` and
``out_valid`` in every cycle. Both run with ``run.sh`` in their directories.
