# ============================================================================
# phantom.py
# Point-target and cyst phantoms by pulse superposition
# ============================================================================
import numpy as np

import tables as t

PULSE_LENGTH = 2 / t.CENTRE_FREQUENCY
LATERAL_REACH = 6e-3
NOISE_RMS = 1.0
PEAK = 1400.0


def point_scatterers():
    points = [(0.0, z * 1e-3) for z in (5, 10, 15, 20, 30, 35, 40, 45, 50, 55)]
    points += [(-0.25e-3, 25e-3), (0.25e-3, 25e-3)]
    points += [(x * 1e-3, 25e-3) for x in (-10, -5, 5, 10)]
    points += [(x * 1e-3, 40e-3) for x in (-8, 8)]
    xz = np.array(points)
    return xz[:, 0], xz[:, 1], np.ones(len(points))


def cyst_scatterers(density=8.0, seed=1):
    rng = np.random.RandomState(seed)
    width, top, bottom = 44e-3, 1e-3, 60e-3
    count = int(density * (width * 1e3) * ((bottom - top) * 1e3))
    x = rng.uniform(-width / 2, width / 2, count)
    z = rng.uniform(top, bottom, count)
    amp = rng.normal(0.0, 1.0, count)
    keep = np.ones(count, dtype=bool)
    for cx, cz, radius in ((-8e-3, 15e-3, 2e-3), (6e-3, 25e-3, 3e-3),
                           (-6e-3, 35e-3, 4e-3), (6e-3, 50e-3, 5e-3)):
        keep &= (x - cx) ** 2 + (z - cz) ** 2 > radius ** 2
    return x[keep], z[keep], amp[keep]


def transmit(line, x, z):
    # Narrowband transmit field: complex beam amplitude at the centre
    # frequency and the apodization-weighted mean arrival time.
    xl = t.line_position(line)
    offsets = (np.arange(t.CHANNELS) - 15.5) * t.PITCH
    weights = np.hamming(t.CHANNELS)
    focus_delay = (t.TRANSMIT_FOCUS - np.sqrt(t.TRANSMIT_FOCUS ** 2 + offsets ** 2)) / t.SOUND_SPEED
    dist = np.sqrt((x[:, None] - xl - offsets[None, :]) ** 2 + z[:, None] ** 2)
    arrival = focus_delay[None, :] + dist / t.SOUND_SPEED
    centre = (arrival * weights).sum(axis=1) / weights.sum()
    omega = 2 * np.pi * t.CENTRE_FREQUENCY
    beam = (weights * np.exp(-1j * omega * (arrival - centre[:, None]))).sum(axis=1) / weights.sum()
    return centre, beam


def line_rf(line, x, z, amp):
    xl = t.line_position(line)
    near = np.abs(x - xl) < LATERAL_REACH
    x, z, amp = x[near], z[near], amp[near]
    rf = np.zeros((t.CHANNELS, t.SAMPLES))
    if len(x) == 0:
        return rf
    tx_time, beam = transmit(line, x, z)
    omega = 2 * np.pi * t.CENTRE_FREQUENCY
    span = int(np.ceil(PULSE_LENGTH * t.SAMPLE_RATE)) + 2
    for c in range(t.CHANNELS):
        e = t.channel_element(line, c)
        if e < 0 or e >= t.ELEMENTS:
            continue
        xe = t.element_position(e)
        arrival = tx_time + np.sqrt((x - xe) ** 2 + z ** 2) / t.SOUND_SPEED
        first = np.floor((arrival - PULSE_LENGTH / 2) * t.SAMPLE_RATE).astype(np.int64)
        n = first[:, None] + np.arange(span)[None, :]
        tau = n / t.SAMPLE_RATE - arrival[:, None]
        envelope = np.where(np.abs(tau) < PULSE_LENGTH / 2,
                            np.cos(np.pi * tau / PULSE_LENGTH) ** 2, 0.0)
        value = (amp * beam)[:, None] * envelope * np.exp(1j * omega * tau)
        ok = (n >= 0) & (n < t.SAMPLES)
        rf[c] += np.bincount(n[ok], weights=value.real[ok], minlength=t.SAMPLES)
    return rf


def frame_samples(kind, lines=range(t.LINES), peak=PEAK, noise_rms=NOISE_RMS, seed=7):
    if kind == "point":
        x, z, amp = point_scatterers()
    elif kind == "cyst":
        x, z, amp = cyst_scatterers()
    else:
        raise ValueError("unknown phantom " + kind)
    lines = list(lines)
    rf = np.stack([line_rf(l, x, z, amp) for l in lines])
    scale = peak / np.abs(rf).max()
    rng = np.random.RandomState(seed)
    noisy = rf * scale + rng.normal(0.0, noise_rms, rf.shape)
    return np.clip(np.round(noisy), -2048, 2047).astype(np.int64)
