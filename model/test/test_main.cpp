// ============================================================================
// test_main.cpp
// Model unit tests, one ctest entry per name
// ============================================================================
#include "checks.hpp"

#include <cmath>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <map>
#include <random>
#include <unistd.h>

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

    // Three-pixel axial sums
    t["axial_sums_direct"] = [] {
        auto r = check::axial_sums_direct(axial_sums, 21);
        for (const auto &x : plane_waves(4, 20, 32000.0, 0.7, 100.0)) {
            const Tile f = forward_backward(x);
            const Tile d = check::direct_f(x);
            for (int e = 0; e < kTileEntries; ++e)
                if (f[e].re != d[e].re || f[e].im != d[e].im) r.fail("F differs from R + J R* J");
        }
        return r;
    };
    t["axial_check_catches_replicated_edge"] = [] {
        return expect_failure(check::axial_sums_direct(
            [](const std::vector<Tile> &f) {
                std::vector<Tile> fa = axial_sums(f);
                for (int e = 0; e < kTileEntries; ++e) {
                    fa.front()[e].re += f.front()[e].re;
                    fa.front()[e].im += f.front()[e].im;
                }
                return fa;
            },
            21));
    };
    t["axial_zero_neighbours"] = [] {
        check::Result r;
        const Tables tables = check::default_tables();
        const auto wave = plane_waves(5, 1, 20000.0, 0.5, 50.0)[0];
        std::vector<std::array<Cint, kChannels>> x(5);
        x[2] = wave;
        const auto on = check::line_from_x(x, tables, true);
        const auto off = check::line_from_x(x, tables, false);
        auto same = [](const Cint &a, const Cint &b) { return a.re == b.re && a.im == b.im; };

        // Pixels 0 and 4 see no echo, pixel 1 and 3 take the weights of pixel 2
        for (int p : {0, 4})
            if (!on[p].zero_pivot || on[p].pixel.re || on[p].pixel.im)
                r.fail("pixel " + std::to_string(p) + " without an echo in reach is not a zero pivot");
        for (int p : {1, 3}) {
            if (on[p].zero_pivot) r.fail("pixel " + std::to_string(p) + " beside the echo flags");
            if (on[p].pixel.re || on[p].pixel.im) r.fail("pixel " + std::to_string(p) + " with zero x is not 0");
            for (int k = 0; k < kSub; ++k)
                if (!same(on[p].w[k], on[2].w[k]))
                    r.fail("pixel " + std::to_string(p) + " weights differ from pixel 2");
            if (!off[p].zero_pivot) r.fail("mode off: pixel " + std::to_string(p) + " does not flag");
        }
        if (!same(on[2].pixel, off[2].pixel)) r.fail("pixel 2 differs from mode off");

        // NPIX = 1 uses F_0 alone
        const std::vector<std::array<Cint, kChannels>> one{wave};
        if (!same(check::line_from_x(one, tables, true)[0].pixel,
                  check::line_from_x(one, tables, false)[0].pixel))
            r.fail("NPIX 1 differs from mode off");
        std::printf("pixel 2 %lld %lld, weight 0 of pixels 1 to 3 %lld %lld %lld\n",
                    static_cast<long long>(on[2].pixel.re), static_cast<long long>(on[2].pixel.im),
                    static_cast<long long>(on[1].w[0].re), static_cast<long long>(on[2].w[0].re),
                    static_cast<long long>(on[3].w[0].re));
        return r;
    };
    t["axial_full_scale"] = [] {
        check::Result r;
        const int64_t full_trace = 3LL * 16 * 34 * (1LL << 31);
        for (int pattern = 0; pattern < 3; ++pattern) {
            // Every channel at -2^15 in both parts gives the largest |x|^2
            std::array<Cint, kChannels> x;
            for (int c = 0; c < kChannels; ++c)
                x[c] = pattern == 0 ? Cint{-32768, -32768}
                       : pattern == 1 ? (c % 2 ? Cint{-32768, 32767} : Cint{32767, -32768})
                                      : Cint{32767, -32768};
            const Cint corner = x[1];
            const std::vector<Tile> fa = axial_sums({forward_backward(x), forward_backward(x),
                                                     forward_backward(x)});
            int widest = 0;
            for (const Cint &v : fa[1]) widest = std::max({widest, msb(v.re), msb(v.im)});
            if (widest > kAxialSumBits - 1) r.fail("FA outside 40 bits");
            for (uint16_t dload : {uint16_t(0x0000), kDefaultDload, uint16_t(0xFFFF)}) {
                Stats stats;
                const auto cov = normalize_covariance(fa[1], dload, Widths(), &stats);
                if (cov.trace >= (3LL << 41)) r.fail("T reaches 3 x 2^41");
                if (cov.dmax >= (1LL << 40)) r.fail("Dmax outside 40 bits");
                if (stats.saturated[kPointRn] > 16) r.fail("Rn saturates off the diagonal");
                std::printf("x %6lld %6lld  dload 0x%04x  FA msb %d  T %lld (msb %d)  Lambda %lld  "
                            "Dmax %lld (bitlen %d)  sh %d\n",
                            static_cast<long long>(corner.re), static_cast<long long>(corner.im), dload,
                            widest, static_cast<long long>(cov.trace), msb(cov.trace),
                            static_cast<long long>(cov.lambda), static_cast<long long>(cov.dmax),
                            bitlen(static_cast<unsigned __int128>(cov.dmax)), cov.shift);
                if (corner.re == -32768 && corner.im == -32768 && cov.trace != full_trace)
                    r.fail("T of three full-scale pixels is not 1632 x 2^31");
            }
        }
        return r;
    };
    t["axial_bound_check_catches_wide_sum"] = [] {
        check::Result r;
        Tile wide{};
        wide[tile_index(3, 2)].im = static_cast<int64_t>(1) << 39;
        Tile heavy{};
        for (int i = 0; i < kSub; ++i) heavy[tile_index(i, 0)].re = (static_cast<int64_t>(1) << 39) - 1;
        for (const Tile *bad : {&wide, &heavy}) {
            try {
                normalize_covariance(*bad, kDefaultDload);
                r.fail(bad == &wide ? "an FA entry of 2^39 was accepted" : "T of 2^43 was accepted");
            } catch (const std::logic_error &e) {
                r.detail += std::string(r.detail.empty() ? "caught: " : ", ") + e.what();
            }
        }
        return r;
    };
    t["axial_line_matches_stages"] = [] {
        check::Result r;
        const Case c = read_case(std::string(MVBF_CASES_DIR) + "/short_frame_stalls");
        const auto &samples = c.lines[0];
        std::vector<std::array<Cint, kChannels>> x;
        for (int p = 0; p < c.tables.npix; ++p) x.push_back(focus_iq(samples, p, c.tables));
        const auto stages = check::line_from_x(x, c.tables, true);
        const auto words = beamform_line(samples, c.tables, Widths(), nullptr, nullptr, true);
        const auto off = beamform_line(samples, c.tables);
        int changed = 0;
        for (int p = 0; p < c.tables.npix; ++p) {
            if (words[p] != pack_pixel(stages[p].pixel)) r.fail("pixel " + std::to_string(p) + " differs from the stages");
            changed += words[p] != off[p];
        }
        for (int p : {0, 1, 31, 62, 63})
            if (pack_pixel(beamform_pixel(samples, p, c.tables, Widths(), nullptr, true).solve.pixel) != words[p])
                r.fail("single pixel " + std::to_string(p) + " differs from the line");
        // Most pixels away from the point pair are 0 or 1 LSB in either mode
        if (changed < 10) r.fail("mode on changes only " + std::to_string(changed) + " pixels");

        // NPIX 1 and 2 lines
        for (int npix : {1, 2}) {
            Tables short_line = c.tables;
            short_line.npix = npix;
            const auto on_words = beamform_line(samples, short_line, Widths(), nullptr, nullptr, true);
            const std::vector<std::array<Cint, kChannels>> xs(x.begin(), x.begin() + npix);
            const auto expect = check::line_from_x(xs, short_line, true);
            for (int p = 0; p < npix; ++p)
                if (on_words[p] != pack_pixel(expect[p].pixel))
                    r.fail("NPIX " + std::to_string(npix) + " pixel " + std::to_string(p) + " differs");
            if (npix == 1 && on_words[0] != off[0]) r.fail("NPIX 1 differs from mode off");
        }
        std::printf("mode on changes %d of %d pixels of short_frame_stalls line 0\n", changed, c.tables.npix);
        return r;
    };
    t["axial_off_unchanged"] = [] {
        check::Result r;
        for (const char *name : {"short_frame_stalls", "zero_line", "saturating_line", "complex_basis"}) {
            const std::string dir = std::string(MVBF_CASES_DIR) + "/" + name;
            const Case c = read_case(dir);
            for (uint8_t mode : c.axial)
                if (mode) r.fail(std::string(name) + ": AXIAL is not 0 by default");
            const std::vector<uint8_t> off(c.lines.size(), 0);
            std::vector<uint32_t> words, plain;
            for (const auto &line : beamform_frame(c.lines, c.tables, Widths(), nullptr, 1, off))
                words.insert(words.end(), line.begin(), line.end());
            for (const auto &line : beamform_frame(c.lines, c.tables))
                plain.insert(plain.end(), line.begin(), line.end());
            std::string first;
            if (compare_pixels(read_hex(dir + "/pixels.hex"), words, c.tables.npix, &first))
                r.fail(std::string(name) + ": " + first);
            if (words != plain) r.fail(std::string(name) + ": explicit mode 0 differs from the default");
        }
        return r;
    };
    t["axial_off_check_catches_mode_on"] = [] {
        const std::string dir = std::string(MVBF_CASES_DIR) + "/short_frame_stalls";
        const Case c = read_case(dir);
        const std::vector<uint8_t> on(c.lines.size(), 1);
        std::vector<uint32_t> words;
        for (const auto &line : beamform_frame(c.lines, c.tables, Widths(), nullptr, 1, on))
            words.insert(words.end(), line.begin(), line.end());
        check::Result r;
        std::string first;
        if (compare_pixels(read_hex(dir + "/pixels.hex"), words, c.tables.npix, &first) == 0)
            r.fail("mode on gave the committed mode-off pixels");
        else
            r.detail = "caught: " + first;
        return r;
    };
    t["case_axial_field"] = [] {
        check::Result r;
        namespace fs = std::filesystem;
        const fs::path scratch = fs::temp_directory_path() / ("mvbf_axial_" + std::to_string(::getpid()));
        fs::remove_all(scratch);
        fs::copy(fs::path(MVBF_CASES_DIR) / "short_frame_stalls", scratch);
        auto with = [&](const std::string &field) {
            std::ofstream regs(scratch / "regs.txt");
            regs << "dload 0x0290\nnpix 64\nnline 2\n" << field << "\n";
        };
        const std::vector<std::pair<std::string, std::vector<uint8_t>>> good = {
            {"", {0, 0}}, {"axial 1", {1, 1}}, {"axial 0x1", {1, 1}}, {"axial 0,1", {0, 1}},
            {"axial 1,0 # line 1 off", {1, 0}}};
        for (const auto &[field, modes] : good) {
            with(field);
            try {
                if (read_case(scratch.string()).axial != modes) r.fail("'" + field + "' read wrongly");
            } catch (const std::exception &e) {
                r.fail("'" + field + "' refused: " + e.what());
            }
        }
        for (const char *field : {"axial 2", "axial 0,1,1", "axial 1,", "axial ,1", "axial 1 0", "axial on"}) {
            with(field);
            try {
                read_case(scratch.string());
                r.fail(std::string("'") + field + "' accepted");
            } catch (const std::runtime_error &) {
            }
        }
        fs::remove_all(scratch);
        return r;
    };

    // Committed expected pixels
    t["cases_match_model"] = [] {
        check::Result r;
        for (const char *name : {"short_frame_stalls", "zero_line", "saturating_line", "complex_basis",
                                 "axial_lines"}) {
            const std::string dir = std::string(MVBF_CASES_DIR) + "/" + name;
            const Case c = read_case(dir);
            std::vector<uint32_t> words;
            for (const auto &line : beamform_frame(c.lines, c.tables, Widths(), nullptr, 1, c.axial))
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
