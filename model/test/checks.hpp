// ============================================================================
// checks.hpp
// Stage checks shared by the model unit tests
// ============================================================================
#pragma once

#include "mvbf/model.hpp"

#include <complex>
#include <functional>
#include <string>
#include <vector>

namespace mvbf::check {

struct Result {
    bool pass = true;
    std::string detail;
    void fail(const std::string &why) {
        if (pass) detail = why;
        pass = false;
    }
};

using RecipFn = std::function<Reciprocal(uint64_t)>;
using CovFn = std::function<CovarianceTrace(const std::array<Cint, kChannels> &, uint16_t)>;
using AxialFn = std::function<std::vector<Tile>(const std::vector<Tile> &)>;
using SolveFn = std::function<SolveTrace(const std::array<Cint, kA2Entries> &,
                                         const std::array<Cint, kRank> &, const Tables &,
                                         const std::array<Cint, kSub> &)>;

// ----------------------------------------------------------------------------
// Reference helpers
// ----------------------------------------------------------------------------

Tables default_tables();
std::complex<double> double_pixel(const std::array<Cint, kChannels> &x,
                                  const Tables &tables);
Tile direct_f(const std::array<Cint, kChannels> &x);
std::vector<SolveTrace> line_from_x(const std::vector<std::array<Cint, kChannels>> &x,
                                    const Tables &tables, bool axial);

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

Result recip_accuracy(const RecipFn &recip_fn, double bound_lsb, double *worst);
Result covariance_pairing(const CovFn &cov_fn, unsigned seed, int count);
Result axial_sums_direct(const AxialFn &axial_fn, unsigned seed);
Result zero_input(const SolveFn &solve_fn);
Result intermediate_widths(const SolveFn &solve_fn, unsigned seed, int count);
Result pixel_accuracy(const std::vector<std::array<Cint, kChannels>> &inputs,
                      const Tables &tables, const Widths &widths, double bound_db,
                      double *worst_db);
Result no_saturation(const std::vector<std::string> &cases, const Widths &widths,
                     Stats *stats);

}  // namespace mvbf::check
