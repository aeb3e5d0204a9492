# ============================================================================
# tables.py
# Probe geometry, focus profile, coefficients and beamspace basis
# ============================================================================
import numpy as np

# ----------------------------------------------------------------------------
# Geometry and sampling
# ----------------------------------------------------------------------------
SOUND_SPEED = 1540.0
SAMPLE_RATE = 40e6
CENTRE_FREQUENCY = 5e6
PITCH = 0.3e-3
ELEMENTS = 128
LINES = 127
TRANSMIT_FOCUS = 25e-3
CHANNELS = 32
SAMPLES = 3072
PIXELS = 1000
PHASES = 16
TAPS = 8
SUB = 16
RANK = 4
DEPTH_FIRST = 2.0e-3
DEPTH_LAST = 58.0e-3
DEFAULT_DLOAD = 0x0290


def line_position(line):
    return (line - (LINES - 1) / 2) * PITCH


def element_position(element):
    return (element - (ELEMENTS - 1) / 2) * PITCH


def channel_element(line, channel):
    return line - 15 + channel


def half_offset(h):
    return (h + 0.5) * PITCH


def profile_index(channel):
    return 15 - channel if channel < 16 else channel - 16


# ----------------------------------------------------------------------------
# Focus profile, delay in 1/16 sample
# ----------------------------------------------------------------------------
def pixel_depths(first=DEPTH_FIRST, last=DEPTH_LAST, count=PIXELS):
    return np.linspace(first, last, count)


def profile_words(depths=None):
    if depths is None:
        depths = pixel_depths()
    words = np.zeros((SUB, PIXELS), dtype=np.int64)
    for h in range(SUB):
        d = half_offset(h)
        delay = (depths + np.sqrt(depths ** 2 + d ** 2)) / SOUND_SPEED
        words[h, :len(depths)] = np.round(delay * SAMPLE_RATE * 16).astype(np.int64)
    if len(depths) < PIXELS:
        words[:, len(depths):] = words[:, len(depths) - 1:len(depths)]
    n_int = words >> 4
    if n_int.min() < 3 or n_int.max() > SAMPLES - 5:
        raise ValueError("profile leaves the sample window")
    return words


# ----------------------------------------------------------------------------
# Interpolator coefficients, complex int16 at 2^-14
# ----------------------------------------------------------------------------
def coefficient_values():
    omega = 2 * np.pi * CENTRE_FREQUENCY / SAMPLE_RATE
    values = np.zeros((PHASES, TAPS), dtype=complex)
    for phase in range(PHASES):
        t = np.arange(TAPS) - 3 - phase / PHASES
        window = np.where(np.abs(t) < 4.5, np.cos(np.pi * t / 9) ** 2, 0.0)
        values[phase] = 2 * window * np.exp(-1j * omega * t) / window.sum()
    return values


def coefficient_ints():
    v = coefficient_values() * 2 ** 14
    return np.round(v.real).astype(np.int64), np.round(v.imag).astype(np.int64)


# ----------------------------------------------------------------------------
# Beamspace basis, complex int16 at 2^-15
# ----------------------------------------------------------------------------
def dct_basis():
    n = np.arange(SUB)[:, None]
    k = np.arange(RANK)[None, :]
    scale = np.where(k == 0, np.sqrt(1 / SUB), np.sqrt(2 / SUB))
    return scale * np.cos(np.pi * (2 * n + 1) * k / (2 * SUB)) + 0j


def dft_basis(frequencies=(0, 1, -1, 2)):
    n = np.arange(SUB)[:, None]
    f = np.array(frequencies)[None, :]
    return np.exp(2j * np.pi * n * f / SUB) / np.sqrt(SUB)


def basis_ints(values):
    # Shrink a column until its rounded norm is at most 1, which keeps RB
    # inside int18 for every input.
    re = np.zeros(values.shape, dtype=np.int64)
    im = np.zeros(values.shape, dtype=np.int64)
    for q in range(values.shape[1]):
        gain = 1.0
        while True:
            v = values[:, q] * gain * 2 ** 15
            re[:, q] = np.clip(np.round(v.real), -32768, 32767)
            im[:, q] = np.clip(np.round(v.imag), -32768, 32767)
            if (re[:, q] ** 2 + im[:, q] ** 2).sum() <= 2 ** 30:
                break
            gain -= 2.0 ** -16
    return re, im


def pack16(re, im):
    return (np.asarray(re) & 0xFFFF) | ((np.asarray(im) & 0xFFFF) << 16)


def unpack16(words):
    words = np.asarray(words, dtype=np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return re, im
