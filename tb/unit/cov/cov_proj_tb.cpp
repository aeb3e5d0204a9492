// ============================================================================
// cov_proj_tb.cpp
// Verilator testbench of cov_proj against the model stages
// ============================================================================

#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcov_proj.h"
#include "mvbf/model.hpp"
#include "verilated.h"

namespace {

using i128 = __int128;

struct Cx {
    i128 re = 0;
    i128 im = 0;
};

constexpr int kChannels = 32;
constexpr int kSub = 16;
constexpr int kSubarrays = 17;
constexpr int kRank = 4;
constexpr int kEntries = 10;
constexpr int kRateLimit = 80;
constexpr int kAbDelay = 2;     // table write to ab, cycles
constexpr int kLinePixels = 1000;

// ============================================================================
// Reference, the bit-exact model stages
// ============================================================================

using Vector = std::array<Cx, kChannels>;
using Basis = std::array<std::array<Cx, kRank>, kSub>;
using Result = std::array<Cx, kEntries>;

mvbf::Tables tables_of(const Basis &basis) {
    mvbf::Tables tables;
    for (int k = 0; k < kSub; ++k)
        for (int q = 0; q < kRank; ++q)
            tables.basis[k][q] = mvbf::Cint{static_cast<int64_t>(basis[k][q].re), static_cast<int64_t>(basis[k][q].im)};
    return tables;
}

std::array<mvbf::Cint, kChannels> model_input(const Vector &x) {
    std::array<mvbf::Cint, kChannels> input{};
    for (int c = 0; c < kChannels; ++c)
        input[c] = mvbf::Cint{static_cast<int64_t>(x[c].re), static_cast<int64_t>(x[c].im)};
    return input;
}

Result project(const mvbf::CovarianceTrace &cov, const Basis &basis) {
    const mvbf::ProjectionTrace proj = mvbf::project(cov.rn, tables_of(basis));
    Result a2{};
    for (int n = 0; n < kEntries; ++n) a2[n] = Cx{proj.a2[n].re, proj.a2[n].im};
    return a2;
}

// Every pixel of one line, with the axial sums of the model when axial is set
std::vector<Result> line_reference(const std::vector<Vector> &line, bool axial, uint16_t dload,
                                   const Basis &basis) {
    std::vector<Result> out;
    if (!axial) {
        for (const Vector &x : line) out.push_back(project(mvbf::covariance(model_input(x), dload), basis));
        return out;
    }
    std::vector<mvbf::Tile> f;
    for (const Vector &x : line) f.push_back(mvbf::forward_backward(model_input(x)));
    f = mvbf::axial_sums(f);
    for (const mvbf::Tile &tile : f) out.push_back(project(mvbf::normalize_covariance(tile, dload), basis));
    return out;
}

std::array<Cx, kRank> steering(const Basis &basis) {
    const auto ab = mvbf::steering_ab(tables_of(basis));
    std::array<Cx, kRank> out{};
    for (int p = 0; p < kRank; ++p) out[p] = Cx{ab[p].re, ab[p].im};
    return out;
}

// ============================================================================
// Stimulus
// ============================================================================

std::mt19937_64 rng;

int64_t uniform(int64_t lo, int64_t hi) { return std::uniform_int_distribution<int64_t>(lo, hi)(rng); }

bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

int64_t clamp16(double v) { return std::max<int64_t>(-32768, std::min<int64_t>(32767, std::llround(v))); }

const char *kKindNames[] = {"random", "plane wave", "two waves", "zero", "full scale", "tiny", "sparse"};
constexpr int kKinds = 7;

Vector make_vector(int kind) {
    Vector x{};
    switch (kind) {
    case 0:
        for (auto &c : x) c = Cx{uniform(-32768, 32767), uniform(-32768, 32767)};
        break;
    case 1:
    case 2: {
        const int waves = kind == 1 ? 1 : 2;
        double amp[2], step[2], phase[2];
        for (int w = 0; w < waves; ++w) {
            amp[w] = static_cast<double>(uniform(100, 32000)) / waves;
            step[w] = std::uniform_real_distribution<double>(-M_PI, M_PI)(rng);
            phase[w] = std::uniform_real_distribution<double>(-M_PI, M_PI)(rng);
        }
        for (int c = 0; c < kChannels; ++c) {
            double re = 0, im = 0;
            for (int w = 0; w < waves; ++w) {
                re += amp[w] * std::cos(step[w] * c + phase[w]);
                im += amp[w] * std::sin(step[w] * c + phase[w]);
            }
            x[c] = Cx{clamp16(re + uniform(-16, 16)), clamp16(im + uniform(-16, 16))};
        }
        break;
    }
    case 3:
        break;
    case 4: {
        const bool corner = chance(0.5);
        for (auto &c : x)
            c = corner ? Cx{-32768, -32768}
                       : Cx{chance(0.5) ? 32767 : -32768, chance(0.5) ? 32767 : -32768};
        break;
    }
    case 5:
        for (auto &c : x) c = Cx{uniform(-3, 3), uniform(-3, 3)};
        break;
    default:
        x[uniform(0, kChannels - 1)] = Cx{uniform(-32768, 32767), uniform(-32768, 32767)};
        break;
    }
    return x;
}

// Columns of unit norm keep the projection operands inside 18 bits
Basis make_basis(int kind) {
    Basis basis{};
    if (kind == 0) {
        std::normal_distribution<double> normal(0.0, 1.0);
        std::complex<double> col[kRank][kSub];
        for (int q = 0; q < kRank; ++q) {
            for (int k = 0; k < kSub; ++k) col[q][k] = {normal(rng), normal(rng)};
            for (int r = 0; r < q; ++r) {
                std::complex<double> dot = 0;
                for (int k = 0; k < kSub; ++k) dot += std::conj(col[r][k]) * col[q][k];
                for (int k = 0; k < kSub; ++k) col[q][k] -= dot * col[r][k];
            }
            double norm = 0;
            for (int k = 0; k < kSub; ++k) norm += std::norm(col[q][k]);
            for (int k = 0; k < kSub; ++k) col[q][k] /= std::sqrt(norm);
        }
        for (int k = 0; k < kSub; ++k)
            for (int q = 0; q < kRank; ++q)
                basis[k][q] = Cx{clamp16(std::floor(col[q][k].real() * 32767.0)),
                                 clamp16(std::floor(col[q][k].imag() * 32767.0))};
    } else if (kind == 1) {
        for (int k = 0; k < kSub; ++k)
            for (int q = 0; q < kRank; ++q) {
                const double angle = 2.0 * M_PI * k * (q - 1.5) / kSub;
                basis[k][q] = Cx{clamp16(8191.0 * std::cos(angle)), clamp16(8191.0 * std::sin(angle))};
            }
    } else {
        // One full-scale entry per column, including -32768 on both parts
        basis[0][0] = Cx{-32768, 0};
        basis[15][1] = Cx{0, -32768};
        basis[7][2] = Cx{32767, 0};
        basis[8][3] = Cx{0, 32767};
    }
    return basis;
}

// ============================================================================
// Harness
// ============================================================================

struct Expected {
    Result a2;
    int pixel;
    bool last;
    uint64_t accepted;
};

class Bench {
public:
    explicit Bench(VerilatedContext *context) : dut(new Vcov_proj(context)) {}
    ~Bench() { dut->final(); }

    std::unique_ptr<Vcov_proj> dut;
    uint64_t cycle = 0;
    Basis basis{};
    uint16_t dload = 0x0290;
    std::deque<Expected> expected;
    int errors = 0;
    uint64_t checked = 0;
    uint64_t max_latency = 0;
    std::vector<uint64_t> output_cycles;
    int plant_at = -1;
    int issued = 0;
    bool axial = false;
    bool axial_plant = false;
    bool axial_toggle = false;

    static void put(uint32_t *words, int lsb, int width, uint64_t value) {
        for (int b = 0; b < width; ++b) {
            const int bit = lsb + b;
            const uint32_t mask = 1u << (bit % 32);
            if ((value >> b) & 1)
                words[bit / 32] |= mask;
            else
                words[bit / 32] &= ~mask;
        }
    }

    static i128 take(const uint32_t *words, int lsb, int width) {
        uint64_t value = 0;
        for (int b = 0; b < width; ++b)
            if ((words[(lsb + b) / 32] >> ((lsb + b) % 32)) & 1) value |= static_cast<uint64_t>(1) << b;
        if ((value >> (width - 1)) & 1) value |= ~static_cast<uint64_t>(0) << width;
        return static_cast<i128>(static_cast<int64_t>(value));
    }

    void tick() {
        dut->clk_core = 1;
        dut->eval();
        dut->clk_core = 0;
        dut->eval();
        ++cycle;
    }

    // Asserts reset for five cycles; the caller acts in the first cycle after it
    void reset() {
        dut->clk_core = 0;
        dut->rst_core_n = 0;
        dut->tbl_we = 0;
        dut->dload = dload;
        dut->eval();
        for (int n = 0; n < 5; ++n) {
            dut->rb_ready = chance(0.5);
            dut->eval();
            if (dut->x_ready || dut->rb_valid) {
                std::printf("transfer offered in reset at cycle %llu\n", static_cast<unsigned long long>(cycle));
                ++errors;
            }
            tick();
        }
        dut->rst_core_n = 1;
        dut->x_valid = 0;
        dut->eval();
        expected.clear();
        basis = Basis{};
    }

    void check_ab(const char *when) {
        const auto ab = steering(basis);
        for (int p = 0; p < kRank; ++p) {
            const i128 re = take(dut->ab_re.data(), 24 * p, 24);
            const i128 im = take(dut->ab_im.data(), 24 * p, 24);
            if (re != ab[p].re || im != ab[p].im) {
                if (errors++ < 10)
                    std::printf("ab(%d) %s: got (%lld, %lld), expected (%lld, %lld)\n", p, when,
                                static_cast<long long>(re), static_cast<long long>(im),
                                static_cast<long long>(ab[p].re), static_cast<long long>(ab[p].im));
            }
        }
    }

    // Table writes. ab follows a write after kAbDelay cycles, and is checked
    // then, or after the last of a burst of back-to-back writes.
    void write_table(uint16_t address, uint32_t data, bool check = true) {
        dut->tbl_we = 1;
        dut->tbl_addr = address;
        dut->tbl_wdata = data;
        tick();
        dut->tbl_we = 0;
        if (address >= 0x1000 && address < 0x1040) {
            const int k = (address - 0x1000) / 4, q = (address - 0x1000) % 4;
            basis[k][q] = Cx{static_cast<int16_t>(data & 0xffff), static_cast<int16_t>(data >> 16)};
        }
        dut->eval();
        if (check) settle_ab("after a write");
    }

    void settle_ab(const char *when) {
        for (int n = 0; n < kAbDelay; ++n) tick();
        check_ab(when);
    }

    // A shuffled load also rewrites entries back to back, which the old
    // value read of the ab update must follow.
    void load_basis(const Basis &next, bool shuffled) {
        std::vector<int> order(kSub * kRank);
        for (int n = 0; n < kSub * kRank; ++n) order[n] = n;
        if (shuffled) std::shuffle(order.begin(), order.end(), rng);
        for (int n : order) {
            const Cx &b = next[n / 4][n % 4];
            const uint32_t word = (static_cast<uint32_t>(static_cast<uint16_t>(b.im)) << 16) |
                                  static_cast<uint16_t>(b.re);
            if (shuffled && chance(0.1)) write_table(static_cast<uint16_t>(0x1000 + n), static_cast<uint32_t>(rng()), false);
            write_table(static_cast<uint16_t>(0x1000 + n), word, !shuffled || chance(0.5));
            if (shuffled && chance(0.1)) write_table(static_cast<uint16_t>(0x1100 + uniform(0, 127)), 0xdeadbeef);
            if (shuffled && chance(0.05)) write_table(0x1040, 0x7fff7fff);
        }
        settle_ab("after a load");
    }

    void compare_output() {
        if (expected.empty()) {
            std::printf("output with no pixel outstanding at cycle %llu\n", static_cast<unsigned long long>(cycle));
            ++errors;
            return;
        }
        const Expected exp = expected.front();
        expected.pop_front();
        bool good = dut->rb_pixel == exp.pixel && static_cast<bool>(dut->rb_last) == exp.last;
        for (int n = 0; n < kEntries; ++n) {
            const i128 re = take(dut->rb_re.data(), 48 * n, 48);
            const i128 im = take(dut->rb_im.data(), 48 * n, 48);
            if (re != exp.a2[n].re || im != exp.a2[n].im) {
                good = false;
                if (errors < 10)
                    std::printf("pixel %d entry %d: got (%lld, %lld), expected (%lld, %lld)\n", exp.pixel, n,
                                static_cast<long long>(re), static_cast<long long>(im),
                                static_cast<long long>(exp.a2[n].re), static_cast<long long>(exp.a2[n].im));
            }
        }
        if (!good) {
            if (errors < 10)
                std::printf("pixel %d: tag %d/%d, expected %d/%d\n", exp.pixel, dut->rb_pixel, dut->rb_last,
                            exp.pixel, exp.last);
            ++errors;
        }
        max_latency = std::max(max_latency, cycle - exp.accepted);
        output_cycles.push_back(cycle);
        ++checked;
    }

    // Streams pixels in lines of at most kLinePixels with input gaps and
    // output stalls at the given odds, for at most the given number of
    // cycles. AXIAL is taken by the unit at the pass of pixel 0, so with
    // axial_toggle it is flipped at random from pixel 2 on, which is offered
    // only after that pass has started, and must have no effect.
    void run(int pixels, double gap, double stall, int kind, uint64_t cycles = ~0ull) {
        const uint64_t stop = cycles > ~0ull - cycle ? ~0ull : cycle + cycles;
        std::vector<Vector> vectors;
        for (int n = 0; n < pixels; ++n) vectors.push_back(make_vector(kind >= 0 ? kind : uniform(0, kKinds - 1)));
        std::vector<Result> references;
        for (int first = 0; first < pixels; first += kLinePixels) {
            const int count = std::min(kLinePixels, pixels - first);
            const std::vector<Vector> line(vectors.begin() + first, vectors.begin() + first + count);
            const auto part = line_reference(line, axial && !axial_plant, dload, basis);
            references.insert(references.end(), part.begin(), part.end());
        }
        dut->axial = axial;
        int next = 0;
        bool presenting = false;
        uint64_t quiet = 0;
        while ((next < pixels || !expected.empty()) && cycle < stop) {
            if (!presenting && next < pixels && !chance(gap)) {
                Vector applied = vectors[next];
                if (issued == plant_at) applied[3].re ^= 0x4000;
                for (int c = 0; c < kChannels; ++c) {
                    put(dut->x_re.data(), 16 * c, 16, static_cast<uint64_t>(applied[c].re));
                    put(dut->x_im.data(), 16 * c, 16, static_cast<uint64_t>(applied[c].im));
                }
                dut->x_pixel = next % kLinePixels;
                dut->x_last = next == pixels - 1 || next % kLinePixels == kLinePixels - 1;
                dut->axial = axial_toggle && next % kLinePixels >= 2 && chance(0.5) ? !axial : axial;
                presenting = true;
            }
            dut->x_valid = presenting;
            dut->rb_ready = !chance(stall);
            dut->eval();

            const bool accept = presenting && dut->x_ready;
            const bool take = dut->rb_valid && dut->rb_ready;
            if (accept)
                expected.push_back(Expected{references[next], next % kLinePixels,
                                            next == pixels - 1 || next % kLinePixels == kLinePixels - 1,
                                            cycle});
            if (take) compare_output();
            tick();
            if (accept) {
                presenting = false;
                ++next;
                ++issued;
            }
            quiet = accept || take ? 0 : quiet + 1;
            if (quiet > 5000) {
                std::printf("time-out: %zu pixels outstanding\n", expected.size());
                ++errors;
                break;
            }
        }
        if (cycle >= stop) return;
        dut->x_valid = 0;
        dut->rb_ready = 0;
        dut->eval();
    }
};

// Cycles per output over the last three quarters of a run, -1 with too few
double rate_of(const std::vector<uint64_t> &out) {
    if (out.size() < 8) return -1.0;
    const size_t warm = out.size() / 4;
    return static_cast<double>(out.back() - out[warm]) / static_cast<double>(out.size() - 1 - warm);
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    uint64_t seed = 1;
    int pixels = 400;
    bool plant = false;
    bool plant_axial = false;
    for (int n = 1; n < argc; ++n) {
        if (!std::strncmp(argv[n], "+seed=", 6)) seed = std::strtoull(argv[n] + 6, nullptr, 0);
        if (!std::strncmp(argv[n], "+pixels=", 8)) pixels = std::atoi(argv[n] + 8);
        if (!std::strcmp(argv[n], "+plant")) plant = true;
        if (!std::strcmp(argv[n], "+plant_axial")) plant_axial = true;
    }
    rng.seed(seed);
    std::printf("seed %llu, %d pixels per run%s%s\n", static_cast<unsigned long long>(seed), pixels,
                plant ? ", planted bad input at pixel 7" : "",
                plant_axial ? ", planted reference without axial averaging" : "");

    Bench bench(context.get());
    if (plant) bench.plant_at = 7;
    bench.axial_plant = plant_axial;
    bench.reset();
    bench.check_ab("after reset");

    // Every stimulus kind under every basis, with stalls and gaps
    const uint16_t dloads[] = {0x0290, 0x0000, 0xffff};
    for (int basis_kind = 0; basis_kind < 3; ++basis_kind) {
        bench.load_basis(make_basis(basis_kind), true);
        bench.dload = dloads[basis_kind];
        bench.dut->dload = bench.dload;
        for (int kind = 0; kind < kKinds; ++kind) bench.run(8, 0.3, 0.3, kind);
        bench.run(pixels / 4, 0.2, 0.5, -1);
        std::printf("basis %d, dload 0x%04x: %llu pixels checked, %d errors\n", basis_kind, bench.dload,
                    static_cast<unsigned long long>(bench.checked), bench.errors);
    }

    // Reset with pixels in flight, then a pixel offered in the first cycle
    // after it, against the zero basis that reset leaves
    bench.run(20, 0.1, 0.3, -1, 700);
    size_t dropped = bench.expected.size();
    bench.reset();
    bench.check_ab("after reset in traffic");
    bench.run(4, 0.0, 0.0, 0);

    // Again, with a basis write in the first cycle after reset
    bench.load_basis(make_basis(1), false);
    bench.run(20, 0.1, 0.3, -1, 700);
    dropped += bench.expected.size();
    bench.reset();
    bench.load_basis(make_basis(0), true);
    bench.dload = 0x0290;
    bench.dut->dload = bench.dload;
    bench.run(40, 0.2, 0.3, -1);
    std::printf("reset in traffic: %zu pixels dropped, %llu pixels checked, %d errors\n", dropped,
                static_cast<unsigned long long>(bench.checked), bench.errors);

    // Axial averaging: lines of one, two, three and more pixels, every
    // stimulus kind and full-scale vectors on neighbouring pixels
    bench.axial = true;
    for (int basis_kind = 0; basis_kind < 3; ++basis_kind) {
        bench.load_basis(make_basis(basis_kind), true);
        bench.dload = dloads[basis_kind];
        bench.dut->dload = bench.dload;
        for (int count : {1, 2, 3, 5}) bench.run(count, 0.3, 0.3, -1);
        bench.run(6, 0.3, 0.3, 4);
        for (int kind = 0; kind < kKinds; ++kind) bench.run(8, 0.3, 0.3, kind);
        bench.run(pixels / 4, 0.2, 0.5, -1);
        std::printf("axial, basis %d, dload 0x%04x: %llu pixels checked, %d errors\n", basis_kind, bench.dload,
                    static_cast<unsigned long long>(bench.checked), bench.errors);
    }

    // Lines alternating between the modes, AXIAL flipped inside every line
    bench.axial_toggle = true;
    for (int n = 0; n < 6; ++n) {
        bench.axial = n % 3 != 1;
        bench.run(n < 3 ? 1 + n : 30, 0.2, 0.3, -1);
    }
    bench.axial_toggle = false;
    std::printf("axial, modes alternating: %llu pixels checked, %d errors\n",
                static_cast<unsigned long long>(bench.checked), bench.errors);

    // Reset in mid-line with the averaging on, then lines in both modes
    bench.axial = true;
    bench.run(20, 0.1, 0.3, -1, 700);
    dropped += bench.expected.size();
    bench.reset();
    bench.run(3, 0.0, 0.0, 0);
    bench.load_basis(make_basis(0), true);
    bench.dload = 0x0290;
    bench.dut->dload = bench.dload;
    for (int n = 0; n < 3; ++n) {
        bench.axial = n != 1;
        bench.run(12, 0.2, 0.3, -1);
    }
    std::printf("axial, reset in traffic: %zu pixels dropped in all, %llu pixels checked, %d errors\n", dropped,
                static_cast<unsigned long long>(bench.checked), bench.errors);

    // Unloaded latency of the averaging, a line of two pixels
    bench.max_latency = 0;
    bench.run(2, 0.0, 0.0, 0);
    const uint64_t axial_latency = bench.max_latency;

    // Sustained rate with the averaging on
    bench.output_cycles.clear();
    bench.run(pixels, 0.0, 0.0, -1);
    const double axial_rate = rate_of(bench.output_cycles);
    bench.axial = false;

    // Unloaded latency, one pixel into an empty pipeline
    bench.max_latency = 0;
    bench.run(1, 0.0, 0.0, 0);
    const uint64_t latency = bench.max_latency;

    // Sustained rate, no gaps and no stalls
    bench.output_cycles.clear();
    bench.max_latency = 0;
    bench.run(pixels, 0.0, 0.0, -1);
    const double rate = rate_of(bench.output_cycles);
    if (rate < 0 || axial_rate < 0) {
        std::printf("FAIL: too few outputs in a rate run\n");
        return 1;
    }
    std::printf("sustained rate: %.2f cycles per pixel, %.2f with axial averaging, over %d pixels (limit %d)\n",
                rate, axial_rate, pixels, kRateLimit);
    std::printf("latency: %llu cycles unloaded, %llu cycles at the sustained rate, %llu for a line of two "
                "with axial averaging\n",
                static_cast<unsigned long long>(latency), static_cast<unsigned long long>(bench.max_latency),
                static_cast<unsigned long long>(axial_latency));
    if (rate > kRateLimit || axial_rate > kRateLimit) {
        std::printf("rate above %d cycles per pixel\n", kRateLimit);
        ++bench.errors;
    }

    std::printf("%llu pixels checked, %d errors\n", static_cast<unsigned long long>(bench.checked), bench.errors);
    if (bench.checked + dropped != static_cast<uint64_t>(bench.issued)) {
        std::printf("%d pixels issued, %llu checked and %zu dropped by reset\n", bench.issued,
                    static_cast<unsigned long long>(bench.checked), dropped);
        ++bench.errors;
    }
    if (bench.errors != 0 || context->gotError()) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
