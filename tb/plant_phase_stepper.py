#!/usr/bin/env python3
# ============================================================================
# plant_phase_stepper.py
# Writes a copy of pll_phase_stepper.sv with one planted fault
# ============================================================================

import argparse
import sys

# ungated: the stepper sees LOCK high at all times, as before the lock gate.
# no_reload: a step or load raced by a falling LOCK is counted as taken.
FAULTS = {
    "ungated": [
        (".d     (locked),", ".d     (1'b1),"),
    ],
    "no_reload": [
        ("                    if (!lock_sync) begin\n                        load_pending <= 1'b1;",
         "                    if (!lock_sync) begin\n                        load_pending <= 1'b0;"),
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
