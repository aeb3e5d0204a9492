# ============================================================================
# caseio.py
# Case folder reader and writer
# ============================================================================
import os

import numpy as np

import tables as t

_HEX3 = np.array([("%03x\n" % v).encode() for v in range(4096)])
_HEX3_BYTES = np.frombuffer(b"".join(_HEX3), dtype="S4")


def write_words(path, words, digits=8, banner=None):
    with open(path, "w") as out:
        if banner:
            out.write(banner)
        out.write("".join("%0*x\n" % (digits, int(w) & 0xFFFFFFFF) for w in np.ravel(words)))


def write_samples(path, samples, banner=None):
    codes = np.asarray(samples, dtype=np.int64).ravel() & 0xFFF
    with open(path, "wb") as out:
        if banner:
            out.write(banner.encode())
        out.write(_HEX3_BYTES[codes].tobytes())


def read_words(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("#", 1)[0].strip()
            if line:
                values.append(int(line, 16))
    return np.array(values, dtype=np.int64)


def regs_text(dload, npix, nline, axial=None):
    # axial is one mode for every line or a list of one mode per line, and
    # the line is left out when every line is off
    text = "dload  0x%04x\nnpix   %d\nnline  %d\n" % (dload, npix, nline)
    modes = [int(axial)] * nline if np.ndim(axial) == 0 and axial is not None else axial
    if modes is not None and any(modes):
        if len(modes) != nline:
            raise ValueError("axial needs one mode per line")
        single = len(set(modes)) == 1
        text += "axial  %s\n" % (str(modes[0]) if single else ",".join(str(int(m)) for m in modes))
    return text


def parse_axial(text, nline):
    modes = [int(v, 0) for v in text.split(",")]
    if len(modes) == 1:
        modes = modes * nline
    if len(modes) != nline or any(m not in (0, 1) for m in modes):
        raise ValueError("axial %s: need 0 or 1, once or for each of %d lines" % (text, nline))
    return modes


def write_case(folder, samples, profile, coef_re, coef_im, basis_re, basis_im,
               dload=t.DEFAULT_DLOAD, npix=t.PIXELS, banner=None, axial=None):
    samples = np.asarray(samples)
    if samples.ndim == 2:
        samples = samples[None]
    os.makedirs(folder, exist_ok=True)
    write_samples(os.path.join(folder, "samples.hex"), samples, banner)
    write_words(os.path.join(folder, "profile.hex"), profile, 8, banner)
    write_words(os.path.join(folder, "coef.hex"), t.pack16(coef_re, coef_im), 8, banner)
    write_words(os.path.join(folder, "basis.hex"), t.pack16(basis_re, basis_im), 8, banner)
    with open(os.path.join(folder, "regs.txt"), "w") as out:
        if banner:
            out.write(banner)
        out.write(regs_text(dload, npix, samples.shape[0], axial))


def read_case(folder):
    regs = {}
    axial = "0"
    with open(os.path.join(folder, "regs.txt")) as f:
        for line in f:
            line = line.split("#", 1)[0].split()
            if line and line[0] == "axial":
                axial = line[1]
            elif line:
                regs[line[0]] = int(line[1], 0)
    samples = read_words(os.path.join(folder, "samples.hex"))
    samples = np.where(samples >= 0x800, samples - 0x1000, samples)
    nline = regs.get("nline", 1)
    case = {
        "dload": regs.get("dload", t.DEFAULT_DLOAD),
        "npix": regs.get("npix", t.PIXELS),
        "axial": parse_axial(axial, nline),
        "samples": samples.reshape(nline, t.CHANNELS, t.SAMPLES),
        "profile": read_words(os.path.join(folder, "profile.hex")).reshape(t.SUB, t.PIXELS),
    }
    cre, cim = t.unpack16(read_words(os.path.join(folder, "coef.hex")))
    bre, bim = t.unpack16(read_words(os.path.join(folder, "basis.hex")))
    case["coef"] = (cre + 1j * cim).reshape(t.PHASES, t.TAPS) / 2 ** 14
    case["basis"] = (bre + 1j * bim).reshape(t.SUB, t.RANK) / 2 ** 15
    return case


def read_pixels(path, nline, npix):
    re, im = t.unpack16(read_words(path))
    return (re + 1j * im).reshape(nline, npix)
