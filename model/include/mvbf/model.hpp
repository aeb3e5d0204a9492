// ============================================================================
// model.hpp
// Bit-exact beamformer model, one function per stage
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace mvbf {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

constexpr int kChannels = 32;
constexpr int kSamples = 3072;
constexpr int kSub = 16;
constexpr int kSubarrays = 17;
constexpr int kRank = 4;
constexpr int kTaps = 8;
constexpr int kPhases = 16;
constexpr int kProfileHalf = 16;
constexpr int kMaxPixels = 1000;
constexpr int kTileEntries = 136;
constexpr int kA2Entries = 10;
constexpr uint16_t kDefaultDload = 0x0290;

// Widths of the three-pixel axial sums (AXIAL = 1)
constexpr int kAxialSumBits = 40;
constexpr int kTraceBits = 43;

using i128 = __int128;

struct Cint {
    int64_t re = 0;
    int64_t im = 0;
};

struct Cwide {
    i128 re = 0;
    i128 im = 0;
};

// ----------------------------------------------------------------------------
// Integer primitives
// ----------------------------------------------------------------------------

int bitlen(unsigned __int128 v);
int msb(i128 v);
int msb(const Cwide &v);
i128 rnd(i128 v, int s);
i128 sat(i128 v, int n);
bool saturates(i128 v, int n);

// ----------------------------------------------------------------------------
// Width knobs for the width sweep (defaults are the frozen formats)
// ----------------------------------------------------------------------------

// x, rn and rb add or remove LSBs below the same full scale, and a, recip, wb
// and w can only remove them. Only the defaults are bit-exact to the RTL.
struct Widths {
    int x = 16;
    int rn = 18;
    int rb = 18;
    int a = 18;
    int recip = 17;
    int wb = 18;
    int w = 18;
    // Draft N4 and N5 formats, for comparison runs
    bool trace_norm = false;
    int rb_base = 17;
    bool operator==(const Widths &other) const;
    bool is_default() const;
};

// ----------------------------------------------------------------------------
// Tables and case data
// ----------------------------------------------------------------------------

struct Tables {
    std::array<std::array<uint32_t, kMaxPixels>, kProfileHalf> profile{};
    std::array<std::array<Cint, kTaps>, kPhases> coef{};
    std::array<std::array<Cint, kRank>, kSub> basis{};
    uint16_t dload = kDefaultDload;
    int npix = kMaxPixels;
};

// Samples of one firing, channel-major: s[c * kSamples + n]
using LineSamples = std::vector<int16_t>;

// ----------------------------------------------------------------------------
// Saturation and range statistics
// ----------------------------------------------------------------------------

enum Point {
    kPointX,
    kPointRn,
    kPointRb,
    kPointA,
    kPointG,
    kPointGacc,
    kPointLm,
    kPointUacc,
    kPointYacc,
    kPointYb,
    kPointWb,
    kPointW,
    kPointPixel,
    kPointDacc,
    kPointF,
    kPointTrace,
    kPointCount
};

const char *point_name(int point);

struct Stats {
    std::array<uint64_t, kPointCount> saturated{};
    std::array<uint64_t, kPointCount> samples{};
    std::array<int, kPointCount> max_msb{};
    uint64_t zero_pivot = 0;
    uint64_t pixels = 0;
    void note(int point, i128 value, int limit_bits);
    void merge(const Stats &other);
};

// ----------------------------------------------------------------------------
// N2/N3 focus and IQ
// ----------------------------------------------------------------------------

struct ProfileEntry {
    int n_int = 0;
    int phase = 0;
};

int profile_index(int channel);
bool profile_word_valid(uint32_t word);
ProfileEntry decode_profile(uint32_t word);

Cint focus_channel(const LineSamples &samples, int channel, uint32_t word,
                   const Tables &tables, const Widths &widths, Stats *stats);
std::array<Cint, kChannels> focus_iq(const LineSamples &samples, int pixel,
                                     const Tables &tables,
                                     const Widths &widths = Widths(),
                                     Stats *stats = nullptr);

// ----------------------------------------------------------------------------
// N4 covariance
// ----------------------------------------------------------------------------

// Tile index of Rn(i, m): m-major, entries i = 0..15-m of lag m in order
int tile_index(int i, int m);

using Tile = std::array<Cint, kTileEntries>;

struct CovarianceTrace {
    std::array<Cint, kTileEntries> f{};
    int64_t trace = 0;
    int64_t lambda = 0;
    int64_t dmax = 0;
    int shift = 0;
    std::array<Cint, kTileEntries> rn{};
};

// F before loading, then loading and normalization of F or of FA
Tile forward_backward(const std::array<Cint, kChannels> &x);
CovarianceTrace normalize_covariance(const Tile &f, uint16_t dload,
                                     const Widths &widths = Widths(),
                                     Stats *stats = nullptr);
CovarianceTrace covariance(const std::array<Cint, kChannels> &x, uint16_t dload,
                           const Widths &widths = Widths(),
                           Stats *stats = nullptr);

// FA of every pixel of a line from the F of its pixels 0..NPIX-1
std::vector<Tile> axial_sums(const std::vector<Tile> &f);

// ----------------------------------------------------------------------------
// N5 projection
// ----------------------------------------------------------------------------

// A2 entry order: (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3)
int a2_index(int p, int q);

struct ProjectionTrace {
    std::array<std::array<Cint, kRank>, kSub> a1{};
    std::array<std::array<Cint, kRank>, kSub> rb{};
    std::array<Cint, kA2Entries> a2{};
};

ProjectionTrace project(const std::array<Cint, kTileEntries> &rn,
                        const Tables &tables, const Widths &widths = Widths(),
                        Stats *stats = nullptr);
std::array<Cint, kRank> steering_ab(const Tables &tables);

// ----------------------------------------------------------------------------
// N7 reciprocal unit
// ----------------------------------------------------------------------------

struct Reciprocal {
    int64_t r = 0;
    int n = 0;
    bool zero = false;
};

int64_t recip_table(int idx);
Reciprocal recip(uint64_t v, int width = 17);

// ----------------------------------------------------------------------------
// N6 solve, back-mapping and weighted sum
// ----------------------------------------------------------------------------

struct SolveTrace {
    std::array<int, kRank> scale_exp{};
    int sa = 0;
    std::array<std::array<Cint, kRank>, kRank> a{};
    std::array<int64_t, kRank> dacc{};
    std::array<Reciprocal, kRank> pivot{};
    std::array<int, kRank> lambda{};
    std::array<std::array<Cint, kRank>, kRank> g{};
    std::array<std::array<Cint, kRank>, kRank> lm{};
    std::array<Cint, kRank> uacc{};
    std::array<Cint, kRank> um{};
    std::array<int, kRank> eu{};
    std::array<int, kRank> ev{};
    int ey_base = 0;
    std::array<Cint, kRank> yacc{};
    std::array<Cint, kRank> ym{};
    std::array<int, kRank> ey{};
    std::array<Cint, kRank> yv{};
    int sy = 0;
    std::array<Cint, kRank> yb{};
    int sab = 0;
    std::array<Cint, kRank> abn{};
    int64_t q = 0;
    Reciprocal scale{};
    int wb_shift = 0;
    std::array<Cint, kRank> wb{};
    std::array<Cint, kSub> w{};
    Cint z{};
    Cint pixel{};
    bool zero_pivot = false;
};

std::array<Cint, kSub> subarray_sum(const std::array<Cint, kChannels> &x);
SolveTrace solve(const std::array<Cint, kA2Entries> &a2,
                 const std::array<Cint, kRank> &ab, const Tables &tables,
                 const std::array<Cint, kSub> &x_sum,
                 const Widths &widths = Widths(), Stats *stats = nullptr);

// ----------------------------------------------------------------------------
// Pixel, line and frame
// ----------------------------------------------------------------------------

uint32_t pack_pixel(const Cint &pixel);

struct PixelTrace {
    std::array<Cint, kChannels> x{};
    CovarianceTrace cov{};
    ProjectionTrace proj{};
    std::array<Cint, kRank> ab{};
    std::array<Cint, kSub> x_sum{};
    SolveTrace solve{};
};

// With axial set, the covariance of a pixel is normalized from FA, which
// takes the F of its neighbours below NPIX.
PixelTrace beamform_pixel(const LineSamples &samples, int pixel,
                          const Tables &tables, const Widths &widths = Widths(),
                          Stats *stats = nullptr, bool axial = false);
std::vector<uint32_t> beamform_line(const LineSamples &samples,
                                    const Tables &tables,
                                    const Widths &widths = Widths(),
                                    Stats *stats = nullptr,
                                    bool *zero_pivot = nullptr,
                                    bool axial = false);

// axial holds the AXIAL mode of each line, empty for every line off
std::vector<std::vector<uint32_t>> beamform_frame(
    const std::vector<LineSamples> &lines, const Tables &tables,
    const Widths &widths = Widths(), Stats *stats = nullptr, int threads = 1,
    const std::vector<uint8_t> &axial = {});

// ----------------------------------------------------------------------------
// Case folders
// ----------------------------------------------------------------------------

struct Case {
    Tables tables;
    int nline = 1;
    std::vector<LineSamples> lines;
    std::vector<uint8_t> axial;
};

Case read_case(const std::string &dir);
std::vector<uint32_t> read_hex(const std::string &path);
void write_hex(const std::string &path, const std::vector<uint32_t> &words,
               int digits, const std::string &banner = "");
size_t compare_pixels(const std::vector<uint32_t> &expected,
                      const std::vector<uint32_t> &actual, int npix,
                      std::string *first_difference);

}  // namespace mvbf
