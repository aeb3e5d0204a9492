#!/usr/bin/env python3
# ============================================================================
# plant_trace.py
# Writes a design copy with one planted trace fault
# ============================================================================

import argparse
import os
import re
import sys

# Each fault names the design source it edits and the edits, every one of
# which must match exactly once.
FAULTS = {
    # Bits 0 and 16 of group 3, and replay_valid with raw_valid in group 5
    "probe_bits": ("rtl/mvbf_subsystem.sv", [
        (r"assign probe\[3\] = \{x_im\[0\], x_re\[0\]\};",
         r"assign probe[3] = {x_im[0][15:1], x_re[0][0], x_re[0][15:1], x_im[0][0]};"),
        (r"(assign probe\[5\] = \{replay_mode, replay_req, )replay_valid(, replay_ready, replay_clean, replay_abort,\s*"
         r"raw_start, )raw_valid,",
         r"\1raw_valid\2replay_valid,"),
    ]),
    # A finished record that an SDRAM-domain reset leaves in place
    "record_kept": ("rtl/trace/trace_capture.sv", [
        (r"if \(state == IDLE && \(sdram_down \|\| record_clear\)\) begin",
         r"if (state == IDLE && record_clear) begin"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--design-list", required=True, help="design file list of the testbench build")
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    args = parser.parse_args()

    source, edits = FAULTS[args.fault]
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"plant_trace: '{pattern}' matched {count} times in {source}, expected once")

    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(text)

    # The copy takes the place of the source in the file list
    with open(args.design_list) as handle:
        lines = handle.read().splitlines()
    replaced = [copy if line.strip() == source else line for line in lines]
    if sum(1 for line in lines if line.strip() == source) != 1:
        sys.exit(f"plant_trace: {source} is not listed once in {args.design_list}")
    with open(os.path.join(args.out, "design.f"), "w") as handle:
        handle.write("\n".join(replaced) + "\n")
    print(f"plant_trace: wrote {copy} with the {args.fault} fault")


if __name__ == "__main__":
    main()
