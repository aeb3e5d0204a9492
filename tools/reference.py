# ============================================================================
# reference.py
# Double-precision beamformer and error metric
# ============================================================================
import numpy as np

import tables as t


def focus_line(samples, profile, coef):
    # samples (32, 3072) int, profile (16, 1000) words, coef complex (16, 8)
    # at the model's scale, so x matches the fixed-point x before rounding
    npix = profile.shape[1]
    x = np.zeros((npix, t.CHANNELS), dtype=complex)
    for c in range(t.CHANNELS):
        words = profile[t.profile_index(c)]
        n_int = words >> 4
        phase = words & 15
        index = n_int[:, None] - 3 + np.arange(t.TAPS)[None, :]
        window = samples[c][index].astype(float)
        x[:, c] = (window * coef[phase]).sum(axis=1) * 16
    return x


def axial_sum(f):
    # Three-pixel sum along the line, pixels 0 and npix - 1 take two
    total = f.copy()
    total[1:] += f[:-1]
    total[:-1] += f[1:]
    return total


def beamform_line(samples, profile, coef, basis, dload=t.DEFAULT_DLOAD, npix=t.PIXELS,
                  return_weights=False, axial=False):
    x = focus_line(samples, profile[:, :npix], coef)
    sub = np.stack([x[:, n:n + t.SUB] for n in range(t.CHANNELS - t.SUB + 1)], axis=1)
    r = np.einsum("pni,pnk->pik", sub, sub.conj())
    f = r + r[:, ::-1, ::-1].conj()
    if axial:
        f = axial_sum(f)
    trace = np.einsum("pii->p", f).real
    f = f + (trace * dload / 2 ** 20)[:, None, None] * np.eye(t.SUB)[None]
    rb = np.einsum("ip,nik,kq->npq", basis.conj(), f, basis)
    ab = basis.conj().T @ np.ones(t.SUB)
    y = np.linalg.solve(rb, np.broadcast_to(ab, (npix, t.RANK))[..., None])[..., 0]
    wb = y / (y @ ab.conj())[:, None]
    w = wb @ basis.T
    x_sum = sub.sum(axis=1)
    pixel = np.einsum("pk,pk->p", w.conj(), x_sum) / 32
    if return_weights:
        return pixel, wb, w
    return pixel


def error_db(fixed, double):
    peak = np.abs(double).max()
    if peak == 0:
        return float("-inf") if np.abs(fixed).max() == 0 else float("inf")
    err = np.abs(fixed - double).max()
    return 20 * np.log10(err / peak) if err > 0 else float("-inf")
