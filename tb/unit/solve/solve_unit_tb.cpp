// ============================================================================
// solve_unit_tb.cpp
// Verilator testbench of solve_unit against the model solve
// ============================================================================

#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vsolve_unit.h"
#include "mvbf/model.hpp"
#include "solve_registers.h"
#include "svdpi.h"
#include "verilated.h"

namespace {

constexpr int kChannels = 32;
constexpr int kSub = 16;
constexpr int kRank = 4;
constexpr int kEntries = 10;
constexpr int kSlots = 8;
constexpr int kCovCapacity = 6;

using Vector = std::array<mvbf::Cint, kChannels>;
using Basis = std::array<std::array<mvbf::Cint, kRank>, kSub>;

std::mt19937_64 rng;

int64_t uniform(int64_t lo, int64_t hi) { return std::uniform_int_distribution<int64_t>(lo, hi)(rng); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }
int64_t clamp16(double v) { return std::max<int64_t>(-32768, std::min<int64_t>(32767, std::llround(v))); }

// ============================================================================
// Stimulus
// ============================================================================

const char *kKindNames[] = {"random", "plane wave", "two waves", "zero", "full scale", "tiny", "sparse",
                            "pure wave"};
constexpr int kKinds = 8;

Vector make_vector(int kind) {
    Vector x{};
    switch (kind) {
    case 0: {
        const int64_t amp = chance(0.5) ? 32767 : uniform(1, 32767);
        for (auto &c : x) c = mvbf::Cint{uniform(-amp - 1, amp), uniform(-amp - 1, amp)};
        break;
    }
    case 1:
    case 2:
    case 7: {
        const int waves = kind == 2 ? 2 : 1;
        const int noise = kind == 7 ? 0 : 16;
        double amp[2], step[2], phase[2];
        for (int w = 0; w < waves; ++w) {
            amp[w] = static_cast<double>(uniform(100, 32000)) / waves;
            step[w] = std::uniform_real_distribution<double>(-M_PI, M_PI)(rng);
            phase[w] = std::uniform_real_distribution<double>(-M_PI, M_PI)(rng);
        }
        if (kind == 7 && chance(0.5)) step[0] = 0.0;
        for (int c = 0; c < kChannels; ++c) {
            double re = 0, im = 0;
            for (int w = 0; w < waves; ++w) {
                re += amp[w] * std::cos(step[w] * c + phase[w]);
                im += amp[w] * std::sin(step[w] * c + phase[w]);
            }
            x[c] = mvbf::Cint{clamp16(re + uniform(-noise, noise)), clamp16(im + uniform(-noise, noise))};
        }
        break;
    }
    case 3:
        break;
    case 4: {
        const bool corner = chance(0.5);
        for (auto &c : x)
            c = corner ? mvbf::Cint{-32768, -32768}
                       : mvbf::Cint{chance(0.5) ? 32767 : -32768, chance(0.5) ? 32767 : -32768};
        break;
    }
    case 5:
        for (auto &c : x) c = mvbf::Cint{uniform(-3, 3), uniform(-3, 3)};
        break;
    default:
        x[uniform(0, kChannels - 1)] = mvbf::Cint{uniform(-32768, 32767), uniform(-32768, 32767)};
        break;
    }
    return x;
}

// Orthonormal random columns, a DFT beam set, or single full-scale entries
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
                basis[k][q] = mvbf::Cint{clamp16(std::floor(col[q][k].real() * 32767.0)),
                                         clamp16(std::floor(col[q][k].imag() * 32767.0))};
    } else if (kind == 1) {
        for (int k = 0; k < kSub; ++k)
            for (int q = 0; q < kRank; ++q) {
                const double angle = 2.0 * M_PI * k * (q - 1.5) / kSub;
                basis[k][q] = mvbf::Cint{clamp16(8191.0 * std::cos(angle)), clamp16(8191.0 * std::sin(angle))};
            }
    } else {
        basis[0][0] = mvbf::Cint{-32768, 0};
        basis[15][1] = mvbf::Cint{0, -32768};
        basis[7][2] = mvbf::Cint{32767, 0};
        basis[8][3] = mvbf::Cint{0, 32767};
    }
    return basis;
}

// ============================================================================
// Reference pixels
// ============================================================================

struct Pixel {
    Vector x{};
    std::array<mvbf::Cint, kEntries> a2{};
    std::array<mvbf::Cint, kRank> ab{};
    mvbf::SolveTrace st{};
    uint32_t expected = 0;
    int index = 0;
    int line = 0;
    bool last = false;
    int clamps = 0;
    int kind = 0;
    // Expected register writes by file and index, with a count for W
    std::map<int, mvbf::Cint> n_expect;
    std::map<int, int64_t> e_expect;
    int w_writes[kRank] = {0, 0, 0, 0};
    int clamps_seen = 0;
};

void fill_expectations(Pixel &px) {
    const mvbf::SolveTrace &st = px.st;
    for (int p = 0; p < kRank; ++p)
        for (int q = p; q < kRank; ++q) px.n_expect[mvbf::a2_index(p, q)] = st.a[p][q];
    const int lpos[4][4] = {{-1, -1, -1, -1}, {kNL10, -1, -1, -1}, {kNL20, kNL21, -1, -1}, {kNL30, kNL31, kNL32, -1}};
    for (int i = 1; i < kRank; ++i)
        for (int k = 0; k < i; ++k) px.n_expect[lpos[i][k]] = st.lm[i][k];
    px.n_expect[kNG21] = st.g[2][1];
    px.n_expect[kNG31] = st.g[3][1];
    px.n_expect[kNG32] = st.g[3][2];
    const int rpos[4] = {kNR0, kNR1, kNR2, kNR3};
    const int upos[4] = {kNU0, kNU1, kNU2, kNU3};
    const int ybpos[4] = {kNYB0, kNYB1, kNYB2, kNYB3};
    const int abnpos[4] = {kNABN0, kNABN1, kNABN2, kNABN3};
    const int wbpos[4] = {kNWB0, kNWB1, kNWB2, kNWB3};
    for (int k = 0; k < kRank; ++k) {
        px.n_expect[rpos[k]] = mvbf::Cint{st.pivot[k].r, 0};
        px.n_expect[upos[k]] = st.um[k];
        px.n_expect[ybpos[k]] = st.yb[k];
        px.n_expect[abnpos[k]] = st.abn[k];
        px.n_expect[wbpos[k]] = st.wb[k];
    }
    px.n_expect[kNRQ] = mvbf::Cint{st.scale.r, 0};
    const int ypos[4] = {-1, kNY1, kNY2, kNY3};
    for (int k = 1; k < kRank; ++k) px.n_expect[ypos[k]] = st.ym[k];

    const int spos[4] = {kES0, kES1, kES2, kES3};
    const int npos[4] = {kEN0, kEN1, kEN2, kEN3};
    const int eupos[4] = {kEEU0, kEEU1, kEEU2, kEEU3};
    const int eypos[4] = {kEEY0, kEEY1, kEEY2, kEEY3};
    const int evpos[4] = {kEEV0, kEEV1, kEEV2, kEEV3};
    const int mypos[4] = {kEMY0, kEMY1, kEMY2, kEMY3};
    const int mapos[4] = {kEMA0, kEMA1, kEMA2, kEMA3};
    int smin = st.scale_exp[0];
    for (int p = 0; p < kRank; ++p) {
        px.e_expect[spos[p]] = st.scale_exp[p];
        px.e_expect[npos[p]] = st.pivot[p].n;
        px.e_expect[eupos[p]] = st.eu[p];
        px.e_expect[eypos[p]] = st.ey[p];
        px.e_expect[evpos[p]] = st.ev[p];
        px.e_expect[mypos[p]] = std::max(0, mvbf::msb(mvbf::Cwide{st.yv[p].re, st.yv[p].im}) - 16);
        px.e_expect[mapos[p]] = std::max(0, mvbf::msb(mvbf::Cwide{px.ab[p].re, px.ab[p].im}) - 16);
        smin = std::min(smin, st.scale_exp[p]);
    }
    px.e_expect[kESA] = st.sa;
    px.e_expect[kESMIN] = smin;
    px.e_expect[kENQ] = st.scale.n;
    px.e_expect[kEEB] = st.ey_base;
    px.e_expect[kESY] = st.sy;
    px.e_expect[kESAB] = st.sab;
}

Pixel make_pixel(int kind, const mvbf::Tables &tables) {
    Pixel px;
    px.kind = kind;
    px.x = make_vector(kind);
    const mvbf::CovarianceTrace cov = mvbf::covariance(px.x, tables.dload);
    const mvbf::ProjectionTrace proj = mvbf::project(cov.rn, tables);
    px.a2 = proj.a2;
    px.ab = mvbf::steering_ab(tables);
    px.st = mvbf::solve(px.a2, px.ab, tables, mvbf::subarray_sum(px.x));
    px.expected = mvbf::pack_pixel(px.st.pixel);
    for (int k = 0; k < kRank; ++k)
        if (px.st.dacc[k] <= 0) ++px.clamps;
    if (px.st.q <= 0) ++px.clamps;
    fill_expectations(px);
    return px;
}

// ============================================================================
// Harness
// ============================================================================

struct Phase {
    const char *name;
    int lines;
    int npix_lo, npix_hi;
    int basis_kind;
    uint16_t dload;
    int kind;           // -1 mixes every kind
    double x_gap;       // chance of an idle x cycle
    double ready_low;   // chance of pix_ready low
    int rb_interval;    // cycles between projection results, 0 for as fast as taken
    int latency_lo, latency_hi;
    bool measure;
    int reset_at;       // outputs before a core reset, 0 for none
};

struct CovEntry {
    size_t pixel;
    uint64_t ready_at;
};

class Bench;
Bench *g_bench = nullptr;

class Bench {
public:
    explicit Bench(VerilatedContext *context) : dut(new Vsolve_unit(context)) { g_bench = this; }
    ~Bench() { dut->final(); }

    std::unique_ptr<Vsolve_unit> dut;
    uint64_t cycle = 0;
    std::vector<Pixel> pixels;
    size_t next_x = 0;          // next pixel to offer on x
    size_t rb_issued = 0;       // pixels accepted on rb
    size_t out_checked = 0;     // pixels checked on the output
    std::deque<CovEntry> cov;
    std::deque<size_t> produced;
    uint64_t next_produce = 0;
    int errors = 0;
    int trace_errors = 0;
    uint64_t trace_checks = 0;
    uint64_t zero_pulses = 0;
    int expected_clamps = 0;
    int plant_at = -1;
    int plant_pixel_at = -1;
    std::vector<uint64_t> x_cycle;
    std::vector<uint64_t> rb_cycle;
    std::vector<uint64_t> out_cycle;
    // Pixel of every start tag of each engine
    long tag_pixel[2][kSlots];
    size_t engine_of_next = 0;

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

    void tick() {
        dut->clk_core = 0;
        dut->eval();
        dut->clk_core = 1;
        dut->eval();
        ++cycle;
    }

    void reset() {
        for (int s = 0; s < kSlots; ++s) tag_pixel[0][s] = tag_pixel[1][s] = -1;
        dut->rst_core_n = 0;
        dut->x_valid = 0;
        dut->rb_valid = 0;
        dut->pix_ready = 0;
        dut->tbl_we = 0;
        dut->npix = 1000;
        for (int n = 0; n < 5; ++n) tick();
        dut->rst_core_n = 1;
        tick();
    }

    void load_basis(const Basis &basis) {
        for (int k = 0; k < kSub; ++k)
            for (int q = 0; q < kRank; ++q) {
                dut->tbl_we = 1;
                dut->tbl_addr = static_cast<uint16_t>(0x1000 + 4 * k + q);
                dut->tbl_wdata = (static_cast<uint32_t>(basis[k][q].im & 0xFFFF) << 16) |
                                 static_cast<uint32_t>(basis[k][q].re & 0xFFFF);
                tick();
            }
        dut->tbl_we = 0;
        // Unrelated table writes must leave the basis alone
        dut->tbl_we = 1;
        dut->tbl_addr = 0x1100;
        dut->tbl_wdata = 0xFFFFFFFF;
        tick();
        dut->tbl_addr = 0x4000;
        tick();
        dut->tbl_we = 0;
    }

    void drive_x(const Phase &phase) {
        const bool cov_room = next_x - rb_issued < static_cast<size_t>(kCovCapacity);
        if (next_x < pixels.size() && cov_room && !chance(phase.x_gap)) {
            const Pixel &px = pixels[next_x];
            dut->x_valid = 1;
            for (int c = 0; c < kChannels; ++c) {
                put(dut->x_re.data(), 16 * c, 16, static_cast<uint64_t>(px.x[c].re));
                put(dut->x_im.data(), 16 * c, 16, static_cast<uint64_t>(px.x[c].im));
            }
            dut->x_pixel = static_cast<uint16_t>(px.index);
            dut->x_line = static_cast<uint8_t>(px.line);
            dut->x_last = px.last;
        } else {
            dut->x_valid = 0;
        }
    }

    // The projection array finishes a result every rb_interval cycles into a
    // two-entry output (its collect and output registers) and stalls when
    // both are full
    void produce(const Phase &phase) {
        if (cov.empty() || cycle < cov.front().ready_at || cycle < next_produce) return;
        if (produced.size() >= 2) {
            ++rb_stalls;
            return;
        }
        produced.push_back(cov.front().pixel);
        cov.pop_front();
        next_produce = cycle + static_cast<uint64_t>(phase.rb_interval);
    }

    void drive_rb() {
        if (dut->rb_valid) return;  // held until taken
        if (produced.empty()) return;
        const Pixel &px = pixels[produced.front()];
        dut->rb_valid = 1;
        for (int n = 0; n < kEntries; ++n) {
            int64_t re = px.a2[n].re;
            if (static_cast<int>(produced.front()) == plant_at && n == 1) re += px.a2[0].re / 2;
            put(dut->rb_re.data(), 48 * n, 48, static_cast<uint64_t>(re));
            put(dut->rb_im.data(), 48 * n, 48, static_cast<uint64_t>(px.a2[n].im));
        }
        for (int p = 0; p < kRank; ++p) {
            put(dut->ab_re.data(), 24 * p, 24, static_cast<uint64_t>(px.ab[p].re));
            put(dut->ab_im.data(), 24 * p, 24, static_cast<uint64_t>(px.ab[p].im));
        }
        dut->rb_pixel = static_cast<uint16_t>(px.index + (static_cast<int>(produced.front()) == plant_pixel_at));
        dut->rb_last = px.last;
    }

    void check_output() {
        const Pixel &px = pixels[out_checked];
        const uint32_t got = dut->pix_data;
        const bool first = dut->pix_first, last = dut->pix_last;
        const int line = dut->pix_line;
        if (got != px.expected || first != (px.index == 0) || last != px.last || line != px.line) {
            if (errors < 10)
                std::printf("mismatch pixel %zu (%s, line %d pixel %d): got %08x first %d last %d line %d, "
                            "expected %08x first %d last %d line %d\n",
                            out_checked, kKindNames[px.kind], px.line, px.index, got, first, last, line,
                            px.expected, px.index == 0, px.last, px.line);
            ++errors;
        }
        out_cycle.push_back(cycle);
        ++out_checked;
    }

    // Runs one phase to completion, returns false on a time-out
    bool run(const Phase &phase, size_t stop_at = SIZE_MAX) {
        const uint64_t limit = cycle + 200000 + 2000 * (pixels.size() - out_checked);
        while (out_checked < pixels.size() && out_checked < stop_at) {
            if (cycle > limit) return false;
            drive_x(phase);
            produce(phase);
            drive_rb();
            dut->pix_ready = !chance(phase.ready_low);

            dut->clk_core = 0;
            dut->eval();
            const bool x_take = dut->x_valid && dut->x_ready;
            const bool rb_take = dut->rb_valid && dut->rb_ready;
            const bool pix_take = dut->pix_valid && dut->pix_ready;
            if (pix_take) {
                if (out_checked >= pixels.size()) {
                    std::printf("unexpected pixel at cycle %llu\n", static_cast<unsigned long long>(cycle));
                    ++errors;
                } else {
                    check_output();
                }
            }
            current_rb = rb_take ? static_cast<long>(produced.front()) : -1;

            dut->clk_core = 1;
            dut->eval();
            if (dut->solve_zero_pivot) ++zero_pulses;
            ++cycle;

            if (x_take) {
                x_cycle.push_back(cycle - 1);
                const int latency = static_cast<int>(uniform(phase.latency_lo, phase.latency_hi));
                cov.push_back(CovEntry{next_x, cycle + latency});
                ++next_x;
            }
            if (rb_take) {
                rb_cycle.push_back(cycle);
                produced.pop_front();
                ++rb_issued;
                dut->rb_valid = 0;
            }
        }
        if (stop_at != SIZE_MAX) return true;
        for (int n = 0; n < 50; ++n) tick();
        dut->x_valid = 0;
        dut->rb_valid = 0;
        return true;
    }

    // No port may take a transfer in reset or in the first cycle after it
    void check_closed(const char *when) {
        dut->clk_core = 0;
        dut->eval();
        if (dut->x_ready || dut->rb_ready || dut->pix_valid) {
            std::printf("reset: x_ready %d rb_ready %d pix_valid %d %s\n", dut->x_ready, dut->rb_ready,
                        dut->pix_valid, when);
            ++errors;
        }
    }

    // Core reset in mid-traffic. Pixels not yet out are lost, and the basis
    // is loaded again, its first word in the first cycle after the reset.
    void reset_in_traffic(const Basis &basis) {
        dut->rst_core_n = 0;
        for (int n = 0; n < 4; ++n) {
            check_closed("in reset");
            tick();
        }
        dropped += pixels.size() - out_checked;
        pixels.resize(out_checked);
        x_cycle.resize(out_checked);
        rb_cycle.resize(std::min(rb_cycle.size(), out_checked));
        next_x = rb_issued = reset_base = out_checked;
        cov.clear();
        produced.clear();
        for (int s = 0; s < kSlots; ++s) tag_pixel[0][s] = tag_pixel[1][s] = -1;

        dut->rst_core_n = 1;
        dut->x_valid = 1;
        dut->rb_valid = 1;
        write_basis_word(basis, 0);
        check_closed("in the first cycle after reset");
        tick();
        dut->x_valid = 0;
        dut->rb_valid = 0;
        for (int n = 1; n < kSub * kRank; ++n) {
            write_basis_word(basis, n);
            tick();
        }
        dut->tbl_we = 0;
    }

    void write_basis_word(const Basis &basis, int n) {
        const mvbf::Cint &b = basis[n / kRank][n % kRank];
        dut->tbl_we = 1;
        dut->tbl_addr = static_cast<uint16_t>(0x1000 + n);
        dut->tbl_wdata = (static_cast<uint32_t>(b.im & 0xFFFF) << 16) | static_cast<uint32_t>(b.re & 0xFFFF);
    }

    size_t dropped = 0;
    size_t reset_base = 0;  // first pixel after the last reset, taken by engine 0

    long current_rb = -1;
    uint64_t rb_stalls = 0;

    void trace_start(int engine, int tag) {
        if (current_rb < 0) {
            std::printf("trace: engine %d tag %d started without a projection result\n", engine, tag);
            ++trace_errors;
            return;
        }
        if ((static_cast<size_t>(current_rb) - reset_base) % 2 != static_cast<size_t>(engine)) {
            std::printf("trace: pixel %ld started on engine %d\n", current_rb, engine);
            ++trace_errors;
        }
        tag_pixel[engine][tag] = current_rb;
    }

    void trace_write(int engine, int tag, int file, int index, int64_t re, int64_t im) {
        const long owner = tag_pixel[engine][tag];
        if (owner < 0) return;
        Pixel &px = pixels[static_cast<size_t>(owner)];
        if (static_cast<int>(owner) == plant_at) return;
        if (file == 3) {
            ++px.clamps_seen;
            return;
        }
        bool known = false, match = true;
        int64_t want_re = 0, want_im = 0;
        const char *name = "";
        if (file == 0) {
            name = kNNames[index];
            const auto it = px.n_expect.find(index);
            if (it != px.n_expect.end()) {
                known = true;
                want_re = it->second.re;
                want_im = it->second.im;
            }
        } else if (file == 1) {
            name = kENames[index];
            const auto it = px.e_expect.find(index);
            if (it != px.e_expect.end()) {
                known = true;
                want_re = it->second;
            }
        } else {
            name = kWNames[index];
            const int pass = px.w_writes[index]++;
            known = true;
            const mvbf::Cint &want = pass == 0 ? px.st.yacc[index] : px.st.yv[index];
            want_re = want.re;
            want_im = want.im;
        }
        if (!known) return;
        ++trace_checks;
        match = re == want_re && im == want_im;
        if (!match) {
            if (trace_errors < 10)
                std::printf("trace: pixel %ld (%s) register %s: got (%lld, %lld), expected (%lld, %lld)\n",
                            owner, kKindNames[px.kind], name, static_cast<long long>(re),
                            static_cast<long long>(im), static_cast<long long>(want_re),
                            static_cast<long long>(want_im));
            ++trace_errors;
        }
    }
};

}  // namespace

extern "C" void solve_trace_start(int engine, int tag) {
    if (g_bench) g_bench->trace_start(engine, tag);
}

extern "C" void solve_trace_write(int engine, int tag, int file, int index, long long re, long long im) {
    if (g_bench) g_bench->trace_write(engine, tag, file, index, re, im);
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    uint64_t seed = 1;
    int rate_pixels = 1000;
    bool plant = false;
    bool plant_pixel = false;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        if (arg.rfind("+seed=", 0) == 0) seed = std::stoull(arg.substr(6));
        if (arg.rfind("+rate=", 0) == 0) rate_pixels = std::stoi(arg.substr(6));
        if (arg == "+plant") plant = true;
        if (arg == "+plant_pixel") plant_pixel = true;
    }
    rng.seed(seed);
    std::printf("seed %llu\n", static_cast<unsigned long long>(seed));

    Bench bench(context.get());
    bench.reset();

    // Phases: mixed kinds with gaps and back-pressure, then each stress kind
    // alone, then the sustained rate at the projection array's 80 cycles
    const std::vector<Phase> phases = {
        {"mixed, random basis", 3, 20, 60, 0, 0x0290, -1, 0.3, 0.3, 0, 150, 450, false, 0},
        {"mixed, beam basis", 2, 20, 60, 1, 0x0290, -1, 0.5, 0.5, 0, 150, 450, false, 0},
        {"full scale, sparse basis", 1, 30, 30, 2, 0x0290, 4, 0.2, 0.2, 0, 150, 450, false, 0},
        {"ill conditioned, no loading", 2, 30, 40, 0, 0x0000, 7, 0.2, 0.3, 0, 150, 450, false, 0},
        {"two waves, light loading", 1, 40, 40, 1, 0x0004, 2, 0.0, 0.1, 0, 150, 450, false, 0},
        {"all zero", 1, 8, 8, 0, 0x0290, 3, 0.0, 0.0, 0, 150, 450, false, 0},
        {"stalled output", 1, 40, 40, 0, 0x0290, -1, 0.0, 0.9, 0, 150, 450, false, 0},
        {"reset in traffic", 2, 40, 40, 1, 0x0290, -1, 0.2, 0.2, 0, 150, 450, false, 30},
        {"rate, as fast as taken", 1, 300, 300, 0, 0x0290, -1, 0.0, 0.0, 1, 300, 300, true, 0},
        {"rate, 80 cycles per result", 1, rate_pixels, rate_pixels, 1, 0x0290, -1, 0.0, 0.0, 80, 300, 300,
         true, 0},
    };

    bool timed_out = false;
    double sustained = 0.0, intrinsic = 0.0, tolerance = 0.0;
    uint64_t refused = 0, line_cycles = 0;
    uint64_t max_latency = 0;
    int total = 0;
    for (const Phase &phase : phases) {
        const Basis basis = make_basis(phase.basis_kind);
        mvbf::Tables tables;
        tables.basis = basis;
        tables.dload = phase.dload;
        bench.load_basis(basis);

        const size_t begin = bench.pixels.size();
        for (int line = 0; line < phase.lines; ++line) {
            // The second half of a reset phase is made after the reset
            if (phase.reset_at > 0 && line == phase.lines / 2) {
                if (!bench.run(phase, begin + static_cast<size_t>(phase.reset_at))) break;
                bench.reset_in_traffic(basis);
            }
            const int npix = static_cast<int>(uniform(phase.npix_lo, phase.npix_hi));
            for (int p = 0; p < npix; ++p) {
                int kind = phase.kind >= 0 ? phase.kind : static_cast<int>(uniform(0, kKinds - 1));
                // The planted pixel must carry signal, or a wrong weight could not show
                if (plant && bench.pixels.size() == 7) kind = 0;
                Pixel px = make_pixel(kind, tables);
                px.index = p;
                px.line = (line * 37 + static_cast<int>(begin)) % 127;
                px.last = p == npix - 1;
                bench.expected_clamps += px.clamps;
                bench.pixels.push_back(px);
            }
        }
        if (plant && begin == 0) bench.plant_at = 7;
        if (plant_pixel && begin == 0) bench.plant_pixel_at = 7;

        const size_t out_begin = bench.out_cycle.size();
        bench.rb_stalls = 0;
        if (!bench.run(phase)) {
            std::printf("time-out in phase '%s' after %zu of %zu pixels\n", phase.name, bench.out_checked,
                        bench.pixels.size());
            timed_out = true;
            break;
        }
        if (bench.out_checked < bench.pixels.size()) {
            std::printf("time-out in phase '%s'\n", phase.name);
            timed_out = true;
            break;
        }
        const size_t count = bench.pixels.size() - begin;
        total += static_cast<int>(count);
        for (size_t n = begin; n < bench.pixels.size(); ++n)
            max_latency = std::max(max_latency, bench.out_cycle[n] - bench.rb_cycle[n]);
        std::printf("phase '%s': %zu pixels", phase.name, count);
        if (phase.reset_at > 0) std::printf(", %zu dropped by the reset", bench.dropped);
        std::printf("\n");
        if (phase.measure) {
            // Steady state, leaving out the first tenth while the pipeline fills
            const size_t skip = count / 10;
            const uint64_t first = bench.out_cycle[out_begin + skip];
            const uint64_t last = bench.out_cycle[out_begin + count - 1];
            const double cpp = static_cast<double>(last - first) / static_cast<double>(count - 1 - skip);
            if (phase.rb_interval == 80) {
                sustained = cpp;
                refused = bench.rb_stalls;
                // Slots turn every 8 cycles, so single output gaps vary by up to 8
                tolerance = 16.0 / static_cast<double>(count - 1 - skip);
                line_cycles = last - bench.x_cycle[begin];
            } else {
                intrinsic = cpp;
            }
        }
    }

    std::printf("pixels %d, register writes checked %llu, zero-pivot pulses %llu (model clamps %d)\n", total,
                static_cast<unsigned long long>(bench.trace_checks),
                static_cast<unsigned long long>(bench.zero_pulses), bench.expected_clamps);
    std::printf("latency, projection result to pixel: at most %llu cycles\n",
                static_cast<unsigned long long>(max_latency));
    std::printf("sustained: %.3f cycles per pixel with a result every 80 cycles (projection stalled %llu cycles), "
                "%.3f as fast as taken\n", sustained, static_cast<unsigned long long>(refused), intrinsic);
    std::printf("line of %d pixels: %llu cycles from the first vector to the last pixel, %.3f ms at 50 MHz\n",
                rate_pixels, static_cast<unsigned long long>(line_cycles), line_cycles / 50.0e3);

    // Every clamp of the model must be seen on its own pixel. The two engines
    // share one pulse, so the pulse count may fall below the clamp count.
    int clamp_errors = 0;
    for (size_t n = 0; n < bench.pixels.size(); ++n) {
        const Pixel &px = bench.pixels[n];
        if (static_cast<int>(n) == bench.plant_at || px.clamps_seen == px.clamps) continue;
        if (clamp_errors < 10)
            std::printf("pixel %zu (%s): %d zero pivots, model %d\n", n, kKindNames[px.kind], px.clamps_seen,
                        px.clamps);
        ++clamp_errors;
    }
    const bool pulses_ok = (bench.zero_pulses > 0) == (bench.expected_clamps > 0) &&
                           bench.zero_pulses <= static_cast<uint64_t>(bench.expected_clamps);
    bool pass = !timed_out && bench.errors == 0 && bench.trace_errors == 0 && clamp_errors == 0 && pulses_ok &&
                bench.trace_checks > 0 &&
                sustained > 0.0 && refused == 0 && sustained <= 80.0 + tolerance && !context->gotError();
    if (!pulses_ok) std::printf("zero-pivot pulses do not follow the model's clamps\n");
    if (refused != 0 || sustained > 80.0 + tolerance) std::printf("the unit does not keep up with 80 cycles per pixel\n");
    std::printf("%s: %d pixel mismatches, %d register mismatches\n", pass ? "PASS" : "FAIL", bench.errors,
                bench.trace_errors);
    return pass ? 0 : 1;
}
