// ============================================================================
// solve.cpp
// LDL^H solve, back-mapping and weighted sum
// ============================================================================
#include "mvbf/model.hpp"

#include <algorithm>

namespace mvbf {

namespace {

constexpr int kAccBits = 48;

Cwide mul(const Cint &a, const Cint &b) {
    Cwide p;
    p.re = static_cast<i128>(a.re) * b.re - static_cast<i128>(a.im) * b.im;
    p.im = static_cast<i128>(a.re) * b.im + static_cast<i128>(a.im) * b.re;
    return p;
}

// a * conj(b)
Cwide mul_conj(const Cint &a, const Cint &b) {
    Cwide p;
    p.re = static_cast<i128>(a.re) * b.re + static_cast<i128>(a.im) * b.im;
    p.im = static_cast<i128>(a.im) * b.re - static_cast<i128>(a.re) * b.im;
    return p;
}

Cint conj(const Cint &a) { return Cint{a.re, -a.im}; }

i128 acc_sub(i128 acc, i128 term, int point, Stats *stats) {
    if (stats) stats->note(point, term, kAccBits);
    const i128 diff = acc - sat(term, kAccBits);
    if (stats) stats->note(point, diff, kAccBits);
    return sat(diff, kAccBits);
}

Cwide acc_sub(const Cwide &acc, const Cwide &term, int point, Stats *stats) {
    return Cwide{acc_sub(acc.re, term.re, point, stats),
                 acc_sub(acc.im, term.im, point, stats)};
}

Cwide shift(const Cwide &v, int s) { return Cwide{rnd(v.re, s), rnd(v.im, s)}; }

Cint to_int(const Cwide &v) {
    return Cint{static_cast<int64_t>(v.re), static_cast<int64_t>(v.im)};
}

Cint sat_c(const Cwide &v, int bits, int point, Stats *stats) {
    if (stats) {
        stats->note(point, v.re, bits);
        stats->note(point, v.im, bits);
    }
    return Cint{static_cast<int64_t>(sat(v.re, bits)),
                static_cast<int64_t>(sat(v.im, bits))};
}

Cwide sat_c48(const Cwide &v, int point, Stats *stats) {
    if (stats) {
        stats->note(point, v.re, kAccBits);
        stats->note(point, v.im, kAccBits);
    }
    return Cwide{sat(v.re, kAccBits), sat(v.im, kAccBits)};
}

Cint narrow_c(const Cwide &v, int s, int drop, int point, Stats *stats) {
    Cwide q = shift(v, s + drop);
    if (drop > 0) q = shift(q, -drop);
    return sat_c(q, 18, point, stats);
}

// Mantissa below 2^16 in magnitude, so rounding never overflows int18
int norm_shift(int msb_value) { return std::max(0, msb_value - 16); }

}  // namespace

std::array<Cint, kSub> subarray_sum(const std::array<Cint, kChannels> &x) {
    std::array<Cint, kSub> sum{};
    for (int i = 0; i < kSub; ++i) {
        for (int n = 0; n < kSubarrays; ++n) {
            sum[i].re += x[i + n].re;
            sum[i].im += x[i + n].im;
        }
    }
    return sum;
}

SolveTrace solve(const std::array<Cint, kA2Entries> &a2,
                 const std::array<Cint, kRank> &ab, const Tables &tables,
                 const std::array<Cint, kSub> &x_sum, const Widths &widths,
                 Stats *stats) {
    SolveTrace st;

    // ------------------------------------------------------------------------
    // S1 diagonal scaling by powers of two, A = S A2 S
    // ------------------------------------------------------------------------
    const int adrop = 18 - widths.a;
    for (int p = 0; p < kRank; ++p) {
        const int64_t d = std::max<int64_t>(a2[a2_index(p, p)].re, 0);
        const int e = bitlen(static_cast<unsigned __int128>(d));
        st.scale_exp[p] = (e - 15) >> 1;
    }
    st.sa = *std::max_element(st.scale_exp.begin(), st.scale_exp.end());
    for (int p = 0; p < kRank; ++p) {
        for (int q = p; q < kRank; ++q) {
            Cwide v{a2[a2_index(p, q)].re, p == q ? 0 : a2[a2_index(p, q)].im};
            st.a[p][q] = narrow_c(v, st.scale_exp[p] + st.scale_exp[q], adrop, kPointA, stats);
            st.a[q][p] = conj(st.a[p][q]);
        }
    }

    // ------------------------------------------------------------------------
    // S2 LDL^H factorization, G = L D kept in A units
    // ------------------------------------------------------------------------
    for (int k = 0; k < kRank; ++k) {
        i128 d = static_cast<i128>(st.a[k][k].re) << 8;
        for (int j = 0; j < k; ++j) {
            const Cwide p = mul_conj(st.g[k][j], st.lm[k][j]);
            d = acc_sub(d, rnd(p.re, st.lambda[j] - 8), kPointDacc, stats);
        }
        st.dacc[k] = static_cast<int64_t>(d);
        if (d <= 0) {
            st.zero_pivot = true;
            d = 1;
        }
        st.pivot[k] = recip(static_cast<uint64_t>(d), widths.recip);
        const int n = st.pivot[k].n;
        st.lambda[k] = 3 + (n + 1) / 2;
        const int c = 5 + n / 2;

        for (int i = k + 1; i < kRank; ++i) {
            Cwide acc{static_cast<i128>(st.a[i][k].re) << 8,
                      static_cast<i128>(st.a[i][k].im) << 8};
            for (int j = 0; j < k; ++j)
                acc = acc_sub(acc, shift(mul_conj(st.g[i][j], st.lm[k][j]),
                                         st.lambda[j] - 8),
                              kPointGacc, stats);
            st.g[i][k] = sat_c(shift(acc, 8), 18, kPointG, stats);
            st.lm[i][k] = sat_c(shift(mul(st.g[i][k], Cint{st.pivot[k].r, 0}), c),
                                18, kPointLm, stats);
        }
    }

    // ------------------------------------------------------------------------
    // S3 forward substitution, u = L^-1 ab
    // ------------------------------------------------------------------------
    for (int i = 0; i < kRank; ++i) {
        Cwide acc = shift(Cwide{ab[i].re, ab[i].im}, st.scale_exp[i] - st.sa - 8);
        acc = sat_c48(acc, kPointUacc, stats);
        for (int k = 0; k < i; ++k)
            acc = acc_sub(acc, shift(mul(st.lm[i][k], st.um[k]),
                                     st.lambda[k] - st.eu[k]),
                          kPointUacc, stats);
        st.uacc[i] = to_int(acc);
        st.eu[i] = norm_shift(msb(acc));
        st.um[i] = to_int(shift(acc, st.eu[i]));
    }

    // ------------------------------------------------------------------------
    // S4 back substitution, y = L^-H D^-1 u
    // ------------------------------------------------------------------------
    for (int i = 0; i < kRank; ++i) st.ev[i] = st.eu[i] - st.pivot[i].n;
    st.ey_base = *std::max_element(st.ev.begin(), st.ev.end()) + 4;
    for (int i = kRank - 1; i >= 0; --i) {
        Cwide acc = shift(mul(st.um[i], Cint{st.pivot[i].r, 0}), st.ey_base - st.ev[i]);
        if (stats) {
            stats->note(kPointYacc, acc.re, kAccBits);
            stats->note(kPointYacc, acc.im, kAccBits);
        }
        for (int k = i + 1; k < kRank; ++k)
            acc = acc_sub(acc, shift(mul(conj(st.lm[k][i]), st.ym[k]),
                                     st.lambda[i] - st.ey[k]),
                          kPointYacc, stats);
        st.yacc[i] = to_int(acc);
        st.ey[i] = norm_shift(msb(acc));
        st.ym[i] = to_int(shift(acc, st.ey[i]));
    }

    // ------------------------------------------------------------------------
    // S5 block normalization and final scale
    // ------------------------------------------------------------------------
    int ymax = 0;
    int abmax = 0;
    const int smin = *std::min_element(st.scale_exp.begin(), st.scale_exp.end());
    for (int p = 0; p < kRank; ++p) {
        st.yv[p] = to_int(shift(Cwide{st.yacc[p].re, st.yacc[p].im}, st.scale_exp[p] - smin));
        ymax = std::max(ymax, msb(Cwide{st.yv[p].re, st.yv[p].im}));
        abmax = std::max(abmax, msb(Cwide{ab[p].re, ab[p].im}));
    }
    st.sy = norm_shift(ymax);
    st.sab = norm_shift(abmax);
    i128 q = 0;
    for (int p = 0; p < kRank; ++p) {
        st.yb[p] = sat_c(shift(Cwide{st.yv[p].re, st.yv[p].im}, st.sy), 18, kPointYb, stats);
        st.abn[p] = to_int(shift(Cwide{ab[p].re, ab[p].im}, st.sab));
        q += static_cast<i128>(st.abn[p].re) * st.yb[p].re +
             static_cast<i128>(st.abn[p].im) * st.yb[p].im;
    }
    st.q = static_cast<int64_t>(q);
    if (q <= 0) {
        st.zero_pivot = true;
        q = 1;
    }
    st.scale = recip(static_cast<uint64_t>(q), widths.recip);

    // ------------------------------------------------------------------------
    // S6 beamspace weights, w_b = yb / (ab^H yb), int18 at 2^-14
    // ------------------------------------------------------------------------
    st.wb_shift = st.scale.n + st.sab - 13;
    for (int p = 0; p < kRank; ++p)
        st.wb[p] = narrow_c(mul(st.yb[p], Cint{st.scale.r, 0}), st.wb_shift,
                            18 - widths.wb, kPointWb, stats);

    // ------------------------------------------------------------------------
    // S7 back-mapping, w = B w_b, int18 at 2^-15
    // ------------------------------------------------------------------------
    for (int k = 0; k < kSub; ++k) {
        Cwide acc;
        for (int p = 0; p < kRank; ++p) {
            const Cwide t = mul(tables.basis[k][p], st.wb[p]);
            acc.re += t.re;
            acc.im += t.im;
        }
        st.w[k] = narrow_c(acc, 14, 18 - widths.w, kPointW, stats);
    }

    // ------------------------------------------------------------------------
    // S8 weighted sum, pixel = w^H x_sum / 32
    // ------------------------------------------------------------------------
    Cwide z;
    for (int k = 0; k < kSub; ++k) {
        const Cwide t = mul_conj(x_sum[k], st.w[k]);
        z.re += t.re;
        z.im += t.im;
    }
    st.z = to_int(z);
    st.pixel = sat_c(shift(z, 20 + widths.x - 16), 16, kPointPixel, stats);

    if (stats) {
        ++stats->pixels;
        if (st.zero_pivot) ++stats->zero_pivot;
    }
    return st;
}

}  // namespace mvbf
