Linearizer
==========

The linearizer turns a pixel's closed sum into a dead-time corrected,
dark-subtracted 16-bit count. It inverts the paralyzable dead-time model

.. math::

   y = x e^{-x}, \qquad y = S a, \qquad x = N a

where S is the closed sum, N the true count and a the pixel's dead time per
count, taken from the trim table entry. A piecewise-linear seed of x is refined
by two Newton steps, the count x/a is formed by a multiplication with the
stored 1/a, and the temperature-scaled dark count is subtracted. Every step
below is exact integer arithmetic, and the reference model
(``model/linearizer.py``) computes the same bits as the RTL.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Format
     - Value
   * - ``in_sum`` (S)
     - 21
     - unsigned integer
     - closed sum, 0 to 2,097,151
   * - ``in_a`` (A)
     - 32
     - unsigned, 38 fraction bits
     - a = A / 2^38
   * - ``in_inv_a`` (B)
     - 32
     - bits 23:0 unsigned, 4 fraction bits
     - 1/a = B[23:0] / 16
   * - ``in_dark_rate`` (D)
     - 11
     - unsigned integer
     - dark counts per frame at the reference temperature
   * - ``in_temp_scale`` (T)
     - 16
     - unsigned, 12 fraction bits
     - dark scale factor T / 4096, 0 to 15.9998
   * - ``out_result``
     - 16
     - unsigned integer
     - corrected count, 0 to 65,535
   * - ``out_clamp``
     - 1
     -
     - the closed sum lies beyond the peak of the curve

The host writes one trim entry as a 64-bit configuration word, with A in bits
31:0 and B in bits 63:32. Bits 31:24 of B are not used and should be written
as 0.

Range of a
~~~~~~~~~~

The formats cover 2^-20 <= a < 2^-6 (9.5e-7 to 0.0156 per count). Over that
range the sum at the peak of the curve, 1/(e a), lies between 24 and 385,000
counts, so every pixel can reach the peak with a 21-bit sum. At a = 2^-20, A
still has 18 significant bits, and B = round(2^42 / A) is limited to
2^24 - 1. The stored B should be the rounded reciprocal of the stored A.
Smaller values of a give correct but saturated results for all but small
sums.

The arithmetic needs no more than these widths. Since N = x/a and N >= S,
only x <= 1 matters. With x in units of 2^-24, one unit of x is at most 1/16
of a count at the smallest a. B needs 4 fraction bits, because x < 1 limits
its rounding error to 1/32 of a count, and 24 bits, because 1/a < 2^20.

Arithmetic
----------

All quantities below are unsigned integers unless stated. ``>>`` is a shift
toward minus infinity, ``~v`` is the bitwise complement within the width of
v, and every intermediate keeps exactly the width given in its row (higher
bits are dropped).

Product and clamp
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Definition
   * - P
     - 53
     - S * A
   * - y_full
     - 39
     - (P + 2^13) >> 14, y in units of 2^-24
   * - clamp
     - 1
     - y_full >= Y_MAX, with Y_MAX = 6,171,736
   * - y
     - 23
     - y_full[22:0]
   * - dark
     - 19
     - (D * T + 2^7) >> 8, dark count in units of 1/16

Y_MAX is floor((1/e - 2^-16) * 2^24), 256 units below the peak at 6,171,992.2.
The largest root below the threshold is x = 0.99092, which keeps 1 - u at or
above 2^-7 in both Newton steps.

Seed
~~~~

The seed table has 64 segments of the y axis. Segments 0 to 45 are 2^-7 wide
and cover y below 46 * 2^-7 = 0.359375. The root is steep near the peak, so
the last two coarse widths are split into 18 segments of 2^-11 (indices 46 to
63), the last one ending at Y_MAX.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Definition
   * - fine
     - 1
     - y[22:18] == 5'b10111
   * - index
     - 6
     - fine ? (46 + y[17:13]) mod 64 : y[22:17]
   * - f
     - 8
     - fine ? y[12:5] : y[16:9]
   * - x0
     - 24
     - SEED_C0[index] + SEED_D[index] * f

Each segment's line is the chord of the root over the segment, lowered
until it touches the root, so it lies at or below the root everywhere on the
segment. Segment 0 uses the tangent x0 = y instead, since x >= y. SEED_C0 (24
bits, units of 2^-24) is rounded down, and so is SEED_D (13 bits, the rise
over the segment in units of 2^-16). A seed at or below the root keeps u at or
below the root, at most 0.991, in the first step. The error sweep below shows
that 1 - u stays at or above 2^-7 in both steps for every y.

Newton step
~~~~~~~~~~~

Each step maps x to x' = u (1 - x) / (1 - u) with u = y e^x. The map has the
root as a fixed point and zero derivative there, so the error is squared in
every step. Both steps have the same structure and differ only in the size of
their tables.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Definition
   * - i, f
     -
     - i = x[23:24-EI], f = the FE bits of x below i
   * - e
     - 24
     - EXP_BASE[i] + ((EXP_DELTA[i] * f + 2^(FE-1)) >> FE), e^x in units of 2^-22
   * - u
     - 24
     - (y * e + 2^21) >> 22
   * - v
     - 24
     - ~u, which is 1 - u - 2^-24
   * - k
     - 3
     - number of leading zeros of v[23:17], 7 when all are zero
   * - m
     - 24
     - v << k, normalized to [0.5, 1)
   * - j, g
     -
     - j = m[22:23-RI], g = the FR bits of m below j
   * - r
     - 24
     - REC_BASE[j] - ((REC_DELTA[j] * g + 2^(FR-1)) >> FR), 1/m in units of 2^-22
   * - w
     - 24
     - ~x, which is 1 - x - 2^-24
   * - p
     - 48
     - u * w
   * - ps
     - 24
     - ((p << k) + 2^23) >> 24
   * - x'
     - 24
     - (ps * r + 2^21) >> 22

Here 1/(1 - u) is formed as 2^k / m, and the factor 2^k is applied to
u (1 - x) before the last product, which keeps ps in [0, 1) and its
relative precision high when 1 - u is small.

.. list-table:: Table sizes
   :header-rows: 1

   * - Step
     - EI (e^x entries)
     - FE
     - EXP_DELTA bits
     - RI (1/m entries)
     - FR
     - REC_DELTA bits
   * - 1
     - 6 (64)
     - 12, x[17:6]
     - 18
     - 6 (64)
     - 12, m[16:5]
     - 17
   * - 2
     - 8 (256)
     - 16, x[15:0]
     - 16
     - 8 (256)
     - 15, m[14:0]
     - 15

The first step only has to bring the seed close enough for the second to
square its error, so its tables are small and its interpolation operands are
truncated. The second step sets the accuracy, and its 256-entry tables keep
the interpolation error of e^x below 2^-20 and that of 1/m below 2^-19.

Table contents
~~~~~~~~~~~~~~

Entry i of an e^x table covers x_a = i/2^EI to x_b = (i+1)/2^EI. EXP_DELTA is
round((e^x_b - e^x_a) * 2^22) and EXP_BASE is the value at x_a of the chord,
lowered by half of the chord's largest distance above e^x on the segment, then
rounded to the nearest unit of 2^-22. The reciprocal tables are built in the
same way for 1/m on m_a = 1/2 + j/2^(RI+1) to m_b = m_a + 2^-(RI+1), with
REC_DELTA = round((1/m_a - 1/m_b) * 2^22). Every table is computed with
50-digit decimal arithmetic by ``model/linearizer.py``, and
``model/gen_lin_tables.py`` writes them to ``rtl/dtl_lin_tables_pkg.sv``.

Count and result
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Definition
   * - count
     - 24
     - (x2 * B[23:0] + 2^23) >> 24, N in units of 1/16
   * - difference
     - 25, signed
     - count - dark
   * - rounded
     - 21, signed
     - (difference + 8) >> 4
   * - out_result
     - 16
     - 65,535 if clamp or rounded > 65,535, 0 if rounded < 0, rounded otherwise
   * - out_clamp
     - 1
     - clamp

The count is carried to 2^20, beyond full scale, so that a dark count of up
to 32,752 can be subtracted from a count above 65,535 before saturation.

Clamped pixels
~~~~~~~~~~~~~~

A pixel with y_full >= Y_MAX gives 65,535 and raises ``out_clamp``. This
includes every sum at or beyond the peak (S a >= 1/e), and sums up to 2^-16
below it, where one count of S moves the result by several hundred counts. At
a >= 2^-20 the largest sum, 2,097,151, always clamps, because S a >= 2. A
pixel whose count saturates without reaching the threshold gives 65,535 with
``out_clamp`` low.

Pipeline
--------

``dtl_linearizer`` takes one pixel per cycle and never stalls. A pixel whose
``in_valid`` is sampled at a clock edge appears on ``out_result`` and
``out_clamp``, with ``out_valid`` asserted, ``LIN_LATENCY`` = 29 edges later
(``dtl_pkg``). Only the valid bits are reset (synchronously, by ``rst_n``),
and every data register loads only when its stage holds a pixel.

.. list-table::
   :header-rows: 1

   * - Stages
     - Work
   * - 1 to 2
     - P = S A and the dark count
   * - 3
     - clamp compare and seed lookup
   * - 4
     - x0
   * - 5 to 15
     - first Newton step
   * - 16 to 26
     - second Newton step
   * - 27 to 28
     - count
   * - 29
     - dark subtraction, rounding, saturation

Inside a Newton step, stage 1 reads the e^x table, stages 2 and 3 interpolate
it, stages 4 and 5 form u, stage 6 normalizes 1 - u, stage 7 reads the 1/m
table, stages 8 and 9 interpolate it, and stages 10 and 11 form x'. The
product u (1 - x) is formed in stages 6 and 7 and shifted by k in stage 8.
Every multiplier takes two stages. The first forms the products of one
operand with slices of the other, so that no stage holds a full-width
carry-propagate multiplication, and the second adds them with the addend and
the rounding constant and keeps only the bits in use.

Error bound
-----------

The reference is the exact inverse for the stored A, with a = A/2^38 and
exact 1/a:

.. math::

   N_{exact} = \min(65535, \max(0, W(S a)/a - D T / 4096))

where W is the principal root of W e^-W = y. The error is
out_result - N_exact for every pixel that is not clamped. Near the peak the
inverse is steep, and its slope

.. math::

   \frac{dN}{dS} = \frac{e^x}{1 - x}

gives the counts of result per count of sum. The bound is

.. math::

   |out\_result - N_{exact}| \le 1 + \frac{1}{16} \frac{dN}{dS}

which is within 1 LSB for small x and within 1/16 of a count of the closed
sum near the peak. It holds with 2^-20 <= a < 2^-6 and any D and T.

``python3 model/lin_sweep.py --pixels 1000000 --seed 1`` measured it. The
command runs every y below Y_MAX (6,171,736 values) through the seed and both
steps, and 1,000,000 random pixels end to end, with log-uniform a and sums
spread over the whole range of x and of the result. It reported:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - seeds above the root
     - 0 of 6,171,736
   * - largest k (smallest 1 - u)
     - 6 (1 - u >= 2^-7)
   * - relative error of x, x < 0.5
     - 4.0e-6
   * - relative error of x, 0.8 <= x < 0.9
     - 1.07e-5
   * - relative error of x, 0.9 <= x < 0.991
     - 1.09e-4
   * - largest absolute error, x <= 0.5
     - 0.73 LSB
   * - largest (error - 1) / (dN/dS)
     - 0.036
   * - pixels outside the bound
     - 0

At small x the error of x is at most a few units of 2^-24, which is under 0.3
of a count at a = 2^-20. The behaviour at the edges is:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - S a = 1/e, or above
     - 65,535, clamp
   * - y_full = Y_MAX
     - 65,535, clamp
   * - y_full just below Y_MAX (x = 0.99)
     - within the bound, about 4 counts at dN/dS = 250
   * - S = 2,097,151, a >= 2^-20
     - 65,535, clamp
   * - a = 2^-6 - 2^-38
     - error below 1 LSB up to S = 23 (result 51), clamp from S = 24
   * - a = 2^-20
     - saturates at x = 0.0625, error below 1 LSB below it
   * - D T > count
     - 0

The test vectors (``tests/cases/linearizer_vectors.hex``, written by
``model/gen_lin_vectors.py``) hold these cases for several values of a, the
sums on either side of Y_MAX and of the peak, the smallest and largest sums,
saturation on both sides of full scale, a B word with its unused bits set, and
3,000 random pixels.
