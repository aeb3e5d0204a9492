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


def make_case(folder, kind, lines):
    samples = phantom.frame_samples(kind, lines=lines)
    coef_re, coef_im = t.coefficient_ints()
    basis_re, basis_im = t.basis_ints(t.dct_basis())
    caseio.write_case(folder, samples, t.profile_words(), coef_re, coef_im, basis_re, basis_im)


def run_model(model, folder, widths, out):
    command = [model, folder, "-o", out, "--stats"]
    if widths:
        command += ["--widths", widths]
    result = subprocess.run(command, check=True, capture_output=True, text=True)
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default="build/model/mvbf_model")
    parser.add_argument("--work", default="build/model/iq")
    parser.add_argument("--phantoms", default="point,cyst")
    parser.add_argument("--no-sweep", action="store_true")
    parser.add_argument("--png-prefix", help="also write each image to PREFIX<phantom>.png")
    parser.add_argument("--lines", help="comma-separated scanlines instead of the full frame")
    parser.add_argument("--widths", default="", help="run the check with these widths instead")
    args = parser.parse_args()
    if not os.access(args.model, os.X_OK):
        print("image_quality: model binary %s not found" % args.model, file=sys.stderr)
        return 1

    kinds = args.phantoms.split(",")
    lines = [int(v) for v in args.lines.split(",")] if args.lines else range(t.LINES)
    rows = [("frozen formats", "")] if args.no_sweep else SWEEP
    if args.widths:
        rows = [("widths " + args.widths, args.widths)]
    errors = {}
    failed = False
    for kind in kinds:
        folder = os.path.join(args.work, kind)
        start = time.time()
        make_case(folder, kind, lines)
        case = caseio.read_case(folder)
        double = np.stack([reference.beamform_line(s, case["profile"], case["coef"], case["basis"],
                                                   case["dload"], case["npix"])
                           for s in case["samples"]])
        print("image_quality: %s phantom and double reference in %.0f s" % (kind, time.time() - start))

        for label, widths in rows:
            # The frozen run writes pixels.hex, so the folder is a complete case
            tag = widths.replace("=", "").replace(",", "_")
            out = os.path.join(folder, "pixels_%s.hex" % tag if tag else "pixels.hex")
            stats = run_model(args.model, folder, widths, out)
            fixed = caseio.read_pixels(out, double.shape[0], double.shape[1])
            errors[(kind, label)] = reference.error_db(fixed, double)
            if (label, widths) == rows[0]:
                with open(os.path.join(folder, "stats.txt"), "w") as f:
                    f.write(stats)
                print(stats, end="")
                worst = np.unravel_index(np.abs(fixed - double).argmax(), double.shape)
                print("image_quality: %s error %.2f dB of peak %.0f, worst at line %d pixel %d"
                      % (kind, errors[(kind, label)], np.abs(double).max(), worst[0], worst[1]))
                image = pngwrite.envelope_image(fixed)
                pngwrite.write_gray(os.path.join(folder, "iq-%s.png" % kind), image)
                if args.png_prefix:
                    pngwrite.write_gray(args.png_prefix + kind + ".png", image)
                if not errors[(kind, label)] < TARGET_DB:
                    failed = True

    print()
    print("%-32s" % "Formats" + "".join("%14s" % k for k in kinds))
    for label, _ in rows:
        print("%-32s" % label + "".join("%11.1f dB" % errors[(k, label)] for k in kinds))
    if failed:
        print("image_quality: error not below %.0f dB" % TARGET_DB, file=sys.stderr)
        return 1
    print("image_quality: every phantom below %.0f dB" % TARGET_DB)
    return 0


if __name__ == "__main__":
    sys.exit(main())
