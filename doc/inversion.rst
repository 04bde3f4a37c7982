Inversion engine
================

The inversion engine takes the summed Gram matrix G of one weight group,
adds the group's regularization term lambda to its diagonal and returns the
upper triangle of the inverse of A = G + lambda*I, scaled by a power of two.
The slices only need the direction of the inverse, so the scale is dropped
and the ten complex mantissas are the whole result.

We factor A as U^H D U, with U unit upper triangular and D diagonal, and then
form the inverse by back substitution from the bottom right corner. Every
value is an integer. The matrix is first scaled by a power of two so that
its largest component fills 24 bits. Each pivot gets a reciprocal in
floating point (a 23-bit mantissa and an exponent), and the exponents are
carried into the shifts of the products that use them. One 24 x 24 bit
multiplier with a 56-bit accumulator does all the arithmetic, one product
per cycle, and a restoring divider forms the reciprocals alongside.

Notation
--------

All quantities are signed integers unless stated otherwise.

- ``x << n`` is x times 2^n, and ``x >> n`` is floor(x / 2^n), which is an
  arithmetic shift right.
- ``bitlen(x)`` for x >= 0 is the number of bits of x, with bitlen(0) = 0.
- ``wrap(x)`` reduces x to 56-bit two's complement, that is
  ((x + 2^55) mod 2^56) - 2^55.
- ``sat(x)`` clamps x to [-2^23, 2^23 - 1].
- ``R_w(S)`` is sat(wrap(S) >> w). Every stored result of the factorization
  and of the inverse is R_w of an exact sum S, with w = 22, 23 or 24.

The accumulator adds every term modulo 2^56, so the order of the terms does
not change R_w. A term may pass the 56-bit range on its way. Only the final
sum matters, and for positive definite inputs it stays far inside the range.

Elements are numbered e = 0 to 9 in row-major order of the upper triangle.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
e      0      1      2      3      4      5      6      7      8      9
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
(r,c)  (0,0)  (0,1)  (0,2)  (0,3)  (1,1)  (1,2)  (1,3)  (2,2)  (2,3)  (3,3)
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Element (r, c) of G is the sum over antennas of h[r] * conj(h[c]). A lower
element (c, r) is conj of the stored (r, c).

Number formats
--------------

=================  ========  ==========================  ==========================================
Quantity           Bits      Range                       Meaning
=================  ========  ==========================  ==========================================
G component        27        [-2^25, 2^25]               input, as received
lambda             16        0 to 65535                  unsigned, added to each diagonal
a(r,c)             24        max component in            A times 2^s, with 23 fraction bits
                             [2^22, 2^23)
V(r,c), d(j)       24        (-2^23, 2^23)               rows of D U, 23 fraction bits
q(j)               23        [2^22, 2^23 - 1]            1 / d(j) mantissa, 22 fraction bits
e(j)               5         0 to 22                     1 / d(j) exponent
U(r,c)             24        (-2^23, 2^23)               U times 2^(22 - e(r))
B(r,c)             24        [-2^23, 2^23 - 1]           inverse times 2^(20 - E) in scaled units
accumulator        56        two's complement, wraps     exact sum of the chain
M(r,c)             24        max component in            result
                             [2^22, 2^23)
=================  ========  ==========================  ==========================================

Input conditioning
------------------

1. For each diagonal element, the real part becomes re + lambda and the
   imaginary part becomes 0. The received imaginary part is ignored.
2. P is the largest magnitude of a real or imaginary part over the ten
   elements, after step 1.
3. s = 23 - bitlen(P). For inputs in range, s lies in [-3, 23].
4. Each component x becomes a = x << s when s >= 0, and x >> -s otherwise.

The largest component of a then lies in [2^22, 2^23), unless every element
is 0. A positive definite matrix has its largest component on the diagonal,
so as a fraction the largest diagonal lies in [1/2, 1).

Factorization
-------------

V starts as a copy of a. For j = 0, 1, 2, 3 in this order:

1. **Row of U above.** For j > 0, with k = j - 1, and for c = j to 3 (real
   part before imaginary part)::

      U(k,c).re = R_23(V(k,c).re * q(k))
      U(k,c).im = R_23(V(k,c).im * q(k))

2. **Pivot.** With the sum over k = 0 to j - 1::

      S    = (V(j,j).re << 22) - sum_k ((U(k,j).re * V(k,j).re + U(k,j).im * V(k,j).im) << e(k))
      d(j) = R_22(S)

   d(j) is stored in place of V(j,j).re. If d(j) <= 0, the group is
   declared not positive definite and the result is all zeros (see
   Special cases). Nothing else is computed for the group.

3. **Reciprocal.** For d(j) in [1, 2^23 - 1]::

      e(j) = 23 - bitlen(d(j))
      m    = d(j) << e(j)                      (m in [2^22, 2^23))
      q(j) = floor((2^45 - 1) / m)

   The divider computes q(j) by restoring division in 23 steps, one per
   cycle. The remainder starts at 2^22 - 1. In each step the trial value is
   2 * remainder + 1, the next quotient bit is 1 when the trial is at least
   m, and the remainder becomes trial - m in that case and the trial
   otherwise. The 2^45 - 1 numerator keeps q(j) below 2^23 for m = 2^22,
   so the mantissa fits a positive 24-bit operand. The real reciprocal is
   1/d(j) = q(j) * 2^(e(j) - 22) in the scaled units, with a relative error
   below 2^-22.

4. **Rest of the row.** For j = 1 and 2, for c = j + 1 to 3 (real part
   before imaginary part), with the sum over k = 0 to j - 1::

      S.re = (V(j,c).re << 22) - sum_k ((U(k,j).re * V(k,c).re + U(k,j).im * V(k,c).im) << e(k))
      S.im = (V(j,c).im << 22) - sum_k ((U(k,j).re * V(k,c).im - U(k,j).im * V(k,c).re) << e(k))
      V(j,c) = (R_22(S.re), R_22(S.im))

   Row 0 needs no update, so V(0,c) = a(0,c).

Each term is conj(U(k,j)) * V(k,c) in the 45-bit fraction of the
accumulator. For a positive definite A, ``|V(j,c)|`` is at most
sqrt(a(j,j) * d(j)) and 0 < d(j) <= a(j,j) < 1, so V and d fit 24 bits.
Each term is at most sqrt(a(j,j) * a(c,c)) in value, so a sum of up to four
of them needs 45 fraction bits and 4 integer bits, and 56 bits leave a
margin of 7 bits. U needs no clamp, since ``|V| <= 2^23`` and q < 2^23.

Inverse
-------

Let E be the largest of e(0) to e(3). B overwrites V, column by column,
for j = 3, 2, 1, 0. Within a column the diagonal element comes first, then
i = j - 1 down to 0, real part before imaginary part.

**Diagonal.** With the sum over k = j + 1 to 3::

   S      = (q(j) << (e(j) - E + 22)) - sum_k ((U(j,k).re * B(j,k).re + U(j,k).im * B(j,k).im) << (e(j) + 2))
   B(j,j) = (R_24(S), 0)

**Above the diagonal.** Y(k) is B(k,j) for k <= j, and conj(B(j,k)) for
k > j. With the sum over k = i + 1 to 3::

   S.re   = - sum_k ((U(i,k).re * Y(k).re - U(i,k).im * Y(k).im) << (e(i) + 2))
   S.im   = - sum_k ((U(i,k).re * Y(k).im + U(i,k).im * Y(k).re) << (e(i) + 2))
   B(i,j) = (R_24(S.re), R_24(S.im))

These are the recurrences B(j,j) = 1/d(j) - sum U(j,k) B(k,j) and
B(i,j) = - sum U(i,k) B(k,j), which follow from U B = D^-1 U^-H. They read
only U, the reciprocals and elements of B that are already final. The
accumulator holds B with 24 fraction bits. A product of U (22 - e(i)
fraction bits) and B therefore moves left by e(i) + 2, and the reciprocal
term moves by e(j) - E + 22, which is never negative.

B is scaled so that the largest reciprocal, 2^E to 2^(E+1) in value, lands
in [2^20, 2^21). An element of the inverse can exceed the largest
reciprocal, and B keeps a factor of 4 to 8 above it before it saturates.
In 2000 floating-point channels of each kind, the largest element of the
inverse was at most 1.17 times the largest reciprocal for i.i.d. layers,
2.38 times at a correlation of 0.9 and 2.62 times at 0.99. None of 1000
channels at a correlation of 0.99 saturated B in the model.

Output
------

1. If the group was declared not positive definite, every output component
   is 0.
2. Otherwise P is the largest component magnitude of the ten elements of B, and
   s = 23 - bitlen(P), which lies in [-1, 23]. If P = 0 the output is all
   zeros.
3. Each component becomes M = B << s, or B >> 1 when s = -1.

The largest component magnitude of M then lies in [2^22, 2^23), and the diagonal
imaginary parts are exactly 0. M approximates 2^k * A^-1 for an integer k
that depends on the group. Element e is held in the output register as
{im[23:0], re[23:0]}.

Special cases
-------------

The only test is the sign of each pivot as computed. A pivot of 0 or below
gives the all-zero result, and the slices then form zero weights for the
group. An all-zero A (G = 0 and lambda = 0) is covered by this rule at
d(0) = 0.

An exactly singular A does not always reach a zero pivot. The reciprocal
and U are truncated, so the last pivot often ends at a few LSBs above 0.
The result is then a valid-looking matrix dominated by rounding. A lambda
above 0 is the intended protection. Matrices that are positive definite but
far from well conditioned can saturate B. The result is still defined
bit for bit, but it is no accurate inverse.

Interface
---------

=============  =====  =========  =================================================================
Port           Bits   Direction  Function
=============  =====  =========  =================================================================
clk            1      in         clock
rst_n          1      in         synchronous reset, active low
in_valid       1      in         one element of G per beat, in the order of e, gaps allowed
in_data        54     in         {im[26:0], re[26:0]}, two's complement
in_lambda      16     in         lambda, sampled with element 0
in_ready       1      out        register, element 0 of a new group may be sent while high
out_valid      1      out        register, a result is held in the output register
out_start      1      in         one-cycle command, the broadcast of the held result begins
lane_valid     1      out        register, an element is on the lanes
lane_first     1      out        register, element 0 is on the lanes
lane_data      48     out        register, element {im[23:0], re[23:0]}, zero between broadcasts
=============  =====  =========  =================================================================

The engine has three stores. They are the input bank, the working
registers and the output register.

- The input bank takes the ten elements of a group. Lambda is added to the
  diagonal and the peak magnitude is tracked as the elements arrive.
- When the bank holds a complete group and the working registers are free,
  the group is copied into them, one element per cycle, with the shift of
  the input conditioning. The bank is free for the next group from the
  cycle before the copy.
- When the inverse is complete and out_valid is low, it is normalized into
  the output register, one element per cycle, and out_valid rises. The
  working registers are then free.

The cycle-level rules are as follows.

- in_ready is high when no group is partly received and the bank holds no
  complete group. It falls on the edge that takes element 0. With free
  working registers it rises again on the edge after the one that takes
  element 9.
- A beat of element 0 while in_ready is low is ignored. Elements 1 to 9
  are always taken.
- The output register holds its value while out_valid is high. In the cycle
  after out_start, element 0 is on the lanes with lane_first, and elements 1
  to 9 follow in the next nine cycles. out_valid falls with element 9 on the
  lanes. out_start is given only while out_valid is high and no broadcast
  runs.
- A result that has not been broadcast holds the next one in the working
  registers. The bank can still take one more group, and in_ready stays low
  from then on until the working registers are free.
- Reset drops every group in the bank, the working registers and the
  pipeline. out_valid is low, and in_ready is low during reset and rises
  one cycle after it.

Latency and throughput
----------------------

The schedule does not depend on the data, apart from the early stop at a
pivot that is not positive. With free working registers and an empty output
register, out_valid rises on the 277th rising edge after the edge that
takes element 9. The budget is 400 cycles.

===========================  ==========
Step                         Cycles
===========================  ==========
start and copy               12
factorization and inverse    254
normalization into output    11
total                        277
===========================  ==========

The next group can be sent while one is computed, and it starts as soon as
the working registers are free. With a prompt broadcast this gives one group
every 277 cycles.

The multiplier and accumulator form a pipeline of five stages. These are
operand read with the sign of the term, four partial products of 25 x 7
bits, their sum with the shift by whole bytes, the rest of the shift and
accumulation, and the writeback with R_w. An operation that reads a
component which is still being computed waits in the read stage. The
reciprocal of d(j) runs alongside the rest of row j. Row j + 1 waits only
for the reciprocal.

Accuracy
--------

We compared the result with a double-precision inverse of the same integer
matrix A. The comparison scales the inverse by the least-squares factor
onto M, over the ten complex elements. The relative error is
``||M - c A^-1|| / ||M||``, and the worst error is the largest complex
deviation in output LSBs. Each row is 2000 channels of 4 layers by 64
antennas with unit-power complex Gaussian entries. Rows with correlation
use an exponential correlation ``rho^|i-j|`` between layers. Each G was scaled
to a random peak between 2^10 and 2^25 on a log scale and rounded to
integers. In the row with lambda, lambda is the diagonal mean divided by 10
(10 dB per antenna).

============  ========  =====================  ====================  =================
Channel       lambda    Median rel. error      99th pct rel. error   Worst (LSB)
============  ========  =====================  ====================  =================
i.i.d.        0         5.6e-7                 1.0e-6                6.0
i.i.d.        10 dB     5.5e-7                 1.0e-6                5.5
rho = 0.5     0         5.4e-7                 8.9e-7                7.2
rho = 0.9     0         1.7e-6                 4.1e-6                34.8
============  ========  =====================  ====================  =================

The error grows with the spread of the pivots, because V and U keep a fixed
number of fraction bits while the smallest pivot shrinks.
