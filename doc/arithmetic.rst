.. ===========================================================================
.. arithmetic.rst
.. Bit-exact definition of the GEMV arithmetic
.. ===========================================================================

==========================
Tilapia-GEMV arithmetic
==========================

1. Number formats
=================

Weights and activations are BF16 values with a sign bit ``s``, an 8-bit
biased exponent ``e`` (bias 127) and a 7-bit fraction ``f``. Results are
IEEE 754 binary32 (FP32) values. Every result is defined bit-exactly by this
section, and the reference model (``model/gemv_model.py``) follows it.

The classes of a BF16 input are given in the table below.

========  ===================  ===============================================
Class     Encoding             Treatment
========  ===================  ===============================================
Zero      e = 0                zero, whatever the fraction and sign (subnormal
                               inputs are flushed)
Normal    1 <= e <= 254        significand M = 128 + f, value M * 2^(e-134)
Infinity  e = 255, f = 0       signed infinity
NaN       e = 255, f != 0      NaN
========  ===================  ===============================================

2. Products
===========

Each lane multiplies one weight by one activation. For two normal inputs the
product is exact:

* sign ``sp = sa xor sb``;
* exponent sum ``pe = ea + eb`` (9 bits, 2 to 508);
* significand ``P = Ma * Mb`` (16 bits, 2^14 <= P < 2^16).

Its value is ``(-1)^sp * P * 2^(pe - 268)``. A product with a zero input is
zero. The special cases follow IEEE 754: a NaN input, or infinity times
zero, gives NaN, and infinity times a normal value or infinity gives an
infinity of sign ``sp``.

3. Beat sum
===========

The sixteen products of one beat of one row are summed in fixed point,
aligned to the largest exponent sum among the beat's normal products.

1. ``E`` is the largest ``pe`` of the beat's products that are neither zero
   nor special. If there is none, the finite part of the beat is zero.
2. Each such product is shifted right by ``d = E - pe`` after 8 zero bits are
   appended, and truncated toward zero to a 24-bit magnitude:
   ``A = floor(P * 2^8 / 2^d)`` for ``d < 24``, and ``A = 0`` otherwise.
3. The magnitude takes the product's sign, ``T = -A`` where ``sp = 1``, so
   that truncation is always toward zero. Zero and special products give
   ``T = 0``.
4. The sixteen values of ``T`` are added exactly in 29-bit two's complement,
   ``S = sum(T)``. No overflow is possible, since ``|S| <= 16 * (2^24 - 1)``.

The finite beat value is ``V = S * 2^(E - 276)``.

Special products decide the beat where present: any NaN product, or
infinite products of both signs, make the beat NaN. Otherwise any infinite
product makes the beat an infinity of that sign. The finite part ``S`` is then
ignored.

4. Row accumulation
===================

Every row has its own FP32 accumulator ``acc``, which is +0 before the row's
first beat (column beat 0). After each beat:

* if ``acc`` or the beat is NaN, or they are infinities of opposite signs,
  ``acc`` becomes NaN;
* otherwise, if either is infinite, ``acc`` becomes that infinity;
* otherwise ``acc`` becomes ``round(acc + V)``, where the sum is exact and
  ``round`` is defined below.

``round(x)`` rounds the exact value ``x`` to a 24-bit significand with
round-to-nearest, ties to even, and an unbounded exponent. It then returns:

* +0 where ``x = 0``;
* an infinity of the sign of ``x`` where the rounded magnitude is at least
  2^128;
* +0 where the rounded magnitude is below 2^-126 (results are flushed, never
  subnormal);
* the FP32 encoding of the rounded value otherwise.

A NaN result is always written as the canonical ``0x7FC00000``. The row's
result is ``acc`` after column beat 255.

5. Hardware mapping
===================

The pipeline stages that carry these steps are listed below. The stage
number counts clock edges from the bank port register.

======  ====================  =========================================
Stage   Unit                  Work
======  ====================  =========================================
1       ``vector_store``      weight and vector word meet
2 - 3   ``bf16_multiplier``   class decode, sign, exponent sum, 8 x 8
                              significand product
4 - 5   ``product_align``     largest exponent, shift, truncate, negate
6 - 7   ``adder_tree``        16-input carry-save tree, Ladner-Fischer
                              carry-propagate adder
8       ``fp32_accumulator``  leading-zero count, normalize ``S``
9 - 10  ``fp32_accumulator``  add to the row's accumulator, round
======  ====================  =========================================

Rows A and B of a pair alternate beat by beat, so each accumulator is read
two cycles after it was last written. The two-stage add of stages 9 and 10
is therefore a two-cycle loop with one accumulator for each row.
