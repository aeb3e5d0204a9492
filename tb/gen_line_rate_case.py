#!/usr/bin/env python3
# ============================================================================
# gen_line_rate_case.py
# Writes the full-length line-rate case into the build folder
# ============================================================================

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))

import caseio  # noqa: E402
import phantom  # noqa: E402
import tables as t  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", default="build/model/mvbf_model")
    parser.add_argument("--lines", type=int, default=3)
    parser.add_argument("--axial", type=int, choices=(0, 1), default=0, help="AXIAL mode of every line")
    args = parser.parse_args()

    if not os.access(args.model, os.X_OK):
        sys.exit(f"gen_line_rate_case: model binary {args.model} not found")

    # Three speckle lines through the middle of the frame, all 1,000 pixels
    first = t.LINES // 2 - 1
    samples = phantom.frame_samples("cyst", lines=range(first, first + args.lines))
    coef_re, coef_im = t.coefficient_ints()
    basis_re, basis_im = t.basis_ints(t.dct_basis())
    caseio.write_case(args.out, samples, t.profile_words(), coef_re, coef_im, basis_re, basis_im,
                      dload=t.DEFAULT_DLOAD, npix=t.PIXELS, axial=args.axial)
    subprocess.run([args.model, args.out], check=True)
    print(f"gen_line_rate_case: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
