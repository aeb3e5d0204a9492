// ============================================================================
// mvbf_model.cpp
// Command-line beamformer model for case folders
// ============================================================================
#include "mvbf/model.hpp"

#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>

namespace {

void usage() {
    std::cerr << "usage: mvbf_model CASE_DIR [-o PIXELS] [--check] [--stats]\n"
                 "                  [--threads N] [--widths name=bits,...]\n"
                 "                  [--trace LINE:PIXEL]\n";
}

mvbf::Widths parse_widths(const std::string &text) {
    mvbf::Widths widths;
    std::istringstream in(text);
    std::string item;
    while (std::getline(in, item, ',')) {
        const size_t eq = item.find('=');
        if (eq == std::string::npos) throw std::runtime_error("bad width " + item);
        const std::string name = item.substr(0, eq);
        const int bits = std::stoi(item.substr(eq + 1));
        if (name == "trace_norm") { widths.trace_norm = bits != 0; continue; }
        if (name == "rb_base") { widths.rb_base = bits; continue; }
        int *slot = nullptr;
        int limit = 0;
        if (name == "x") { slot = &widths.x; limit = 24; }
        else if (name == "rn") { slot = &widths.rn; limit = 30; }
        else if (name == "rb") { slot = &widths.rb; limit = 30; }
        else if (name == "a") { slot = &widths.a; limit = 18; }
        else if (name == "recip") { slot = &widths.recip; limit = 17; }
        else if (name == "wb") { slot = &widths.wb; limit = 18; }
        else if (name == "w") { slot = &widths.w; limit = 18; }
        else throw std::runtime_error("unknown width " + name);
        if (bits < 4 || bits > limit)
            throw std::runtime_error("width " + name + " outside 4.." + std::to_string(limit));
        *slot = bits;
    }
    return widths;
}

void print_complex(const char *name, const mvbf::Cint &v) {
    std::printf("  %-10s %14lld %14lld\n", name, static_cast<long long>(v.re),
                static_cast<long long>(v.im));
}

void print_trace(const mvbf::Case &c, int line, int pixel) {
    if (pixel < 0 || pixel >= c.tables.npix) throw std::runtime_error("--trace pixel outside NPIX");
    const bool axial = c.axial.at(line) != 0;
    const auto t = mvbf::beamform_pixel(c.lines.at(line), pixel, c.tables, mvbf::Widths(),
                                        nullptr, axial);
    const auto &s = t.solve;
    std::printf("line %d pixel %d axial %d\n", line, pixel, axial ? 1 : 0);
    for (int ch = 0; ch < mvbf::kChannels; ++ch)
        print_complex(("x" + std::to_string(ch)).c_str(), t.x[ch]);
    std::printf("  T %lld  Lambda %lld  Dmax %lld  sh %d\n", static_cast<long long>(t.cov.trace),
                static_cast<long long>(t.cov.lambda), static_cast<long long>(t.cov.dmax),
                t.cov.shift);
    for (int e = 0; e < mvbf::kA2Entries; ++e)
        print_complex(("A2_" + std::to_string(e)).c_str(), t.proj.a2[e]);
    std::printf("  scale %d %d %d %d  smax %d\n", s.scale_exp[0], s.scale_exp[1], s.scale_exp[2],
                s.scale_exp[3], s.sa);
    for (int k = 0; k < mvbf::kRank; ++k)
        std::printf("  pivot %d  dacc %lld  r %lld  n %d  lambda %d\n", k,
                    static_cast<long long>(s.dacc[k]), static_cast<long long>(s.pivot[k].r),
                    s.pivot[k].n, s.lambda[k]);
    for (int i = 0; i < mvbf::kRank; ++i)
        for (int k = 0; k < i; ++k) {
            print_complex(("G" + std::to_string(i) + std::to_string(k)).c_str(), s.g[i][k]);
            print_complex(("Lm" + std::to_string(i) + std::to_string(k)).c_str(), s.lm[i][k]);
        }
    for (int i = 0; i < mvbf::kRank; ++i) {
        std::printf("  u%d eu %d  y%d ey %d\n", i, s.eu[i], i, s.ey[i]);
        print_complex("um", s.um[i]);
        print_complex("ym", s.ym[i]);
        print_complex("yb", s.yb[i]);
        print_complex("wb", s.wb[i]);
    }
    std::printf("  ey_base %d  sy %d  sab %d  q %lld  rq %lld  nq %d\n", s.ey_base, s.sy,
                s.sab, static_cast<long long>(s.q), static_cast<long long>(s.scale.r),
                s.scale.n);
    for (int k = 0; k < mvbf::kSub; ++k)
        print_complex(("w" + std::to_string(k)).c_str(), s.w[k]);
    print_complex("z", s.z);
    print_complex("pixel", s.pixel);
    std::printf("  zero_pivot %d\n", s.zero_pivot ? 1 : 0);
}

}  // namespace

int main(int argc, char **argv) {
    std::string dir;
    std::string out_path;
    std::string trace;
    bool check = false;
    bool stats_wanted = false;
    int threads = static_cast<int>(std::thread::hardware_concurrency());
    mvbf::Widths widths;

    try {
        for (int i = 1; i < argc; ++i) {
            const std::string arg = argv[i];
            auto value = [&]() -> std::string {
                if (i + 1 >= argc) throw std::runtime_error(arg + " needs a value");
                return argv[++i];
            };
            if (arg == "-o") out_path = value();
            else if (arg == "--check") check = true;
            else if (arg == "--stats") stats_wanted = true;
            else if (arg == "--threads") threads = std::stoi(value());
            else if (arg == "--widths") widths = parse_widths(value());
            else if (arg == "--trace") trace = value();
            else if (!arg.empty() && arg[0] == '-') throw std::runtime_error("unknown option " + arg);
            else if (dir.empty()) dir = arg;
            else throw std::runtime_error("more than one case folder");
        }
        if (dir.empty()) {
            usage();
            return 2;
        }

        const mvbf::Case c = mvbf::read_case(dir);

        if (!trace.empty()) {
            const size_t colon = trace.find(':');
            if (colon == std::string::npos) throw std::runtime_error("--trace needs LINE:PIXEL");
            print_trace(c, std::stoi(trace.substr(0, colon)), std::stoi(trace.substr(colon + 1)));
            return 0;
        }

        mvbf::Stats stats;
        const auto frame = mvbf::beamform_frame(c.lines, c.tables, widths, &stats,
                                                std::max(threads, 1), c.axial);
        std::vector<uint32_t> words;
        for (const auto &line : frame) words.insert(words.end(), line.begin(), line.end());

        if (stats_wanted) {
            std::printf("%-8s %12s %12s %8s\n", "point", "values", "saturated", "max_msb");
            for (int p = 0; p < mvbf::kPointCount; ++p)
                std::printf("%-8s %12llu %12llu %8d\n", mvbf::point_name(p),
                            static_cast<unsigned long long>(stats.samples[p]),
                            static_cast<unsigned long long>(stats.saturated[p]),
                            stats.max_msb[p]);
            std::printf("pixels %llu  zero_pivot %llu\n",
                        static_cast<unsigned long long>(stats.pixels),
                        static_cast<unsigned long long>(stats.zero_pivot));
        }

        if (check) {
            const auto expected = mvbf::read_hex(dir + "/pixels.hex");
            std::string first;
            const size_t bad = mvbf::compare_pixels(expected, words, c.tables.npix, &first);
            if (bad) {
                std::cerr << dir << ": " << bad << " pixels differ, first at " << first << "\n";
                return 1;
            }
            std::cout << dir << ": " << words.size() << " pixels match\n";
            return 0;
        }

        const std::string rule(76, '=');
        const std::string banner = "# " + rule + "\n# pixels.hex\n# Expected pixels, written by mvbf_model\n# " +
                                   rule + "\n";
        mvbf::write_hex(out_path.empty() ? dir + "/pixels.hex" : out_path, words, 8, banner);
    } catch (const std::exception &e) {
        std::cerr << "mvbf_model: " << e.what() << "\n";
        return 1;
    }
    return 0;
}
