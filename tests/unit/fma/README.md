# FP unit testbench

The testbench `wg_fma_tb.sv` drives `wg_fma` with one operation per cycle from a
vector file and compares the result and the flags of every operation three
cycles later, when `out_valid` is high. About one cycle in eight is a bubble
with random operands, and `out_valid` must stay low for it.

The vectors come from `gen_vectors.py`, whose reference model computes each
result exactly with `fractions.Fraction` and rounds it to binary32 under the
requested mode. It uses no floating-point library.

## Running

```
make -C tests/unit/fma
```

The vector file, the Verilator objects and `test.log` are written under
`/var/cache/wigeon-build/fma/`. The run fails unless every vector is checked
and none differs.

| variable  | default                                | use                               |
|-----------|----------------------------------------|-----------------------------------|
| `RANDOM`  | 200000                                 | number of random vectors          |
| `SEED`    | 1                                      | generator and bubble seed         |
| `BUILD`   | `/var/cache/wigeon-build/fma`          | output directory                  |
| `RTL`     | `../../../rtl`                         | directory holding `wg_fma*.sv`    |
| `VECTORS` | `$(BUILD)/vectors.txt`                 | vector file                       |

## Vector format

Each line holds seven hexadecimal fields separated by spaces.

| field  | meaning                                   |
|--------|-------------------------------------------|
| op     | `in_op` code of the operation             |
| rm     | resolved rounding mode (0 RNE to 4 RMM)   |
| a b c  | operands `in_a`, `in_b`, `in_c`           |
| result | expected `out_result`                     |
| flags  | expected `out_flags`, {NV, DZ, OF, UF, NX} |

Operands that an operation does not read are often random, so that the unit
is also checked for ignoring them.

## Reference rules

The model follows the RISC-V F extension. The rules that are easy to get wrong
are these:

* Tininess is detected after rounding, and UF is raised only when the result
  is also inexact.
* Every NaN result is 0x7FC00000. NV is raised by a signalling NaN operand, by
  infinity times zero (even when the addend is a quiet NaN) and by the sum of
  infinities of opposite sign.
* An exact zero sum of operands with opposite signs is +0, or -0 in RDN. FMUL
  keeps the sign of its zero product in every mode.
* FEQ raises NV only for a signalling NaN, FLT and FLE for any NaN. FMIN and
  FMAX return the other operand when one is NaN, and -0 orders below +0.
* Out-of-range and NaN converts to integer return the saturated value with NV
  and without NX. A negative value that rounds to zero converts to 0 in
  FCVT.WU.S with NX only.

## Vector sets

The directed set pairs 46 special operands (both zeros, subnormals, the
normal limits, infinities, quiet and signalling NaNs, and the convert bounds
2^31, -2^31 and 2^32) for FADD, FSUB, FMUL and the comparison, min/max,
sign-injection and class operations. The arithmetic pairs are run in all five
modes. It also holds triples for the fused forms, conversion boundaries
(0.5, -1, 2^31, 2^32 and their neighbours, and integer limits), and ties for
RNE and RMM.

The random set mixes uniform bit patterns with biased ones. These include
addends within a few ulps of the negated product (massive cancellation),
products near and below the subnormal range, additions of nearly equal
magnitudes, and float-to-integer converts around the 32-bit limits.
