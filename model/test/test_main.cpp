// ============================================================================
// test_main.cpp
// Model unit tests, one ctest entry per name
// ============================================================================
#include "checks.hpp"

#include <cmath>
#include <cstdio>
#include <map>
#include <random>

using namespace mvbf;

namespace {

using Test = std::function<check::Result()>;

// ----------------------------------------------------------------------------
// Inputs
// ----------------------------------------------------------------------------

// Plane waves across the aperture, optionally a second source and noise
std::vector<std::array<Cint, kChannels>> plane_waves(unsigned seed, int count, double amplitude,
                                                     double second, double noise) {
    std::mt19937 rng(seed);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::normal_distribution<double> gauss(0.0, 1.0);
    std::vector<std::array<Cint, kChannels>> inputs;
    for (int t = 0; t < count; ++t) {
        const double phase0 = 2 * M_PI * uniform(rng);
        const double step = 0.3 * (uniform(rng) - 0.5);
        const double phase1 = 2 * M_PI * uniform(rng);
        const double step1 = 0.6 * (uniform(rng) - 0.5);
        std::array<Cint, kChannels> x;
        for (int c = 0; c < kChannels; ++c) {
            double re = amplitude * std::cos(phase0 + step * c);
            double im = amplitude * std::sin(phase0 + step * c);
            re += second * amplitude * std::cos(phase1 + step1 * c) + noise * gauss(rng);
            im += second * amplitude * std::sin(phase1 + step1 * c) + noise * gauss(rng);
            x[c].re = std::lround(std::max(-32768.0, std::min(32767.0, re)));
            x[c].im = std::lround(std::max(-32768.0, std::min(32767.0, im)));
        }
        inputs.push_back(x);
    }
    return inputs;
}

check::Result expect_failure(const check::Result &result) {
    check::Result out;
    if (result.pass) out.fail("the check passed on a broken stage");
    else out.detail = "caught: " + result.detail;
    return out;
}

Reciprocal recip_default(uint64_t v) { return recip(v); }

CovarianceTrace cov_default(const std::array<Cint, kChannels> &x, uint16_t dload) {
    return covariance(x, dload);
}

SolveTrace solve_default(const std::array<Cint, kA2Entries> &a2, const std::array<Cint, kRank> &ab,
                         const Tables &tables, const std::array<Cint, kSub> &x_sum) {
    return solve(a2, ab, tables, x_sum);
}

// ----------------------------------------------------------------------------
// Tests
// ----------------------------------------------------------------------------

std::map<std::string, Test> tests() {
    std::map<std::string, Test> t;

    // N7
    t["recip_range"] = [] {
        double worst = 0;
        auto r = check::recip_accuracy(recip_default, 2.0, &worst);
        std::printf("recip: worst |r - 2^33/m| = %.3f LSB over m in [2^16, 2^17)\n", worst);
        return r;
    };
    t["recip_check_catches_table_only"] = [] {
        return expect_failure(check::recip_accuracy(
            [](uint64_t v) {
                Reciprocal out = recip(v);
                const int n = out.n;
                const uint64_t m = n >= 17 ? v >> (n - 17) : v << (17 - n);
                out.r = recip_table(static_cast<int>((m >> 8) & 255));
                return out;
            },
            2.0, nullptr));
    };

    // N4
    t["covariance_pairing"] = [] { return check::covariance_pairing(cov_default, 5, 300); };
    t["covariance_check_catches_sum_error"] = [] {
        return expect_failure(check::covariance_pairing(
            [](const std::array<Cint, kChannels> &x, uint16_t dload) {
                CovarianceTrace cov = covariance(x, dload);
                cov.f[tile_index(2, 3)].im += 1;
                return cov;
            },
            5, 3));
    };

    // N6 extremes
    t["solve_zero_input"] = [] {
        auto r = check::zero_input(solve_default);
        const Tables tables = check::default_tables();
        const LineSamples zeros(kChannels * kSamples, 0);
        bool flag = false;
        const auto words = beamform_line(zeros, tables, Widths(), nullptr, &flag);
        for (uint32_t w : words)
            if (w != 0) r.fail("all-zero firing gives a nonzero pixel");
        if (!flag) r.fail("all-zero firing does not flag");
        return r;
    };
    t["solve_zero_check_catches_missing_flag"] = [] {
        return expect_failure(check::zero_input([](const auto &a2, const auto &ab, const auto &tb,
                                                   const auto &xs) {
            SolveTrace st = solve(a2, ab, tb, xs);
            st.zero_pivot = false;
            return st;
        }));
    };
    t["solve_tiny_pivots"] = [] { return check::intermediate_widths(solve_default, 3, 5000); };
    t["solve_width_check_catches_overflow"] = [] {
        return expect_failure(check::intermediate_widths(
            [](const auto &a2, const auto &ab, const auto &tb, const auto &xs) {
                SolveTrace st = solve(a2, ab, tb, xs);
                st.g[2][1].re = 1 << 17;
                return st;
            },
            3, 5));
    };
    t["solve_full_scale_coherent"] = [] {
        const Tables tables = check::default_tables();
        double worst = 0;
        auto r = check::pixel_accuracy(plane_waves(1, 300, 32000.0, 0.0, 4.0), tables, Widths(),
                                       -50.0, &worst);
        std::printf("full-scale coherent: %.1f dB of peak\n", worst);
        std::array<Cint, kChannels> flat;
        for (auto &v : flat) v = Cint{32767, 0};
        const auto cov = covariance(flat, tables.dload);
        const auto proj = project(cov.rn, tables);
        Stats stats;
        const auto flat_st = solve(proj.a2, steering_ab(tables), tables, subarray_sum(flat),
                                   Widths(), &stats);
        std::printf("flat full-scale pixel %lld %lld\n", static_cast<long long>(flat_st.pixel.re),
                    static_cast<long long>(flat_st.pixel.im));
        if (std::llabs(flat_st.pixel.re - 17407) > 2 || flat_st.pixel.im != 0)
            r.fail("flat full-scale pixel is not 17/32 of 32767");
        for (int p = 0; p < kPointCount; ++p)
            if (stats.saturated[p]) r.fail(std::string("flat full-scale saturates ") + point_name(p));
        return r;
    };
    t["solve_ill_conditioned"] = [] {
        check::Result r;
        for (uint16_t dload : {0x0290, 0x0100, 0x0040, 0x0010, 0x0004, 0x0000}) {
            Tables tables = check::default_tables();
            tables.dload = dload;
            const auto inputs = plane_waves(2, 300, 20000.0, 0.5, 0.5);
            double worst = 0;
            const auto acc = check::pixel_accuracy(inputs, tables, Widths(), -50.0, &worst);
            Stats stats;
            for (const auto &x : inputs) {
                const auto cov = covariance(x, tables.dload, Widths(), &stats);
                const auto proj = project(cov.rn, tables, Widths(), &stats);
                solve(proj.a2, steering_ab(tables), tables, subarray_sum(x), Widths(), &stats);
            }
            std::printf("dload 0x%04x: %6.1f dB of peak, zero pivots %llu, saturations:", dload, worst,
                        static_cast<unsigned long long>(stats.zero_pivot));
            for (int p = 0; p < kPointCount; ++p)
                if (stats.saturated[p])
                    std::printf(" %s %llu", point_name(p), static_cast<unsigned long long>(stats.saturated[p]));
            std::printf("\n");

            // Accurate range, then internal headroom, then anything defined
            if (dload >= 0x0100 && !acc.pass) r.fail("dload " + std::to_string(dload) + ": " + acc.detail);
            const bool internal = dload >= 0x0100 ? true : dload >= 0x0004;
            for (int p = 0; p < kPointCount && internal; ++p) {
                const bool output = p == kPointWb || p == kPointW || p == kPointPixel;
                if (stats.saturated[p] && (dload >= 0x0100 || !output))
                    r.fail("dload " + std::to_string(dload) + ": " + point_name(p) + " saturates");
            }
        }
        return r;
    };
    t["solve_accuracy_check_catches_narrow_weights"] = [] {
        Widths narrow;
        narrow.wb = 8;
        return expect_failure(check::pixel_accuracy(plane_waves(1, 50, 32000.0, 0.0, 4.0),
                                                    check::default_tables(), narrow, -50.0, nullptr));
    };

    // Ranges on the committed normal cases
    t["ranges_normal_data"] = [] {
        Stats stats;
        auto r = check::no_saturation({"short_frame_stalls", "complex_basis"}, Widths(), &stats);
        std::printf("%-8s %10s %10s %8s\n", "point", "values", "saturated", "max_msb");
        for (int p = 0; p < kPointCount; ++p)
            std::printf("%-8s %10llu %10llu %8d\n", point_name(p),
                        static_cast<unsigned long long>(stats.samples[p]),
                        static_cast<unsigned long long>(stats.saturated[p]), stats.max_msb[p]);
        return r;
    };
    t["ranges_check_catches_rb_overflow"] = [] {
        Widths broken;
        broken.rb_base = 15;
        return expect_failure(check::no_saturation({"short_frame_stalls"}, broken, nullptr));
    };

    // Committed expected pixels
    t["cases_match_model"] = [] {
        check::Result r;
        for (const char *name : {"short_frame_stalls", "zero_line", "saturating_line", "complex_basis"}) {
            const std::string dir = std::string(MVBF_CASES_DIR) + "/" + name;
            const Case c = read_case(dir);
            std::vector<uint32_t> words;
            for (const auto &line : beamform_frame(c.lines, c.tables))
                words.insert(words.end(), line.begin(), line.end());
            std::string first;
            if (compare_pixels(read_hex(dir + "/pixels.hex"), words, c.tables.npix, &first))
                r.fail(std::string(name) + ": " + first);
        }
        return r;
    };
    t["cases_check_catches_changed_pixel"] = [] {
        const std::string dir = std::string(MVBF_CASES_DIR) + "/short_frame_stalls";
        const Case c = read_case(dir);
        auto words = beamform_frame(c.lines, c.tables)[0];
        auto expected = read_hex(dir + "/pixels.hex");
        expected.resize(words.size());
        words[17] ^= 1;
        check::Result r;
        std::string first;
        if (compare_pixels(expected, words, c.tables.npix, &first) == 0)
            r.fail("a changed pixel was not reported");
        else
            r.detail = "caught: " + first;
        return r;
    };
    return t;
}

}  // namespace

int main(int argc, char **argv) {
    const auto all = tests();
    if (argc != 2) {
        for (const auto &entry : all) std::printf("%s\n", entry.first.c_str());
        return argc == 1 ? 0 : 2;
    }
    const auto found = all.find(argv[1]);
    if (found == all.end()) {
        std::fprintf(stderr, "unknown test %s\n", argv[1]);
        return 2;
    }
    try {
        const check::Result r = found->second();
        std::printf("%s: %s%s%s\n", argv[1], r.pass ? "PASS" : "FAIL", r.detail.empty() ? "" : ", ",
                    r.detail.c_str());
        return r.pass ? 0 : 1;
    } catch (const std::exception &e) {
        std::fprintf(stderr, "%s: FAIL, exception %s\n", argv[1], e.what());
        return 1;
    }
}
