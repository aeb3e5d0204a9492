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

The operators in the table below are used throughout.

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
(section 5), so both were changed. N1 to N3 are unchanged. Release 2.0 adds
the axial average FA to N4, and with AXIAL.MODE 0 every format of this
section is that of release 1.0.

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

F_t is the forward-backward sum of pixel t of the scanline, and FA is the sum
that the rest of N4 works on. AXIAL.MODE (interface specification, section
7.5) selects FA. With MODE 0, FA equals F of the pixel itself and N4 is the
release 1.0 format, bit for bit.

::

    P_m(j)  = x[j] * conj(x[j + m])                       j = 0..31-m
    S(i, m) = sum_{n=0..16} P_m(i + n)                    i = 0..15-m, m = 0..15
    F(i, m) = S(i, m) + S(15 - m - i, m)                  forward-backward
    FA(i, m) = F_t(i, m)                                  MODE 0, pixel t
    FA(i, m) = F_{t-1}(i, m) + F_t(i, m) + F_{t+1}(i, m)  MODE 1, pixel t, exact
    T       = sum_{i=0..15} Re FA(i, 0)
    Lambda  = (T * dload) >> 20                           dload from DLOAD
    Re FA(i, 0) += Lambda                                 diagonal loading
    Dmax    = max_{i} Re FA(i, 0)                         after loading
    sh      = bitlen(Dmax) - 17
    Rn(i, m) = sat18(rnd(FA(i, m), sh))                   sh < 0 shifts left

Rn(i, m) is R(i, i + m). The tile entry is ``{Rn_im[17:0], Rn_re[17:0]}``.
A pixel with T = 0 gives Rn = 0.

With MODE 1 the sum runs over the pixels of the same scanline that exist.
Pixel 0 takes F_0 + F_1, pixel NPIX - 1 takes F_{NPIX-2} + F_{NPIX-1}, and a
line of one pixel takes F_0 alone. The edge pixels are not rescaled, because
the weights do not depend on the scale of R and the loading is taken relative
to T. The sum is formed on F, ahead of the loading, and tiles of neighbouring
pixels are never added, because each tile carries its own shift.

F is the forward-backward covariance of the subarrays and is positive
semidefinite, and so is a sum of such matrices. No entry of FA is therefore
larger than Dmax in either mode, and the saturation acts only when Dmax itself
rounds up to 2^17.

A pixel vector with every x equal to (-32768, -32768) gives Re P_m(j) = 2^31
on every lag, and with DLOAD 0xFFFF and such vectors on three neighbouring
pixels every real bound in the table below is reached. The imaginary part of a
product is at most 2^31 - 2^15, because +32,768 is not an int16 value, so the
imaginary bounds are upper bounds that no input reaches. A bound is the largest
value, with its size as a power of two in parentheses. The bounds hold for every
input and set the widths of the datapath, given in bits with the sign where
the value is signed.

===============================  ==========================  ==========================  =======  =======
Value                            Bound, MODE 0               Bound, MODE 1               Width 0  Width 1
===============================  ==========================  ==========================  =======  =======
abs(Re F), abs(Im F)             17 x 2^32 (2^36.09)         17 x 2^32                   38       38
abs(Re FA), abs(Im FA)           17 x 2^32                   51 x 2^32 (2^37.68)         38       39
T, unsigned                      17 x 2^36 (2^40.09)         51 x 2^36 (2^41.68)         41       42
T x dload, unsigned              below 2^57                  below 2^58                  57       58
Lambda, unsigned                 17 x 65,535 x 2^16          51 x 65,535 x 2^16          37       38
                                 (2^36.09)                   (2^37.68)
Dmax, unsigned                   17 x 2^16 x (2^17 - 1)      51 x 2^16 x (2^17 - 1)      38       39
                                 (2^37.09)                   (2^38.68)
bitlen(Dmax)                     0 to 38                     0 to 39                     6        6
sh for T > 0                     -16 to 21                   -16 to 22                   -        -
Normalizer input, loaded         below 2^38                  below 2^39                  39       40
===============================  ==========================  ==========================  =======  =======

A sum of two F, which the averaging holds from one pixel to the next, is at
most 34 x 2^32 (2^37.09) and needs 39 bits. The loaded diagonal entry is
the largest input of the normalizer, which therefore widens by one bit. The
shift keeps its formula, and the one extra value of sh needs no wider
exponent.

N5 to N7 are unchanged by the averaging. The weights of pixel t are found from
its own FA and applied to the subarray sum x_sum of pixel t alone (N6).
Weights applied to an averaged x_sum would add a three-pixel axial boxcar to
the image and lose axial resolution.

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
the magnitude of RB is bounded by ``Dmax >> sh`` plus rounding, so the
saturation is reached only in that limiting case. The default basis meets this
condition. A2 is carried sign-extended in 48 bits and ab in 24 bits.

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
A right shift of 64 bits or more gives 0 after rounding. A conjugated operand
is never negated on its way to a multiplier. The sign is applied in the adder
instead, because the negation of -2^17 does not fit 18 bits.

The exponents stay inside the ranges in the table below for every input,
which sets the widths of their registers.

==================  ============  ==================================
Exponent            Range         Reason
==================  ============  ==================================
s_p                 -8 to 16      bitlen of a 48-bit diagonal
n_k                 1 to 41       dacc below 2^24 + 3 x 2^39
lambda_k            4 to 24       from n_k
c_k                 5 to 25       from n_k
eu_i, ey_i          0 to 31       48-bit accumulators
nq                  1 to 36       q below 2^35
sab                 0 to 4        ab below 2^20
==================  ============  ==================================

The pixel equals ``w^H x_sum / 32``, which is 17/32 of the minimum-variance
estimate on the mean subarray (``w^H x_avg``). A full-scale coherent echo on
all channels gives a pixel of about 17,400.

The solve operands and their widths are listed in the table below. The only operand wider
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

The image-quality run (runs/2026-12-21-image-quality.md, ``make model-iq``)
beamforms full frames (127 lines by 1,000 pixels) of both phantoms with the
model and with the double-precision beamformer, using the same delays,
coefficients, DCT basis and DLOAD (0x0290). The error is the largest pixel
error magnitude relative to the frame's peak pixel magnitude, and it must stay
below -50 dB.

Every figure of this section was taken with AXIAL.MODE 0. The same frames with
the averaging on (AXIAL.MODE 1 on every line, DLOAD 0x0290) give -65.36 dB on
the point phantom and -64.83 dB on the cyst phantom, against a double-precision
beamformer that sums the same three covariances with the same edge rule
(runs/2026-12-23-image-quality-axial.md), and the width sweep of that run
leaves every frozen format inside the limit in both modes.

The same run swept the main widths one at a time, with every other stage at
its frozen format. A narrower width drops LSBs at the same full scale, and a
wider Rn or RB adds LSBs. The results are listed in the table below.

=====================================  ===============  ==============
Formats                                Point phantom    Cyst phantom
=====================================  ===============  ==============
Frozen formats                         -64.8 dB         -62.9 dB
x 14 bits                              -61.8 dB         -63.2 dB
x 12 bits                              -53.8 dB         -55.7 dB
Rn 20 bits                             -62.4 dB         -64.5 dB
Rn 16 bits                             -54.5 dB         -60.9 dB
Rn 14 bits                             -49.2 dB         -49.2 dB
RB 20 bits                             -74.2 dB         -69.9 dB
RB 16 bits                             -42.6 dB         -50.2 dB
RB 14 bits                             -34.8 dB         -39.3 dB
A 16 bits                              -61.5 dB         -62.1 dB
A 14 bits                              -56.1 dB         -51.8 dB
Reciprocal 14 bits                     -62.4 dB         -62.0 dB
Reciprocal 11 bits                     -61.5 dB         -57.1 dB
w_b 15 bits                            -64.8 dB         -62.2 dB
w_b 12 bits                            -50.5 dB         -48.6 dB
w 15 bits                              -64.7 dB         -62.9 dB
w 12 bits                              -51.2 dB         -49.7 dB
Draft N4 by trace (e-16), RB by 15     -36.7 dB         -44.6 dB
N4 by trace (e-15), RB by 15           -44.0 dB         -46.0 dB
=====================================  ===============  ==============

RB sets the accuracy. Two bits fewer in RB miss the limit on the point
phantom, and two bits more would gain about 8 dB but need a second multiplier
per product in the projection array. Rn keeps about two bits of margin, and x,
A, the reciprocal and the weights keep three or more. The error comes from the
weak beams, whose entries sit near the loading level, so it grows as DLOAD is
lowered. The unit test ``solve_ill_conditioned`` gives -56.3 dB at 0x0290 and
-50.2 dB at 0x0100 on plane waves with a second source. Below 0x0100 the
minimum-variance weights of such inputs exceed the w_b range of ±8, so the
accurate range of DLOAD is 0x0100 and above.

The largest values seen on the two frames are listed in the table below as
msb, the bits needed besides the sign.

===========  ========  ==========
Value        Width     Largest msb
===========  ========  ==========
x            16        15
Rn           18        17
RB           18        17
A            18        17
G, Lm        18        16
uacc, yacc   48        30, 32
yb           18        17
wb           18        17
w            18        16
pixel        16        13
===========  ========  ==========

6 Verification
==============

The model's unit tests (``make model-test``, run by ctest) are listed in the
table below.
Each check has a companion test that feeds it a deliberately broken stage and
passes only if the check fails.

===============================  ============================================  =========================================
Test                             Check                                         Broken stage it must catch
===============================  ============================================  =========================================
recip_range                      every m in [2^16, 2^17) within 2 LSB of       table without the Newton step
                                 2^33/m, every input width 1 to 48 bits,
                                 v = 0 flags
covariance_pairing               F equals the direct sums, Rn persymmetric,    one F entry off by one
                                 real non-negative diagonal, Dmax range
solve_zero_input                 zero A2 flags and gives zero pixels and       flag cleared after the solve
                                 flat weights of 1/16
solve_tiny_pivots                5,000 arbitrary A2 (tiny, huge, negative      G entry outside 18 bits
                                 diagonals) keep every value in its width,
                                 flag set exactly when a pivot or q <= 0
solve_full_scale_coherent        plane waves at amplitude 32,000 within        w_b cut to 8 bits
                                 -50 dB of the double pixel, flat full-scale
                                 input gives pixel 17,407 with no saturation
solve_ill_conditioned            DLOAD 0x0290 to 0x0000, accuracy from         (none, reports the table above)
                                 0x0100 up, no internal saturation from
                                 0x0004 up
ranges_normal_data               no saturation on short_frame_stalls and       RB rounded by 15 bits
                                 complex_basis
cases_match_model                committed pixels.hex equal the model          one pixel word changed
===============================  ============================================  =========================================

``model-test`` also runs ``mvbf_model --check`` on every committed case and
regenerates the cases with ``tools/gen_cases.py --check``, which must refuse a
copy of ``zero_line`` with one sample changed. It then runs the accuracy check
of section 5 on point-phantom lines 61 to 64 (-70.5 dB), which must refuse
the model with RB cut to 12 bits. ``make model-iq`` fails when either full
frame reaches -50 dB.
