// ============================================================================
// checks.cpp
// Stage checks shared by the model unit tests
// ============================================================================
#include "checks.hpp"

#include <cmath>
#include <random>
#include <sstream>

#ifndef MVBF_CASES_DIR
#error "MVBF_CASES_DIR must name tests/cases"
#endif

namespace mvbf::check {

using cd = std::complex<double>;

Tables default_tables() {
    return read_case(std::string(MVBF_CASES_DIR) + "/short_frame_stalls").tables;
}

// ============================================================================
// Double-precision pixel from the fixed-point x
// ============================================================================

namespace {

std::array<cd, kRank> solve4(std::array<std::array<cd, kRank>, kRank> a,
                             std::array<cd, kRank> b) {
    for (int k = 0; k < kRank; ++k) {
        int pivot = k;
        for (int i = k + 1; i < kRank; ++i)
            if (std::abs(a[i][k]) > std::abs(a[pivot][k])) pivot = i;
        std::swap(a[k], a[pivot]);
        std::swap(b[k], b[pivot]);
        for (int i = k + 1; i < kRank; ++i) {
            const cd f = a[i][k] / a[k][k];
            for (int j = k; j < kRank; ++j) a[i][j] -= f * a[k][j];
            b[i] -= f * b[k];
        }
    }
    std::array<cd, kRank> y{};
    for (int i = kRank - 1; i >= 0; --i) {
        cd s = b[i];
        for (int j = i + 1; j < kRank; ++j) s -= a[i][j] * y[j];
        y[i] = s / a[i][i];
    }
    return y;
}

cd basis_value(const Tables &tables, int k, int q) {
    return cd(tables.basis[k][q].re, tables.basis[k][q].im) / 32768.0;
}

}  // namespace

cd double_pixel(const std::array<Cint, kChannels> &x, const Tables &tables) {
    std::array<cd, kChannels> xd;
    for (int c = 0; c < kChannels; ++c) xd[c] = cd(x[c].re, x[c].im);

    // Forward-backward covariance with loading
    std::array<std::array<cd, kSub>, kSub> r{};
    for (int i = 0; i < kSub; ++i)
        for (int k = 0; k < kSub; ++k)
            for (int n = 0; n < kSubarrays; ++n) r[i][k] += xd[i + n] * std::conj(xd[k + n]);
    std::array<std::array<cd, kSub>, kSub> f{};
    double trace = 0;
    for (int i = 0; i < kSub; ++i)
        for (int k = 0; k < kSub; ++k) f[i][k] = r[i][k] + std::conj(r[15 - i][15 - k]);
    for (int i = 0; i < kSub; ++i) trace += f[i][i].real();
    for (int i = 0; i < kSub; ++i) f[i][i] += trace * tables.dload / 1048576.0;

    // Beamspace solve
    std::array<std::array<cd, kRank>, kRank> rb{};
    std::array<cd, kRank> ab{};
    for (int p = 0; p < kRank; ++p) {
        for (int k = 0; k < kSub; ++k) ab[p] += std::conj(basis_value(tables, k, p));
        for (int q = 0; q < kRank; ++q)
            for (int i = 0; i < kSub; ++i)
                for (int k = 0; k < kSub; ++k)
                    rb[p][q] += std::conj(basis_value(tables, i, p)) * f[i][k] *
                                basis_value(tables, k, q);
    }
    const auto y = solve4(rb, ab);
    cd scale = 0;
    for (int p = 0; p < kRank; ++p) scale += std::conj(ab[p]) * y[p];

    // Back-mapping and weighted sum
    cd z = 0;
    for (int k = 0; k < kSub; ++k) {
        cd w = 0;
        for (int p = 0; p < kRank; ++p) w += basis_value(tables, k, p) * y[p] / scale;
        cd x_sum = 0;
        for (int n = 0; n < kSubarrays; ++n) x_sum += xd[k + n];
        z += std::conj(w) * x_sum;
    }
    return z / 32.0;
}

// ============================================================================
// F from the full subarray matrix, and a line of pixels from their x
// ============================================================================

Tile direct_f(const std::array<Cint, kChannels> &x) {
    // R(i, k) = sum_n x[i + n] conj(x[k + n]), F(i, m) = R(i, i + m) + R(15 - m - i, 15 - i)
    std::array<std::array<Cint, kSub>, kSub> r{};
    for (int i = 0; i < kSub; ++i)
        for (int k = 0; k < kSub; ++k)
            for (int n = 0; n < kSubarrays; ++n) {
                const Cint &a = x[i + n], &b = x[k + n];
                r[i][k].re += a.re * b.re + a.im * b.im;
                r[i][k].im += a.im * b.re - a.re * b.im;
            }
    Tile f{};
    for (int m = 0; m < kSub; ++m)
        for (int i = 0; i + m < kSub; ++i) {
            const Cint &a = r[i][i + m], &b = r[kSub - 1 - m - i][kSub - 1 - i];
            f[tile_index(i, m)] = Cint{a.re + b.re, a.im + b.im};
        }
    return f;
}

std::vector<SolveTrace> line_from_x(const std::vector<std::array<Cint, kChannels>> &x,
                                    const Tables &tables, bool axial) {
    std::vector<Tile> f;
    for (const auto &v : x) f.push_back(forward_backward(v));
    if (axial) f = axial_sums(f);
    std::vector<SolveTrace> out;
    for (size_t p = 0; p < x.size(); ++p) {
        const auto cov = normalize_covariance(f[p], tables.dload);
        const auto proj = project(cov.rn, tables);
        out.push_back(solve(proj.a2, steering_ab(tables), tables, subarray_sum(x[p])));
    }
    return out;
}

// ============================================================================
// Three-pixel sums against the direct sums, edges and short lines
// ============================================================================

Result axial_sums_direct(const AxialFn &axial_fn, unsigned seed) {
    Result result;
    std::mt19937 rng(seed);
    std::uniform_int_distribution<int> full(-32768, 32767);
    for (int npix : {1, 2, 3, 7}) {
        std::vector<std::array<Cint, kChannels>> x(npix);
        for (auto &pixel : x)
            for (auto &v : pixel) v = Cint{full(rng), full(rng)};
        std::vector<Tile> f;
        for (const auto &pixel : x) f.push_back(direct_f(pixel));
        const std::vector<Tile> fa = axial_fn(f);
        if (fa.size() != f.size()) {
            result.fail("FA has " + std::to_string(fa.size()) + " pixels for " + std::to_string(npix));
            continue;
        }
        for (int p = 0; p < npix; ++p) {
            for (int t = 0; t < kTileEntries; ++t) {
                Cint sum;
                for (int q = std::max(p - 1, 0); q <= std::min(p + 1, npix - 1); ++q) {
                    sum.re += f[q][t].re;
                    sum.im += f[q][t].im;
                }
                if (fa[p][t].re != sum.re || fa[p][t].im != sum.im) {
                    result.fail("NPIX " + std::to_string(npix) + " pixel " + std::to_string(p) +
                                " entry " + std::to_string(t) + " differs from the direct sum");
                    break;
                }
            }
        }
    }
    return result;
}

// ============================================================================
// N7 reciprocal over its whole input range
// ============================================================================

Result recip_accuracy(const RecipFn &recip_fn, double bound_lsb, double *worst) {
    Result result;
    double worst_error = 0;
    for (uint64_t m = 1u << 16; m < (1u << 17); ++m) {
        const Reciprocal out = recip_fn(m);
        const double error = static_cast<double>(out.r) - std::ldexp(1.0, 33) / static_cast<double>(m);
        worst_error = std::max(worst_error, std::fabs(error));
        if (out.n != 17 || out.zero || out.r < (1 << 16) || out.r >= (1 << 17)) {
            result.fail("m " + std::to_string(m) + ": r or n out of range");
            break;
        }
    }
    if (worst_error >= bound_lsb)
        result.fail("worst error " + std::to_string(worst_error) + " LSB");

    // Every input width, against 1/v
    std::mt19937_64 rng(11);
    for (int n = 1; n <= 48; ++n) {
        for (int trial = 0; trial < 2000; ++trial) {
            const uint64_t top = static_cast<uint64_t>(1) << (n - 1);
            const uint64_t v = top | (n > 1 ? rng() % top : 0);
            const Reciprocal out = recip_fn(v);
            const double estimate = std::ldexp(static_cast<double>(out.r), -(out.n + 16));
            const double relative = std::fabs(estimate * static_cast<double>(v) - 1.0);
            if (out.n != n || relative > bound_lsb * std::ldexp(1.0, -16)) {
                result.fail("v " + std::to_string(v) + ": relative error " + std::to_string(relative));
                break;
            }
        }
    }
    const Reciprocal zero = recip_fn(0);
    if (!zero.zero) result.fail("v = 0 does not flag");
    if (worst) *worst = worst_error;
    return result;
}

// ============================================================================
// N4 forward-backward pairing and exact sums
// ============================================================================

Result covariance_pairing(const CovFn &cov_fn, unsigned seed, int count) {
    Result result;
    std::mt19937 rng(seed);
    std::uniform_int_distribution<int> full(-32768, 32767);
    for (int trial = 0; trial < count && result.pass; ++trial) {
        std::array<Cint, kChannels> x;
        const int scale = 1 << (trial % 16);
        for (auto &v : x) v = Cint{full(rng) / scale, full(rng) / scale};
        if (trial == 0)
            for (auto &v : x) v = Cint{32767, -32768};
        const CovarianceTrace cov = cov_fn(x, kDefaultDload);

        // Direct sums against the tiles
        int64_t trace = 0;
        for (int m = 0; m < kSub; ++m) {
            for (int i = 0; i + m < kSub; ++i) {
                const int j = kSub - 1 - m - i;
                Cint f;
                for (int n = 0; n < kSubarrays; ++n) {
                    const Cint &a = x[i + n], &b = x[i + m + n];
                    const Cint &c = x[j + n], &d = x[j + m + n];
                    f.re += a.re * b.re + a.im * b.im + c.re * d.re + c.im * d.im;
                    f.im += a.im * b.re - a.re * b.im + c.im * d.re - c.re * d.im;
                }
                if (m == 0) trace += f.re;
                const Cint &got = cov.f[tile_index(i, m)];
                const int64_t loading = m == 0 ? cov.lambda : 0;
                if (got.re != f.re + loading || got.im != f.im)
                    result.fail("F(" + std::to_string(i) + "," + std::to_string(m) + ") differs from the direct sum");
                const Cint &mirror = cov.rn[tile_index(j, m)];
                const Cint &rn = cov.rn[tile_index(i, m)];
                if (rn.re != mirror.re || rn.im != mirror.im)
                    result.fail("Rn(" + std::to_string(i) + "," + std::to_string(m) + ") is not persymmetric");
                if (m == 0 && (rn.im != 0 || rn.re < 0))
                    result.fail("diagonal not real and non-negative");
            }
        }
        if (trace != cov.trace) result.fail("trace differs");
        if (cov.lambda != static_cast<int64_t>((static_cast<i128>(trace) * kDefaultDload) >> 20))
            result.fail("loading differs");
        int64_t dmax = 0;
        for (int i = 0; i < kSub; ++i) dmax = std::max(dmax, cov.rn[tile_index(i, 0)].re);
        if (trace > 0 && (dmax < (1 << 16) || dmax > (1 << 17) - 1))
            result.fail("largest diagonal " + std::to_string(dmax) + " outside [2^16, 2^17)");
    }
    return result;
}

// ============================================================================
// N6 on all-zero input
// ============================================================================

Result zero_input(const SolveFn &solve_fn) {
    Result result;
    const Tables tables = default_tables();
    const std::array<Cint, kA2Entries> a2{};
    const std::array<Cint, kSub> x_sum{};
    const SolveTrace st = solve_fn(a2, steering_ab(tables), tables, x_sum);
    if (!st.zero_pivot) result.fail("SOLVE_ZERO_PIVOT not set");
    if (st.pixel.re != 0 || st.pixel.im != 0) result.fail("pixel not zero");

    // Delay-and-sum weights: w_b along ab, so w is flat at 1/16
    for (int k = 0; k < kSub; ++k)
        if (std::abs(st.w[k].re - 2048) > 2 || std::abs(st.w[k].im) > 2)
            result.fail("weight " + std::to_string(k) + " is not 1/16");
    return result;
}

// ============================================================================
// N6 intermediates stay inside their stated widths
// ============================================================================

Result intermediate_widths(const SolveFn &solve_fn, unsigned seed, int count) {
    Result result;
    const Tables tables = default_tables();
    const auto ab = steering_ab(tables);
    std::mt19937_64 rng(seed);
    auto fits = [&](const Cint &v, int bits, const char *name) {
        if (saturates(v.re, bits) || saturates(v.im, bits))
            result.fail(std::string(name) + " exceeds " + std::to_string(bits) + " bits");
    };

    for (int trial = 0; trial < count && result.pass; ++trial) {
        std::array<Cint, kA2Entries> a2{};
        const int mode = trial % 5;
        for (int p = 0; p < kRank; ++p) {
            for (int q = p; q < kRank; ++q) {
                const int bits = mode == 0 ? 1 : mode == 1 ? 12 : mode == 2 ? 30 : 47;
                const int64_t range = static_cast<int64_t>(1) << bits;
                Cint v{static_cast<int64_t>(rng() % (2 * range)) - range,
                       static_cast<int64_t>(rng() % (2 * range)) - range};
                if (p == q) v.im = 0;
                if (p == q && mode == 4) v.re = -std::abs(v.re);
                a2[a2_index(p, q)] = v;
            }
        }
        std::array<Cint, kSub> x_sum;
        for (auto &v : x_sum)
            v = Cint{static_cast<int64_t>(rng() % (1 << 21)) - (1 << 20),
                     static_cast<int64_t>(rng() % (1 << 21)) - (1 << 20)};

        const SolveTrace st = solve_fn(a2, ab, tables, x_sum);
        bool pivot_low = st.q <= 0;
        for (int k = 0; k < kRank; ++k) {
            pivot_low = pivot_low || st.dacc[k] <= 0;
            for (int j = 0; j < kRank; ++j) {
                if (j >= k) fits(st.a[k][j], 18, "A");
                fits(st.g[k][j], 18, "G");
                fits(st.lm[k][j], 18, "Lm");
            }
            fits(st.um[k], 18, "um");
            fits(st.ym[k], 18, "ym");
            fits(st.yb[k], 18, "yb");
            fits(st.abn[k], 18, "abn");
            fits(st.wb[k], 18, "wb");
            fits(st.uacc[k], 48, "uacc");
            fits(st.yacc[k], 48, "yacc");
            if (st.pivot[k].r < (1 << 16) || st.pivot[k].r >= (1 << 17))
                result.fail("pivot reciprocal out of range");
            if (st.pivot[k].n < 1 || st.pivot[k].n > 41 || st.eu[k] > 31 || st.ey[k] > 31 ||
                st.scale_exp[k] < -8 || st.scale_exp[k] > 16)
                result.fail("exponent outside its stated range");
        }
        for (int k = 0; k < kSub; ++k) fits(st.w[k], 18, "w");
        fits(st.pixel, 16, "pixel");
        if (st.scale.n > 36 || st.sab > 4) result.fail("scale exponent outside its stated range");
        if (pivot_low != st.zero_pivot) result.fail("SOLVE_ZERO_PIVOT disagrees with the pivots");

        const SolveTrace again = solve_fn(a2, ab, tables, x_sum);
        if (again.pixel.re != st.pixel.re || again.pixel.im != st.pixel.im)
            result.fail("solve is not repeatable");
    }
    return result;
}

// ============================================================================
// N4 to N6 against the double-precision pixel from the same x
// ============================================================================

Result pixel_accuracy(const std::vector<std::array<Cint, kChannels>> &inputs,
                      const Tables &tables, const Widths &widths, double bound_db,
                      double *worst_db) {
    Result result;
    double peak = 0;
    double worst = 0;
    for (const auto &x : inputs) {
        const cd reference = double_pixel(x, tables);
        const auto cov = covariance(x, tables.dload, widths);
        const auto proj = project(cov.rn, tables, widths);
        const auto st = solve(proj.a2, steering_ab(tables), tables, subarray_sum(x), widths);
        peak = std::max(peak, std::abs(reference));
        worst = std::max(worst, std::abs(cd(st.pixel.re, st.pixel.im) - reference));
    }
    const double db = 20 * std::log10(std::max(worst, 1e-12) / std::max(peak, 1e-12));
    if (worst_db) *worst_db = db;
    if (!(db < bound_db)) {
        std::ostringstream text;
        text << "error " << db << " dB against a bound of " << bound_db << " dB";
        result.fail(text.str());
    }
    return result;
}

// ============================================================================
// Normal data never saturates
// ============================================================================

Result no_saturation(const std::vector<std::string> &cases, const Widths &widths,
                     Stats *stats) {
    Result result;
    Stats total;
    for (const auto &name : cases) {
        const Case c = read_case(std::string(MVBF_CASES_DIR) + "/" + name);
        beamform_frame(c.lines, c.tables, widths, &total, 1);
    }
    for (int p = 0; p < kPointCount; ++p)
        if (total.saturated[p])
            result.fail(std::string(point_name(p)) + " saturated " +
                        std::to_string(total.saturated[p]) + " times");
    if (total.zero_pivot) result.fail("SOLVE_ZERO_PIVOT on normal data");
    if (stats) *stats = total;
    return result;
}

}  // namespace mvbf::check
