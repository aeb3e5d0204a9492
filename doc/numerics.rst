.. ============================================================================
.. numerics.rst
.. Bit-exact number formats of the beamformer datapath
.. ============================================================================

#########################################
MV Beamformer Prototype: Numerics
#########################################

1 Design
========

Every pixel of a scanline passes through seven fixed-point stages. The focus
and IQ lanes interpolate 32 complex channel samples x(c) from the 12-bit sample
SRAM (N1 to N3). The covariance engines form the forward-backward averaged
16 by 16 subarray covariance with diagonal loading and store it as int18 tiles
(N4). The projection array reduces it to the 4 by 4 beamspace matrix A2 (N5).
The solve unit factors A2, solves against the beamspace steering vector ab,
maps the weights back to the 16 elements and applies them to the subarray sum
(N6), with one shared reciprocal unit (N7).

The C++ model (``model/``) implements these stages exactly as written here,
and the RTL must match it bit for bit. A double-precision beamformer of the
same algorithm (``tools/reference.py``) serves as the accuracy reference.
Accuracy is judged on full frames (127 lines by 1,000 pixels) of a point-target
phantom and a cyst phantom, and the largest pixel error must stay below -50 dB
of the frame's peak pixel magnitude.

2 Notation
==========

All arithmetic is on two's complement integers and is exact unless a rounding
or a saturation is written. Complex values are pairs (re, im), and a complex
operation rounds or saturates both parts with the same shift.

The operators below are used throughout.

==================  ==========================================================
Operator            Definition
==================  ==========================================================
``rnd(v, s)``       ``(v + 2^(s-1)) >>> s`` for s > 0, ``v`` for s = 0,
                    ``v << -s`` for s < 0 (round half up)
``sat_n(v)``        clamp to [-2^(n-1), 2^(n-1) - 1]
``bitlen(v)``       bits of the unsigned value v (bitlen(0) = 0)
``msb(v)``          ``bitlen(v >= 0 ? v : -v - 1)``, for complex v the larger
                    of msb(re) and msb(im)
``conj(v)``         (re, -im)
==================  ==========================================================

3 Frozen formats
================

Revision note. N4 normalizes the tiles by the largest loaded diagonal entry
(the first draft used the trace, ``sh = bitlen(T) - 16``), and N5 rounds RB by
17 bits (first draft: 15). N7 works on 17-bit operands so that every operand
fits an 18-bit signed multiplier port. The first-draft N4 and N5 left about
three unused bits in Rn and RB and gave -36.7 dB on the point phantom
(section 5), so both were changed. N1 to N3 are unchanged.

3.1 N1 samples
--------------

Samples are int12, ``s[c][n]`` with c = 0..31 and n = 0..3071. Channels 0 to 15
are lanes 0 to 15 of the left front end, and channels 16 to 31 are lanes 0 to
15 of the right front end.

3.2 N2 focus profile
--------------------

A profile word holds the delay d in 1/16 sample in bits [15:0]. Bits [31:16]
must be zero. The word is accepted only if ``3 <= (d >> 4) <= 3067``, otherwise
it is refused with PROFILE_RANGE and not stored.

::

    n_int = d >> 4
    phase = d & 15
    h(c)  = (c < 16) ? 15 - c : c - 16          profile index, 0 at the centre

3.3 N3 interpolation and IQ
---------------------------

Coefficients ``coef[phase][k]`` are complex int16 with value int / 2^14.

::

    acc  = sum_{k=0..7} s[c][n_int - 3 + k] * coef[phase][k]     int12 x int16, exact
    x[c] = sat16(rnd(acc, 10))                                  complex int16

x is in units of 1/16 of a sample LSB.

3.4 N4 covariance
-----------------

::

    P_m(j)  = x[j] * conj(x[j + m])                       j = 0..31-m
    S(i, m) = sum_{n=0..16} P_m(i + n)                    i = 0..15-m, m = 0..15
    F(i, m) = S(i, m) + S(15 - m - i, m)                  forward-backward
    T       = sum_{i=0..15} Re F(i, 0)                    0 <= T < 2^41
    Lambda  = (T * dload) >> 20                           dload from DLOAD
    Re F(i, 0) += Lambda                                  diagonal loading
    Dmax    = max_{i} Re F(i, 0)                          after loading
    sh      = bitlen(Dmax) - 17
    Rn(i, m) = sat18(rnd(F(i, m), sh))                    sh < 0 shifts left

Rn(i, m) is R(i, i + m). The tile entry is ``{Rn_im[17:0], Rn_re[17:0]}``.
F is positive semidefinite, so no entry is larger than Dmax and the
saturation acts only when Dmax itself rounds up to 2^17. A pixel with T = 0
gives Rn = 0.

3.5 N5 projection
-----------------

The basis ``B[k][q]`` (k = 0..15, q = 0..3) is complex int16 with value
int / 2^15.

::

    R(i, k)  = (k >= i) ? Rn(i, k - i) : conj(Rn(k, i - k))
    A1(i, q) = sum_{k=0..15} R(i, k) * B[k][q]            int18 x int16, exact
    RB(i, q) = sat18(rnd(A1(i, q), 17))
    A2(p, q) = sum_{i=0..15} conj(B[i][p]) * RB(i, q)     int16 x int18, exact, p <= q
    ab(p)    = sum_{k=0..15} conj(B[k][p])                once per basis load

When every basis column has norm at most 1 (``sum_k |B[k][q]|^2 <= 2^30``),
|RB| is bounded by ``Dmax >> sh`` plus rounding, so the saturation is reached
only in that limiting case. The default basis meets this condition. A2 is carried sign-extended in 48 bits, ab in 24 bits.

3.6 N6 solve, back-mapping and weighted sum
-------------------------------------------

The solve works on a copy of A2 scaled by powers of two so that every diagonal
entry lies in [2^14, 2^16). This keeps the weak beams at full precision, which
matters because the weights are sensitive to errors at the level of the
diagonal loading. The factorization keeps ``G = L D`` (bounded by the
diagonal) and represents each column of L by an int18 mantissa Lm and a column
exponent lambda. The forward and back substitutions carry every element as an
int18 mantissa and a shift, and their accumulators are 48 bits wide. Only the
direction of y matters, because the final scale divides it out.

S1, diagonal scaling::

    for p in 0..3:
        s_p = (bitlen(max(Re A2(p, p), 0)) - 15) >>> 1          floor, may be negative
    smax = max_p s_p,  smin = min_p s_p
    A(p, q) = sat18(rnd(A2(p, q), s_p + s_q))      p < q, A(q, p) = conj(A(p, q))
    A(p, p) = sat18(rnd(Re A2(p, p), 2 s_p))       imaginary part dropped

S2, LDL^H factorization, for k = 0..3 in order::

    dacc = A(k, k) << 8
    for j in 0..k-1:
        dacc = acc48(dacc, rnd(Re(G(k, j) * conj(Lm(k, j))), lambda_j - 8))
    if dacc <= 0: set SOLVE_ZERO_PIVOT, dacc = 1
    (r_k, n_k) = recip(dacc)                                  N7
    lambda_k = 3 + ceil(n_k / 2)
    c_k      = 5 + floor(n_k / 2)
    for i in k+1..3:
        gacc = A(i, k) << 8
        for j in 0..k-1:
            gacc = acc48(gacc, rnd(G(i, j) * conj(Lm(k, j)), lambda_j - 8))
        G(i, k)  = sat18(rnd(gacc, 8))
        Lm(i, k) = sat18(rnd(G(i, k) * r_k, c_k))             L(i, k) = Lm(i, k) * 2^-lambda_k

S3, forward substitution u = L^-1 a, with a(i) = ab(i) * 2^-s_i::

    for i in 0..3:
        uacc = sat48(ab(i) << (8 + smax - s_i))
        for k in 0..i-1:
            uacc = acc48(uacc, rnd(Lm(i, k) * um_k, lambda_k - eu_k))
        eu_i = max(0, msb(uacc) - 16)
        um_i = rnd(uacc, eu_i)                                |um_i| <= 2^16

S4, back substitution y' = L^-H D^-1 u::

    ev_i  = eu_i - n_i                     i = 0..3
    ebase = max_i ev_i + 4
    for i in 3 down to 0:
        yacc = rnd(um_i * r_i, ebase - ev_i)
        for k in i+1..3:
            yacc = acc48(yacc, rnd(conj(Lm(k, i)) * ym_k, lambda_i - ey_k))
        yacc_i = yacc
        ey_i = max(0, msb(yacc) - 16)
        ym_i = rnd(yacc, ey_i)

S5, scaling back and the distortionless scale::

    yv_p  = rnd(yacc_p, s_p - smin)                           y = S y'
    sy    = max(0, max_p msb(yv_p) - 16)
    yb_p  = rnd(yv_p, sy)                                     int18
    sab   = max(0, max_p msb(ab(p)) - 16)
    abn_p = rnd(ab(p), sab)                                   int18
    q     = sum_p (Re abn_p * Re yb_p + Im abn_p * Im yb_p)    Re(abn^H yb)
    if q <= 0: set SOLVE_ZERO_PIVOT, q = 1
    (rq, nq) = recip(q)                                       N7

S6 to S8, weights and pixel::

    wb_p   = sat18(rnd(yb_p * rq, nq + sab - 13))             w_b, value wb / 2^14
    w_k    = sat18(rnd(sum_{p=0..3} B[k][p] * wb_p, 14))      w = B w_b, value w / 2^15
    x_sum_i = sum_{n=0..16} x[i + n]                          int21, exact
    z      = sum_{k=0..15} conj(w_k) * x_sum_k                exact
    pixel  = sat16(rnd(z, 20))                                re [15:0], im [31:16]

``acc48(acc, t)`` is ``sat48(acc - sat48(t))``, applied in the order written.
A right shift of 64 bits or more gives 0 after rounding.

The pixel equals ``w^H x_sum / 32``, which is 17/32 of the minimum-variance
estimate on the mean subarray (``w^H x_avg``). A full-scale coherent echo on
all channels gives a pixel of about 17,400.

The solve operands and their widths are listed below. The only operand wider
than 18 bits is x_sum, whose products are split as ``x_sum = 8 xh + xl`` with
``xh = x_sum >>> 3`` (int18) on the multiplier and ``xl = x_sum & 7`` (3 bits
unsigned) in fabric.

==========================  =================  ===================
Product                     Operands           Real products
==========================  =================  ===================
S2 pivot and G updates      G x Lm             28
S2 L columns                G x r              12
S2 pivot reciprocals        N7, twice each     8
S3 forward substitution     Lm x um            24
S4 diagonal                 um x r             8
S4 back substitution        Lm x ym            24
S5 scale and reciprocal     abn x yb, N7       10
S6 weights                  yb x rq            8
S7 back-mapping             B x wb             256
S8 weighted sum             w x xh             64
Total per pixel                                442
==========================  =================  ===================

At 80 cycles per pixel the 12 multipliers of the solve unit offer 960 products,
so a sequential datapath that interleaves pixels has room for the dependency
chain of S2 to S5.

A pixel whose A2 is zero (all-zero input) gives ``dacc = 0`` on the first
pivot, sets SOLVE_ZERO_PIVOT, solves with L = 0 and gives the delay-and-sum
weights ``w_b = ab / |ab|^2``, so its pixel is 0. SOLVE_ZERO_PIVOT is sticky in
the ERROR register.

3.7 N7 reciprocal unit
----------------------

The unit takes an unsigned v of up to 48 bits and returns r and n with
``1/v ~= r * 2^-(n + 16)``. Every operand is at most 17 bits unsigned.

::

    if v == 0: set SOLVE_ZERO_PIVOT, v = 1           (callers already clamp)
    n    = bitlen(v)
    m    = (n >= 17) ? v >> (n - 17) : v << (17 - n)       m in [2^16, 2^17)
    idx  = (m >> 8) & 255
    T0   = round(2^33 / (2^16 + 256 idx + 128))            table, 256 x 17 bits
    t    = 2^34 - m * T0                                   34 bits, about 2^33
    t17  = rnd(t, 17)                                      17 bits unsigned
    r    = min(rnd(T0 * t17, 16), 2^17 - 1)                r in [2^16, 2^17)

The table entries run from 65,600 (idx 255) to 130,816 (idx 0) and are rounded
half up. Over every m in [2^16, 2^17), ``|r - 2^33 / m|`` stays below 2 LSB, a
relative error below 2^-15.

4 Case folders
==============

The model, the testbenches and the accuracy runs all read the case folder
format of ``tests/cases/README``. The command ``mvbf_model CASE`` writes the
expected pixels of a case folder, ``--check`` compares them with the stored
``pixels.hex``, ``--stats`` prints the range and saturation count of every
stage, and ``--trace LINE:PIXEL`` prints the intermediates of one pixel.

5 Accuracy
==========

The first check ran full frames (127 lines by 1,000 pixels) of both phantoms
through the model and the double-precision beamformer with the same delays,
coefficients, basis and dload (0x0290). The error is the largest pixel error
magnitude relative to the frame's peak pixel magnitude.

=====================================  ===============  ==============
Formats                                Point phantom    Cyst phantom
=====================================  ===============  ==============
First-draft N4 and N5, frozen N6       -36.7 dB         -44.6 dB
Frozen formats                         -64.8 dB         -62.9 dB
=====================================  ===============  ==============

No stage saturates on either frame, except two Rn diagonal entries of the cyst
frame where Dmax rounds up to 2^17 and is clamped by one LSB.
