#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Side-by-side results of the place-and-route seeds
# ============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fmax  # noqa: E402

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA"]


def read_text(path, default="-"):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return default


def seed_result(folder, targets, clocks, untimed):
    result = {"exit": read_text(os.path.join(folder, "exit.txt")),
              "wall": read_text(os.path.join(folder, "wall.txt")),
              "fmax": {}, "hold": None, "utilization": {}, "errors": []}
    log = os.path.join(folder, "pnr.log")
    if not os.path.exists(log):
        result["errors"].append("no log")
        return result
    parsed = fmax.parse_log(log)
    result["fmax"] = parsed["fmax"]
    result["hold"] = parsed["hold"]
    result["errors"].extend(fmax.log_errors(parsed))
    for clock, target in targets:
        achieved, constraint = parsed["fmax"].get(clock, (None, None))
        if clock not in parsed["fmax"]:
            result["errors"].append(f"{clock} not reported")
        elif achieved is not None and achieved < target:
            result["errors"].append(f"{clock} at {achieved:.2f} MHz")
        elif constraint is not None and constraint + 0.01 < target:
            result["errors"].append(f"{clock} constrained at {constraint:.2f} MHz")
    routed = os.path.join(folder, "routed.json")
    loads = fmax.clock_loads(routed, untimed) if os.path.exists(routed) else None
    result["errors"].extend(fmax.untimed_errors(parsed, clocks, untimed, loads))
    if result["exit"] != "0":
        result["errors"].append(f"exit status {result['exit']}")
    report = os.path.join(folder, "report.json")
    if os.path.exists(report):
        with open(report) as handle:
            result["utilization"] = json.load(handle).get("utilization", {})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--untimed", required=True, help="constrained clocks without a fabric path")
    args = parser.parse_args()

    targets = fmax.load_targets(args.targets)
    clocks = fmax.load_clocks(args.targets)
    untimed = fmax.load_untimed(args.untimed)
    results = {seed: seed_result(os.path.join(args.folder, f"seed{seed}"), targets, clocks, untimed)
               for seed in args.seeds}
    labels = [f"{seed} (committed)" if seed == args.committed else seed for seed in args.seeds]

    print("The achieved Fmax of every constrained clock is compared with its target below, "
          "seed by seed.\n")
    print("| Clock | Target (MHz) | " + " | ".join(f"Seed {label}" for label in labels) + " |")
    print("|---|---:|" + "---:|" * len(args.seeds))
    for clock, target in targets:
        cells = []
        for seed in args.seeds:
            achieved, _ = results[seed]["fmax"].get(clock, (None, None))
            if clock not in results[seed]["fmax"]:
                cells.append("missing")
            elif achieved is None:
                cells.append("no paths")
            else:
                cells.append(f"{achieved:.2f}" + ("" if achieved >= target else " (missed)"))
        print(f"| {clock} | {target:.2f} | " + " | ".join(cells) + " |")
    for clock, frequency, timed in clocks:
        if not timed:
            print(f"| {clock} | {frequency:.2f} | " + " | ".join(["no fabric path"] * len(args.seeds)) + " |")

    print("\nThe clocks without a fabric path drive only the cell inputs listed below in every "
          "routed netlist, which the check confirms seed by seed.\n")
    print("| Clock | Inputs driven | Timing met by |")
    print("|---|---|---|")
    for clock, (sinks, reason) in sorted(untimed.items()):
        print(f"| {clock} | {', '.join(sorted(sinks)) or 'none'} | {reason} |")

    print("\nHold, utilization and run time of each seed are listed below. nextpnr reports "
          "hold only as a count of violations, so no hold slack is given.\n")
    print("| Item | " + " | ".join(f"Seed {label}" for label in labels) + " |")
    print("|---|" + "---:|" * len(args.seeds))
    print("| Hold violations | " + " | ".join(
        "not analysed" if results[seed]["hold"] is None else str(results[seed]["hold"])
        for seed in args.seeds) + " |")
    for resource in RESOURCES:
        cells = []
        for seed in args.seeds:
            entry = results[seed]["utilization"].get(resource)
            cells.append(f"{entry['used']} / {entry['available']}" if entry else "-")
        print(f"| {resource} | " + " | ".join(cells) + " |")
    print("| Wall time (s) | " + " | ".join(results[seed]["wall"] for seed in args.seeds) + " |")
    print("| nextpnr exit | " + " | ".join(results[seed]["exit"] for seed in args.seeds) + " |")
    print("| Result | " + " | ".join(
        "met" if not results[seed]["errors"] else "; ".join(results[seed]["errors"])
        for seed in args.seeds) + " |")

    # A seed that nextpnr did not end itself (time limit, signal, no status)
    # fails the stage, even when enough other seeds meet every clock.
    stopped = [seed for seed in args.seeds if not results[seed]["exit"].isdigit()
               or int(results[seed]["exit"]) == 124 or int(results[seed]["exit"]) >= 128]
    committed_met = not results[args.committed]["errors"]
    others_met = [seed for seed in args.seeds if seed != args.committed and not results[seed]["errors"]]
    print()
    if stopped:
        print("pnr: FAIL, " + ", ".join(f"seed {seed} stopped with exit status {results[seed]['exit']}"
                                        for seed in stopped) + ", so the stage has no result for it")
        return 1
    if committed_met and others_met:
        print(f"pnr: PASS, committed seed {args.committed} and seeds {', '.join(others_met)} meet every clock")
        return 0
    print(f"pnr: FAIL, committed seed {'met' if committed_met else 'missed'}, "
          f"{len(others_met)} of {len(args.seeds) - 1} other seeds met")
    return 1


if __name__ == "__main__":
    sys.exit(main())
