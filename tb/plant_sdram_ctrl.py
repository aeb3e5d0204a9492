#!/usr/bin/env python3
# ============================================================================
# plant_sdram_ctrl.py
# Writes a copy of sdram_ctrl.sv with one planted fault
# ============================================================================

import argparse
import re
import sys

# A READ or WRITE two cycles after ACTIVE is set by the pipeline of the head
# request as well as by T_RCD, so the tRCD fault also lets the head issue on
# the cycle after its ACTIVE.
FAULTS = {
    "trcd": [
        (r"(localparam int T_RCD\s*=\s*)cycles\(15_000\);", r"\1cycles(7_000);"),
        (r"(head_rcd_count <= 2'\(T_RCD - 1\);\s*head_rcd_ok\s*<= )1'b0;", r"\g<1>1'b1;"),
    ],
    "cl": [
        (r"(localparam int CAPTURE_EDGE\s*=\s*CAS_LATENCY \+ )1;", r"\g<1>2;"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    for pattern, replacement in FAULTS[args.fault]:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"plant_sdram_ctrl: '{pattern}' matched {count} times in {args.source}, expected once")
    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"plant_sdram_ctrl: wrote {args.copy} with the {args.fault} fault")


if __name__ == "__main__":
    main()
