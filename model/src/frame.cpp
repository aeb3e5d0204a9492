// ============================================================================
// frame.cpp
// Pixel, line and frame drivers and case folder files
// ============================================================================
#include "mvbf/model.hpp"

#include <algorithm>
#include <atomic>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <thread>

namespace mvbf {

// ============================================================================
// Beamforming drivers
// ============================================================================

uint32_t pack_pixel(const Cint &pixel) {
    return (static_cast<uint32_t>(pixel.re) & 0xFFFF) |
           ((static_cast<uint32_t>(pixel.im) & 0xFFFF) << 16);
}

namespace {

PixelTrace finish_pixel(const std::array<Cint, kChannels> &x, const Tile &f,
                        const Tables &tables, const Widths &widths, Stats *stats) {
    PixelTrace trace;
    trace.x = x;
    trace.cov = normalize_covariance(f, tables.dload, widths, stats);
    trace.proj = project(trace.cov.rn, tables, widths, stats);
    trace.ab = steering_ab(tables);
    trace.x_sum = subarray_sum(trace.x);
    trace.solve = solve(trace.proj.a2, trace.ab, tables, trace.x_sum, widths, stats);
    return trace;
}

}  // namespace

PixelTrace beamform_pixel(const LineSamples &samples, int pixel,
                          const Tables &tables, const Widths &widths,
                          Stats *stats, bool axial) {
    const auto x = focus_iq(samples, pixel, tables, widths, stats);
    Tile f = forward_backward(x);
    if (axial) {
        const int first = std::max(pixel - 1, 0);
        const int last = std::min(pixel + 1, tables.npix - 1);
        std::vector<Tile> window;
        for (int p = first; p <= last; ++p)
            window.push_back(p == pixel ? f : forward_backward(focus_iq(samples, p, tables, widths)));
        f = axial_sums(window)[pixel - first];
    }
    return finish_pixel(x, f, tables, widths, stats);
}

std::vector<uint32_t> beamform_line(const LineSamples &samples,
                                    const Tables &tables, const Widths &widths,
                                    Stats *stats, bool *zero_pivot, bool axial) {
    // Focus and F of the whole line first, because FA needs pixel p + 1
    std::vector<std::array<Cint, kChannels>> x(tables.npix);
    std::vector<Tile> f(tables.npix);
    for (int p = 0; p < tables.npix; ++p) {
        x[p] = focus_iq(samples, p, tables, widths, stats);
        f[p] = forward_backward(x[p]);
    }
    if (axial) f = axial_sums(f);

    std::vector<uint32_t> words(tables.npix);
    for (int p = 0; p < tables.npix; ++p) {
        const PixelTrace trace = finish_pixel(x[p], f[p], tables, widths, stats);
        words[p] = pack_pixel(trace.solve.pixel);
        if (zero_pivot && trace.solve.zero_pivot) *zero_pivot = true;
    }
    return words;
}

std::vector<std::vector<uint32_t>> beamform_frame(
    const std::vector<LineSamples> &lines, const Tables &tables,
    const Widths &widths, Stats *stats, int threads,
    const std::vector<uint8_t> &axial) {
    if (!axial.empty() && axial.size() != lines.size())
        throw std::runtime_error("axial modes do not match the line count");
    std::vector<std::vector<uint32_t>> out(lines.size());
    std::vector<Stats> partial(std::max(threads, 1));
    std::atomic<size_t> next{0};

    auto worker = [&](int id) {
        for (size_t l = next++; l < lines.size(); l = next++)
            out[l] = beamform_line(lines[l], tables, widths, &partial[id], nullptr,
                                   !axial.empty() && axial[l] != 0);
    };

    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(worker, t);
    worker(0);
    for (auto &th : pool) th.join();

    if (stats)
        for (const auto &p : partial) stats->merge(p);
    return out;
}

// ============================================================================
// Case folder files
// ============================================================================

std::vector<uint32_t> read_hex(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::vector<uint32_t> words;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        const size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::string token;
        if (!(fields >> token)) continue;
        size_t used = 0;
        unsigned long value = 0;
        try {
            value = std::stoul(token, &used, 16);
        } catch (const std::exception &) {
            used = 0;
        }
        std::string extra;
        if (used != token.size() || (fields >> extra) || value > 0xFFFFFFFFul)
            throw std::runtime_error(path + ":" + std::to_string(number) +
                                     ": not one hex word");
        words.push_back(static_cast<uint32_t>(value));
    }
    return words;
}

void write_hex(const std::string &path, const std::vector<uint32_t> &words,
               int digits, const std::string &banner) {
    std::ofstream out(path);
    if (!out) throw std::runtime_error("cannot write " + path);
    out << banner;
    char buffer[16];
    for (uint32_t w : words) {
        std::snprintf(buffer, sizeof buffer, "%0*x\n", digits, w);
        out << buffer;
    }
}

namespace {

void expect_count(const std::string &path, const std::vector<uint32_t> &words,
                  size_t count) {
    if (words.size() != count)
        throw std::runtime_error(path + ": " + std::to_string(words.size()) +
                                 " words, expected " + std::to_string(count));
}

Cint unpack_complex16(uint32_t word) {
    return Cint{static_cast<int16_t>(word & 0xFFFF),
                static_cast<int16_t>(word >> 16)};
}

long parse_number(const std::string &text, const std::string &where) {
    size_t used = 0;
    long value = 0;
    try {
        value = std::stol(text, &used, 0);
    } catch (const std::exception &) {
        used = 0;
    }
    if (used != text.size()) throw std::runtime_error(where + ": bad number " + text);
    return value;
}

}  // namespace

size_t compare_pixels(const std::vector<uint32_t> &expected,
                      const std::vector<uint32_t> &actual, int npix,
                      std::string *first_difference) {
    size_t bad = expected.size() > actual.size() ? expected.size() - actual.size()
                                                 : actual.size() - expected.size();
    const size_t common = std::min(expected.size(), actual.size());
    for (size_t i = 0; i < common; ++i) {
        if (expected[i] == actual[i]) continue;
        if (bad == 0 && first_difference) {
            char text[96];
            std::snprintf(text, sizeof text, "line %zu pixel %zu expected %08x model %08x",
                          i / npix, i % npix, expected[i], actual[i]);
            *first_difference = text;
        }
        ++bad;
    }
    if (bad && first_difference && first_difference->empty())
        *first_difference = "word counts differ";
    return bad;
}

Case read_case(const std::string &dir) {
    Case c;

    // Registers
    const std::string regs_path = dir + "/regs.txt";
    std::ifstream regs(regs_path);
    if (!regs) throw std::runtime_error("cannot open " + regs_path);
    std::string line;
    std::string axial_text = "0";
    std::string axial_where = regs_path;
    int number = 0;
    while (std::getline(regs, line)) {
        ++number;
        const size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::string key, value, extra;
        if (!(fields >> key)) continue;
        const std::string where = regs_path + ":" + std::to_string(number);
        if (!(fields >> value) || (fields >> extra))
            throw std::runtime_error(where + ": expected 'name value'");
        if (key == "axial") {
            axial_text = value;
            axial_where = where;
            continue;
        }
        const long v = parse_number(value, where);
        if (key == "dload") {
            if (v < 0 || v > 0xFFFF) throw std::runtime_error(where + ": dload range");
            c.tables.dload = static_cast<uint16_t>(v);
        } else if (key == "npix") {
            if (v < 1 || v > kMaxPixels) throw std::runtime_error(where + ": npix range");
            c.tables.npix = static_cast<int>(v);
        } else if (key == "nline") {
            if (v < 1 || v > 127) throw std::runtime_error(where + ": nline range");
            c.nline = static_cast<int>(v);
        } else {
            throw std::runtime_error(where + ": unknown register " + key);
        }
    }

    // AXIAL of every line, one value or a list of nline values
    std::vector<uint8_t> modes;
    std::istringstream items(axial_text);
    std::string item;
    while (std::getline(items, item, ',')) {
        if (item.empty()) throw std::runtime_error(axial_where + ": empty axial value");
        const long v = parse_number(item, axial_where);
        if (v != 0 && v != 1) throw std::runtime_error(axial_where + ": axial is 0 or 1");
        modes.push_back(static_cast<uint8_t>(v));
    }
    if (axial_text.back() == ',') throw std::runtime_error(axial_where + ": empty axial value");
    if (modes.size() == 1) modes.assign(c.nline, modes[0]);
    if (modes.size() != static_cast<size_t>(c.nline))
        throw std::runtime_error(axial_where + ": axial needs one value or " +
                                 std::to_string(c.nline) + " values");
    c.axial = modes;

    // Profile
    const std::string profile_path = dir + "/profile.hex";
    const auto profile = read_hex(profile_path);
    expect_count(profile_path, profile, kProfileHalf * kMaxPixels);
    for (int h = 0; h < kProfileHalf; ++h)
        for (int p = 0; p < kMaxPixels; ++p) {
            const uint32_t word = profile[h * kMaxPixels + p];
            if (p < c.tables.npix && !profile_word_valid(word))
                throw std::runtime_error(profile_path + ": word " +
                                         std::to_string(h * kMaxPixels + p) +
                                         " out of range");
            c.tables.profile[h][p] = word;
        }

    // Coefficients and basis
    const std::string coef_path = dir + "/coef.hex";
    const auto coef = read_hex(coef_path);
    expect_count(coef_path, coef, kPhases * kTaps);
    for (int ph = 0; ph < kPhases; ++ph)
        for (int k = 0; k < kTaps; ++k)
            c.tables.coef[ph][k] = unpack_complex16(coef[ph * kTaps + k]);

    const std::string basis_path = dir + "/basis.hex";
    const auto basis = read_hex(basis_path);
    expect_count(basis_path, basis, kSub * kRank);
    for (int k = 0; k < kSub; ++k)
        for (int q = 0; q < kRank; ++q)
            c.tables.basis[k][q] = unpack_complex16(basis[k * kRank + q]);

    // Samples
    const std::string samples_path = dir + "/samples.hex";
    const auto samples = read_hex(samples_path);
    expect_count(samples_path, samples,
                 static_cast<size_t>(c.nline) * kChannels * kSamples);
    c.lines.resize(c.nline);
    for (int l = 0; l < c.nline; ++l) {
        c.lines[l].resize(kChannels * kSamples);
        for (int i = 0; i < kChannels * kSamples; ++i) {
            const uint32_t w = samples[static_cast<size_t>(l) * kChannels * kSamples + i];
            if (w > 0xFFF)
                throw std::runtime_error(samples_path + ": sample wider than 12 bits");
            c.lines[l][i] = static_cast<int16_t>(w >= 0x800 ? int(w) - 0x1000 : int(w));
        }
    }
    return c;
}

}  // namespace mvbf
