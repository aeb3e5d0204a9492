#!/usr/bin/env python3
# ============================================================================
# image_quality.py
# Full-frame model error against the double-precision beamformer
# ============================================================================
import argparse
import os
import subprocess
import sys
import time

import numpy as np

import caseio
import phantom
import pngwrite
import reference
import tables as t

TARGET_DB = -50.0

# Width sweep rows: label and --widths argument (empty for the frozen formats)
SWEEP = [
    ("frozen formats", ""),
    ("x 14 bits", "x=14"),
    ("x 12 bits", "x=12"),
    ("Rn 20 bits", "rn=20"),
    ("Rn 16 bits", "rn=16"),
    ("Rn 14 bits", "rn=14"),
    ("RB 20 bits", "rb=20"),
    ("RB 16 bits", "rb=16"),
    ("RB 14 bits", "rb=14"),
    ("A 16 bits", "a=16"),
    ("A 14 bits", "a=14"),
    ("reciprocal 14 bits", "recip=14"),
    ("reciprocal 11 bits", "recip=11"),
    ("w_b 15 bits", "wb=15"),
    ("w_b 12 bits", "wb=12"),
    ("w 15 bits", "w=15"),
    ("w 12 bits", "w=12"),
    ("N4 by trace (e-16), RB >> 15", "trace_norm=1"),
    ("N4 by trace (e-15), RB >> 15", "trace_norm=1,rn=19,rb=19"),
]


# Image-change targets: cysts as (x, z, radius) and point targets as (x, z), in m
CYSTS = [(-8e-3, 15e-3, 2e-3), (6e-3, 25e-3, 3e-3), (-6e-3, 35e-3, 4e-3), (6e-3, 50e-3, 5e-3)]
POINTS = [(0.0, z * 1e-3) for z in (10, 20, 30, 40, 50)] + [(-10e-3, 25e-3), (8e-3, 40e-3)]


def make_case(folder, samples, axial):
    coef_re, coef_im = t.coefficient_ints()
    basis_re, basis_im = t.basis_ints(t.dct_basis())
    caseio.write_case(folder, samples, t.profile_words(), coef_re, coef_im, basis_re, basis_im,
                      axial=axial)


def run_model(model, folder, widths, out, jobs):
    command = [model, folder, "-o", out, "--stats", "--threads", str(jobs)]
    if widths:
        command += ["--widths", widths]
    result = subprocess.run(command, check=True, capture_output=True, text=True)
    return result.stdout


# ----------------------------------------------------------------------------
# Image-change figures on full frames
# ----------------------------------------------------------------------------
def image_grid(shape):
    x = t.line_position(np.arange(shape[0]))[:, None]
    z = t.pixel_depths()[None, :shape[1]]
    return np.broadcast_to(x, shape), np.broadcast_to(z, shape)


def cyst_contrast(pixels):
    # Mean power inside 0.7 r against the ring from 1.5 r to 2.5 r, in dB
    x, z = image_grid(pixels.shape)
    power = np.abs(pixels) ** 2
    out = []
    for cx, cz, radius in CYSTS:
        dist = np.hypot(x - cx, z - cz)
        inside = power[dist < 0.7 * radius]
        ring = power[(dist > 1.5 * radius) & (dist < 2.5 * radius)]
        if inside.size == 0 or ring.size == 0:
            raise ValueError("cyst at %.0f mm has no pixels" % (cz * 1e3))
        out.append(10 * np.log10(inside.mean() / ring.mean()))
    return out


def half_width(profile, peak_index, spacing):
    # -6 dB width by linear interpolation on each side of the peak
    half = profile[peak_index] / 2
    edges = []
    for step in (-1, 1):
        i = peak_index
        while 0 <= i + step < len(profile) and profile[i + step] >= half:
            i += step
        if not 0 <= i + step < len(profile):
            raise ValueError("-6 dB edge outside the image")
        a, b = profile[i], profile[i + step]
        edges.append(i + step * (a - half) / (a - b))
    return (edges[1] - edges[0]) * spacing


def point_widths(pixels):
    # Lateral width of the depth-window maximum and axial width on the peak line, in mm
    magnitude = np.abs(pixels)
    depths = t.pixel_depths()[:pixels.shape[1]]
    spacing_z = depths[1] - depths[0]
    out = []
    for px, pz in POINTS:
        line = int(np.argmin(np.abs(t.line_position(np.arange(pixels.shape[0])) - px)))
        pixel = int(np.argmin(np.abs(depths - pz)))
        lines = slice(max(line - 3, 0), line + 4)
        window = slice(max(pixel - 9, 0), pixel + 10)
        block = magnitude[lines, window]
        l, p = np.unravel_index(block.argmax(), block.shape)
        l += lines.start
        p += window.start
        lateral = magnitude[:, window].max(axis=1)
        out.append((half_width(lateral, l, t.PITCH * 1e3),
                    half_width(magnitude[l], p, spacing_z * 1e3)))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default="build/model/mvbf_model")
    parser.add_argument("--work", default="build/model/iq")
    parser.add_argument("--phantoms", default="point,cyst")
    parser.add_argument("--no-sweep", action="store_true")
    parser.add_argument("--png-prefix", help="also write each image to PREFIX<phantom>.png")
    parser.add_argument("--lines", help="comma-separated scanlines instead of the full frame")
    parser.add_argument("--widths", default="", help="run the check with these widths instead")
    parser.add_argument("--axial", default="off", choices=("off", "on", "both"),
                        help="AXIAL mode of every line, or both modes in turn")
    parser.add_argument("--model-axial", choices=("off", "on"),
                        help="self test: run the model with this mode against the other")
    parser.add_argument("--jobs", type=int, default=4, help="model threads")
    args = parser.parse_args()
    if not os.access(args.model, os.X_OK):
        print("image_quality: model binary %s not found" % args.model, file=sys.stderr)
        return 1

    kinds = args.phantoms.split(",")
    lines = [int(v) for v in args.lines.split(",")] if args.lines else range(t.LINES)
    full = not args.lines
    modes = {"off": [0], "on": [1], "both": [0, 1]}[args.axial]
    rows = [("frozen formats", "")] if args.no_sweep else SWEEP
    if args.widths:
        rows = [("widths " + args.widths, args.widths)]
    errors = {}
    changes = {}
    failed = False
    for kind in kinds:
        start = time.time()
        samples = phantom.frame_samples(kind, lines=lines)
        print("image_quality: %s phantom in %.0f s" % (kind, time.time() - start))
        for axial in modes:
            folder = os.path.join(args.work, kind + ("-axial" if axial else ""))
            start = time.time()
            make_case(folder, samples, axial)
            case = caseio.read_case(folder)
            double = np.stack([reference.beamform_line(s, case["profile"], case["coef"],
                                                       case["basis"], case["dload"], case["npix"],
                                                       axial=bool(a))
                               for s, a in zip(case["samples"], case["axial"])])
            print("image_quality: %s double reference, AXIAL %d, in %.0f s"
                  % (kind, axial, time.time() - start))
            if args.model_axial:
                make_case(folder, samples, 1 if args.model_axial == "on" else 0)

            for label, widths in rows:
                # The frozen run writes pixels.hex, so the folder is a complete case
                start = time.time()
                tag = widths.replace("=", "").replace(",", "_")
                out = os.path.join(folder, "pixels_%s.hex" % tag if tag else "pixels.hex")
                stats = run_model(args.model, folder, widths, out, args.jobs)
                fixed = caseio.read_pixels(out, double.shape[0], double.shape[1])
                errors[(kind, axial, label)] = reference.error_db(fixed, double)
                if (label, widths) != rows[0]:
                    continue
                with open(os.path.join(folder, "stats.txt"), "w") as f:
                    f.write(stats)
                print(stats, end="")
                worst = np.unravel_index(np.abs(fixed - double).argmax(), double.shape)
                print("image_quality: %s AXIAL %d error %.2f dB of peak %.0f, worst at line %d "
                      "pixel %d, model %.0f s"
                      % (kind, axial, errors[(kind, axial, label)], np.abs(double).max(),
                         worst[0], worst[1], time.time() - start))
                image = pngwrite.envelope_image(fixed)
                pngwrite.write_gray(os.path.join(folder, "iq-%s.png" % kind), image)
                if args.png_prefix:
                    pngwrite.write_gray(args.png_prefix + kind + ("-axial" if axial else "")
                                        + ".png", image)
                if not errors[(kind, axial, label)] < TARGET_DB:
                    failed = True
                if full and kind == "cyst":
                    changes[("cyst", axial)] = (cyst_contrast(fixed), cyst_contrast(double))
                if full and kind == "point":
                    changes[("point", axial)] = (point_widths(fixed), point_widths(double))

    print()
    columns = [(k, a) for k in kinds for a in modes]
    print("%-32s" % "Formats" + "".join("%16s" % ("%s AXIAL %d" % c) for c in columns))
    for label, _ in rows:
        print("%-32s" % label + "".join("%13.1f dB" % errors[(k, a, label)] for k, a in columns))

    if any(key[0] == "cyst" for key in changes):
        print()
        print("Cyst contrast, dB (inside 0.7 r against the ring 1.5 r to 2.5 r)")
        print("%-10s" % "Cyst" + "".join("%12s" % ("%s %d" % (who, a))
                                         for a in modes for who in ("model", "double")))
        for i, (cx, cz, radius) in enumerate(CYSTS):
            print("%-10s" % ("%.0f mm" % (cz * 1e3))
                  + "".join("%12.2f" % changes[("cyst", a)][j][i] for a in modes for j in (0, 1)))
    if any(key[0] == "point" for key in changes):
        print()
        print("Point -6 dB widths, mm, lateral / axial")
        print("%-14s" % "Target" + "".join("%16s" % ("%s %d" % (who, a))
                                           for a in modes for who in ("model", "double")))
        for i, (px, pz) in enumerate(POINTS):
            print("%-14s" % ("%.0f, %.0f mm" % (px * 1e3, pz * 1e3))
                  + "".join("%8.3f%8.3f" % changes[("point", a)][j][i] for a in modes for j in (0, 1)))

    if failed:
        print("image_quality: error not below %.0f dB" % TARGET_DB, file=sys.stderr)
        return 1
    print("image_quality: every phantom below %.0f dB in every mode run" % TARGET_DB)
    return 0


if __name__ == "__main__":
    sys.exit(main())
