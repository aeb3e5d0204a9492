// ============================================================================
// stages.cpp
// Focus, covariance, projection and reciprocal stages
// ============================================================================
#include "mvbf/model.hpp"

#include <algorithm>
#include <stdexcept>

namespace mvbf {

// ============================================================================
// Integer primitives
// ============================================================================

int bitlen(unsigned __int128 v) {
    int n = 0;
    while (v != 0) {
        ++n;
        v >>= 1;
    }
    return n;
}

int msb(i128 v) {
    return bitlen(static_cast<unsigned __int128>(v >= 0 ? v : ~v));
}

int msb(const Cwide &v) { return std::max(msb(v.re), msb(v.im)); }

i128 rnd(i128 v, int s) {
    if (s == 0) return v;
    if (s < 0) return v * (static_cast<i128>(1) << -s);
    if (s > 120) return 0;
    return (v + (static_cast<i128>(1) << (s - 1))) >> s;
}

i128 sat(i128 v, int n) {
    const i128 hi = (static_cast<i128>(1) << (n - 1)) - 1;
    const i128 lo = -(static_cast<i128>(1) << (n - 1));
    return std::min(std::max(v, lo), hi);
}

bool saturates(i128 v, int n) { return sat(v, n) != v; }

bool Widths::operator==(const Widths &other) const {
    return x == other.x && rn == other.rn && rb == other.rb && a == other.a &&
           trace_norm == other.trace_norm && rb_base == other.rb_base &&
           recip == other.recip && wb == other.wb && w == other.w;
}

bool Widths::is_default() const { return *this == Widths(); }

// ============================================================================
// Statistics
// ============================================================================

const char *point_name(int point) {
    static const char *names[kPointCount] = {
        "x", "Rn", "RB", "A", "G", "gacc", "Lm", "uacc", "yacc",
        "yb", "wb", "w", "pixel", "dacc", "F", "T"};
    return names[point];
}

void Stats::note(int point, i128 value, int limit_bits) {
    ++samples[point];
    max_msb[point] = std::max(max_msb[point], msb(value));
    if (saturates(value, limit_bits)) ++saturated[point];
}

void Stats::merge(const Stats &other) {
    for (int p = 0; p < kPointCount; ++p) {
        saturated[p] += other.saturated[p];
        samples[p] += other.samples[p];
        max_msb[p] = std::max(max_msb[p], other.max_msb[p]);
    }
    zero_pivot += other.zero_pivot;
    pixels += other.pixels;
}

namespace {

// Quantize to the frozen scale with `drop` LSBs removed, then saturate
int64_t narrow(i128 v, int shift, int drop, int bits, int point, Stats *stats) {
    i128 q = rnd(v, shift + drop);
    if (drop > 0) q = q * (static_cast<i128>(1) << drop);
    if (stats) stats->note(point, q, bits);
    return static_cast<int64_t>(sat(q, bits));
}

}  // namespace

// ============================================================================
// N2/N3 focus and IQ
// ============================================================================

int profile_index(int channel) {
    return channel < kProfileHalf ? kProfileHalf - 1 - channel
                                  : channel - kProfileHalf;
}

bool profile_word_valid(uint32_t word) {
    const int n_int = static_cast<int>((word & 0xFFFF) >> 4);
    return (word >> 16) == 0 && n_int >= 3 && n_int <= kSamples - 5;
}

ProfileEntry decode_profile(uint32_t word) {
    ProfileEntry entry;
    entry.n_int = static_cast<int>((word & 0xFFFF) >> 4);
    entry.phase = static_cast<int>(word & 15);
    return entry;
}

Cint focus_channel(const LineSamples &samples, int channel, uint32_t word,
                   const Tables &tables, const Widths &widths, Stats *stats) {
    if (!profile_word_valid(word))
        throw std::runtime_error("profile word out of range");
    const ProfileEntry entry = decode_profile(word);
    const int16_t *s = &samples[static_cast<size_t>(channel) * kSamples];

    i128 acc_re = 0;
    i128 acc_im = 0;
    for (int k = 0; k < kTaps; ++k) {
        const int64_t v = s[entry.n_int - 3 + k];
        acc_re += v * tables.coef[entry.phase][k].re;
        acc_im += v * tables.coef[entry.phase][k].im;
    }

    const int extra = widths.x - 16;
    Cint x;
    x.re = narrow(acc_re, 10 - extra, 0, widths.x, kPointX, stats);
    x.im = narrow(acc_im, 10 - extra, 0, widths.x, kPointX, stats);
    return x;
}

std::array<Cint, kChannels> focus_iq(const LineSamples &samples, int pixel,
                                     const Tables &tables, const Widths &widths,
                                     Stats *stats) {
    std::array<Cint, kChannels> x;
    for (int c = 0; c < kChannels; ++c) {
        const uint32_t word = tables.profile[profile_index(c)][pixel];
        x[c] = focus_channel(samples, c, word, tables, widths, stats);
    }
    return x;
}

// ============================================================================
// N4 covariance
// ============================================================================

int tile_index(int i, int m) { return 16 * m - m * (m - 1) / 2 + i; }

Tile forward_backward(const std::array<Cint, kChannels> &x) {
    // Sliding sums S(i,m)
    Tile s{};
    for (int m = 0; m < kSub; ++m) {
        for (int i = 0; i + m < kSub; ++i) {
            Cint acc;
            for (int n = 0; n < kSubarrays; ++n) {
                const Cint &a = x[i + n];
                const Cint &b = x[i + m + n];
                acc.re += a.re * b.re + a.im * b.im;
                acc.im += a.im * b.re - a.re * b.im;
            }
            s[tile_index(i, m)] = acc;
        }
    }

    // Forward-backward pairing
    Tile f{};
    for (int m = 0; m < kSub; ++m) {
        for (int i = 0; i + m < kSub; ++i) {
            const Cint &a = s[tile_index(i, m)];
            const Cint &b = s[tile_index(kSub - 1 - m - i, m)];
            f[tile_index(i, m)] = Cint{a.re + b.re, a.im + b.im};
        }
    }
    return f;
}

CovarianceTrace normalize_covariance(const Tile &f, uint16_t dload,
                                     const Widths &widths, Stats *stats) {
    CovarianceTrace cov;
    cov.f = f;

    // Bounds of FA and T, scaled when the sweep widens x
    const int grow = 2 * std::max(0, widths.x - 16);
    for (const Cint &v : f) {
        if (stats) {
            stats->note(kPointF, v.re, kAxialSumBits + grow);
            stats->note(kPointF, v.im, kAxialSumBits + grow);
        }
        if (saturates(v.re, kAxialSumBits + grow) || saturates(v.im, kAxialSumBits + grow))
            throw std::logic_error("covariance entry outside 40 bits");
    }

    // Diagonal loading
    for (int i = 0; i < kSub; ++i) cov.trace += cov.f[tile_index(i, 0)].re;
    if (stats) stats->note(kPointTrace, cov.trace, kTraceBits + 1 + grow);
    if (cov.trace < 0 || static_cast<i128>(cov.trace) >= (static_cast<i128>(3) << (41 + grow)))
        throw std::logic_error("trace outside [0, 3 x 2^41)");
    cov.lambda = static_cast<int64_t>(
        (static_cast<i128>(cov.trace) * dload) >> 20);
    for (int i = 0; i < kSub; ++i) cov.f[tile_index(i, 0)].re += cov.lambda;

    // Normalization by the largest diagonal
    cov.dmax = 0;
    for (int i = 0; i < kSub; ++i) cov.dmax = std::max(cov.dmax, cov.f[tile_index(i, 0)].re);
    if (widths.trace_norm)
        cov.shift = bitlen(static_cast<unsigned __int128>(cov.trace)) - 16 - (widths.rn - 18);
    else
        cov.shift = bitlen(static_cast<unsigned __int128>(cov.dmax)) - 17 - (widths.rn - 18);
    for (int t = 0; t < kTileEntries; ++t) {
        cov.rn[t].re = narrow(cov.f[t].re, cov.shift, 0, widths.rn, kPointRn, stats);
        cov.rn[t].im = narrow(cov.f[t].im, cov.shift, 0, widths.rn, kPointRn, stats);
    }
    return cov;
}

CovarianceTrace covariance(const std::array<Cint, kChannels> &x, uint16_t dload,
                           const Widths &widths, Stats *stats) {
    return normalize_covariance(forward_backward(x), dload, widths, stats);
}

// ============================================================================
// Axial sums over three pixels
// ============================================================================

std::vector<Tile> axial_sums(const std::vector<Tile> &f) {
    const size_t count = f.size();
    std::vector<Tile> fa(f);
    for (size_t p = 0; p < count; ++p) {
        for (int t = 0; t < kTileEntries; ++t) {
            Cint &sum = fa[p][t];
            if (p > 0) {
                sum.re += f[p - 1][t].re;
                sum.im += f[p - 1][t].im;
            }
            if (p + 1 < count) {
                sum.re += f[p + 1][t].re;
                sum.im += f[p + 1][t].im;
            }
        }
    }
    return fa;
}

// ============================================================================
// N5 projection
// ============================================================================

int a2_index(int p, int q) {
    static const int index[kRank][kRank] = {
        {0, 1, 2, 3}, {1, 4, 5, 6}, {2, 5, 7, 8}, {3, 6, 8, 9}};
    return index[p][q];
}

ProjectionTrace project(const std::array<Cint, kTileEntries> &rn,
                        const Tables &tables, const Widths &widths,
                        Stats *stats) {
    ProjectionTrace proj;
    const int rb_shift = (widths.trace_norm ? 15 : widths.rb_base) + (widths.rn - 18) - (widths.rb - 18);

    // RB = R B
    for (int i = 0; i < kSub; ++i) {
        for (int q = 0; q < kRank; ++q) {
            i128 re = 0;
            i128 im = 0;
            for (int k = 0; k < kSub; ++k) {
                Cint r = k >= i ? rn[tile_index(i, k - i)] : rn[tile_index(k, i - k)];
                if (k < i) r.im = -r.im;
                const Cint &b = tables.basis[k][q];
                re += static_cast<i128>(r.re) * b.re - static_cast<i128>(r.im) * b.im;
                im += static_cast<i128>(r.re) * b.im + static_cast<i128>(r.im) * b.re;
            }
            proj.a1[i][q] = Cint{static_cast<int64_t>(re), static_cast<int64_t>(im)};
            proj.rb[i][q].re = narrow(re, rb_shift, 0, widths.rb, kPointRb, stats);
            proj.rb[i][q].im = narrow(im, rb_shift, 0, widths.rb, kPointRb, stats);
        }
    }

    // A2 = B^H RB, upper triangle
    for (int p = 0; p < kRank; ++p) {
        for (int q = p; q < kRank; ++q) {
            int64_t re = 0;
            int64_t im = 0;
            for (int i = 0; i < kSub; ++i) {
                const Cint &b = tables.basis[i][p];
                const Cint &r = proj.rb[i][q];
                re += b.re * r.re + b.im * r.im;
                im += b.re * r.im - b.im * r.re;
            }
            proj.a2[a2_index(p, q)] = Cint{re, im};
        }
    }
    return proj;
}

std::array<Cint, kRank> steering_ab(const Tables &tables) {
    std::array<Cint, kRank> ab{};
    for (int p = 0; p < kRank; ++p) {
        for (int k = 0; k < kSub; ++k) {
            ab[p].re += tables.basis[k][p].re;
            ab[p].im -= tables.basis[k][p].im;
        }
    }
    return ab;
}

// ============================================================================
// N7 reciprocal unit
// ============================================================================

int64_t recip_table(int idx) {
    const int64_t den = 65536 + 256 * static_cast<int64_t>(idx) + 128;
    const int64_t num = static_cast<int64_t>(1) << 33;
    return (2 * num + den) / (2 * den);
}

Reciprocal recip(uint64_t v, int width) {
    Reciprocal out;
    if (v == 0) {
        out.zero = true;
        v = 1;
    }
    out.n = bitlen(v);
    const uint64_t m = out.n >= 17 ? v >> (out.n - 17) : v << (17 - out.n);
    const int idx = static_cast<int>((m >> 8) & 255);
    const int64_t t0 = recip_table(idx);
    const int64_t t = (static_cast<int64_t>(1) << 34) - static_cast<int64_t>(m) * t0;
    const int64_t t17 = static_cast<int64_t>(rnd(t, 17));
    int64_t r = static_cast<int64_t>(rnd(static_cast<i128>(t0) * t17, 16));
    const int drop = 17 - width;
    if (drop > 0) r = static_cast<int64_t>(rnd(r, drop)) << drop;
    out.r = std::min<int64_t>(r, (1 << 17) - 1);
    return out;
}

}  // namespace mvbf
