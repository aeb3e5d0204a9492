#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Device utilization from the Yosys statistics
# ============================================================================

import argparse
import re
import sys

# LFE5U-85F in CABGA554
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "IO": 259}

# Whole-design estimates of the specification
ESTIMATE = {"LUT4": 47800, "DP16KD": 142, "MULT18X18D": 108}


def parse_stat(path, top):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number, line in enumerate(lines):
        if re.match(rf"^=== {re.escape(top)} ===$", line.strip()):
            start = number
    if start is None:
        sys.exit(f"utilization: no statistics section for {top} in {path}")

    counts = {}
    port_bits = None
    in_cells = False
    for line in lines[start + 1:]:
        if line.strip().startswith("==="):
            break
        match = re.match(r"^\s+(\d+)\s+port bits$", line)
        if match:
            port_bits = int(match.group(1))
        if re.match(r"^\s+\d+\s+cells$", line):
            in_cells = True
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if in_cells and match:
            counts[match.group(2)] = int(match.group(1))
        elif in_cells and line.strip():
            in_cells = False
    if not counts or port_bits is None:
        sys.exit(f"utilization: cell or port counts missing for {top} in {path}")
    return counts, port_bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--top", required=True)
    parser.add_argument("--estimate", action="store_true",
                        help="compare against the whole-design estimates")
    parser.add_argument("--out-of-context", action="store_true",
                        help="ports become no pins, so IO is not counted")
    args = parser.parse_args()

    counts, port_bits = parse_stat(args.stat, args.top)

    # A CCU2C fills both LUTs of a slice and a DPR16X4 fills two slices
    used = {
        "LUT4": counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
                + 4 * counts.get("TRELLIS_DPR16X4", 0),
        "TRELLIS_FF": counts.get("TRELLIS_FF", 0),
        "DP16KD": counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0),
        "MULT18X18D": counts.get("MULT18X18D", 0),
        "IO": port_bits,
    }
    if args.out_of_context:
        del used["IO"]

    print(f"Utilization of {args.top}")
    print(f"  {'Resource':12s} {'Used':>8s} {'Device':>8s} {'Share':>7s} {'Estimate':>9s}")
    for name, value in used.items():
        estimate = f"{ESTIMATE[name]:9d}" if args.estimate and name in ESTIMATE else f"{'-':>9s}"
        print(f"  {name:12s} {value:8d} {DEVICE[name]:8d} "
              f"{100.0 * value / DEVICE[name]:6.1f}% {estimate}")
    print(f"  LUT4 counts {counts.get('LUT4', 0)} LUT4, {counts.get('CCU2C', 0)} CCU2C "
          f"and {counts.get('TRELLIS_DPR16X4', 0)} TRELLIS_DPR16X4; "
          f"{counts.get('PFUMX', 0)} PFUMX and {counts.get('L6MUX21', 0)} L6MUX21 take no LUT.")
    if "IO" in used:
        print("  IO counts top-level port bits; an LVDS port takes a second pin.")
    others = {name: value for name, value in counts.items()
              if name not in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD",
                              "PDPW16KD", "MULT18X18D", "PFUMX", "L6MUX21")}
    if others:
        print("  Other cells: " + ", ".join(f"{value} {name}" for name, value in sorted(others.items())) + ".")

    over = [name for name, value in used.items() if value > DEVICE[name]]
    if over:
        print(f"utilization: FAIL, over the device in {', '.join(over)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
