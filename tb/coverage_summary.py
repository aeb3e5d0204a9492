#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py
# Line coverage of the design from a Verilator info file
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--include", action="append", default=["rtl/", "fpga/"])
    parser.add_argument("--exclude", action="append", default=["fpga/cells/sim/"])
    args = parser.parse_args()

    files = {}
    current = None
    with open(args.info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = line[3:]
                for prefix in args.include:
                    at = path.find(prefix)
                    if at >= 0:
                        path = path[at:]
                        break
                else:
                    path = None
                if path and any(path.startswith(x) for x in args.exclude):
                    path = None
                current = files.setdefault(path, {}) if path else None
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(hits))

    if not files:
        print("coverage: no design file in the coverage data")
        return 1

    total = hit = 0
    print(f"{'file':<52} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        share = 100.0 * covered / len(lines) if lines else 100.0
        print(f"{path:<52} {len(lines):>6} {covered:>6} {share:>6.1f}%")
    share = 100.0 * hit / total if total else 0.0
    print(f"{'total':<52} {total:>6} {hit:>6} {share:>6.1f}%")
    if share < args.target:
        print(f"coverage: {share:.1f}% of design lines, below the {args.target:.0f}% target")
        return 1
    print(f"coverage: {share:.1f}% of design lines, target {args.target:.0f}% met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
