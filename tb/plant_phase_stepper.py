#!/usr/bin/env python3
# ============================================================================
# plant_phase_stepper.py
# Writes a copy of pll_phase_stepper.sv with one planted fault
# ============================================================================

import argparse
import sys

# ungated: the stepper sees LOCK high at all times, as before the lock gate.
# no_reload: a step or load that a loss of lock may have met is counted as
# taken.
# unlatched: the lock-lost flag follows LOCK and keeps no glitch.
FAULTS = {
    "ungated": [
        (".d     (locked),", ".d     (1'b1),"),
        ("    always_ff @(posedge clk or negedge locked) begin\n        if (!locked)",
         "    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n)"),
    ],
    "no_reload": [
        ("                    if (lost_sync) begin\n                        load_pending <= 1'b1;",
         "                    if (lost_sync) begin\n                        load_pending <= 1'b0;"),
    ],
    "unlatched": [
        (".d     (lock_lost),", ".d     (!locked),"),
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
    for old, new in FAULTS[args.fault]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"plant_phase_stepper: {old!r} found {count} times in {args.source}, expected once")
        text = text.replace(old, new)
    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"plant_phase_stepper: wrote {args.copy} with the {args.fault} fault")


if __name__ == "__main__":
    main()
