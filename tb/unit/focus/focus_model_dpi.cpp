// ============================================================================
// focus_model_dpi.cpp
// DPI bridge from the focus testbench to the model
// ============================================================================
#include "mvbf/model.hpp"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <exception>

namespace {

mvbf::Tables tables;
mvbf::LineSamples samples(static_cast<size_t>(mvbf::kChannels) * mvbf::kSamples);
std::array<mvbf::Cint, mvbf::kChannels> pixel_x;

}  // namespace

extern "C" {

void focus_model_sample(int channel, int n, int value) {
    samples[static_cast<size_t>(channel) * mvbf::kSamples + n] = static_cast<int16_t>(value);
}

void focus_model_coef(int phase, int k, int re, int im) {
    tables.coef[phase][k].re = re;
    tables.coef[phase][k].im = im;
}

void focus_model_profile(int h, int pixel, int word) {
    tables.profile[h][pixel] = static_cast<uint32_t>(word);
}

// A model exception ends the run, so a bad table never passes silently
void focus_model_pixel(int pixel) {
    try {
        pixel_x = mvbf::focus_iq(samples, pixel, tables);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "focus_model_pixel: pixel %d: %s\n", pixel, error.what());
        std::abort();
    }
}

int focus_model_x(int channel) {
    const uint32_t re = static_cast<uint32_t>(pixel_x[channel].re) & 0xFFFF;
    const uint32_t im = static_cast<uint32_t>(pixel_x[channel].im) & 0xFFFF;
    return static_cast<int>((im << 16) | re);
}

}
