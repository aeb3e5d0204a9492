#!/usr/bin/env python3
# ============================================================================
# fmax.py
# Clock frequencies and hold result from a nextpnr log
# ============================================================================

import argparse
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[\d.]+) MHz "
                       r"\((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
IDLE_LINE = re.compile(r"Clock\s+'(?P<clock>[^']+)' has no interior paths")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
CROSS_LINE = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)'")


def clock_name(net):
    """Net name that the LPF gives, without the names of global and I/O buffers."""
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def parse_log(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    # The log holds one Fmax block after placement and one after routing
    routed = max((number for number, line in enumerate(lines) if "Routing complete" in line),
                 default=None)
    start = routed if routed is not None else 0
    fmax = {}
    for line in lines[start:]:
        match = FMAX_LINE.search(line)
        if match:
            fmax[clock_name(match["clock"])] = (float(match["achieved"]), float(match["target"]))
        match = IDLE_LINE.search(line)
        if match:
            fmax[clock_name(match["clock"])] = (None, None)

    hold = 0
    crossings = []
    for line in lines[start:]:
        match = HOLD_LINE.search(line)
        if match:
            hold = int(match.group(1))
        match = CROSS_LINE.search(line)
        if match:
            crossings.append((match.group(1), match.group(2)))

    finished = any("Program finished normally" in line for line in lines)
    return {"routed": routed is not None, "fmax": fmax, "hold": hold,
            "crossings": crossings, "finished": finished}


def load_targets(path):
    targets = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) >= 5 and fields[4] == "yes":
                targets.append((fields[0], float(fields[1])))
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--targets", help="clock table, every timed clock required")
    parser.add_argument("--freq", type=float, help="one target for every reported clock")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    result = parse_log(args.log)
    errors = []
    if not result["routed"]:
        errors.append("the log has no finished routing")
    if not result["fmax"]:
        errors.append("the log reports no clock")

    # Targets by clock name; the constraint nextpnr used is checked as well
    wanted = {}
    if args.targets:
        for clock, target in load_targets(args.targets):
            wanted[clock] = target
            if clock not in result["fmax"]:
                errors.append(f"clock {clock} missing from the timing report")
    if args.freq:
        for clock in result["fmax"]:
            wanted.setdefault(clock, args.freq)

    print(args.title or f"Timing of {args.log}")
    print(f"  {'Clock':32s} {'Fmax (MHz)':>11s} {'Target (MHz)':>13s} {'Constraint (MHz)':>17s}  Result")
    for clock, (achieved, constraint) in sorted(result["fmax"].items()):
        target = wanted.get(clock)
        verdict = "-"
        if achieved is None:
            shown = f"{target:13.2f}" if target is not None else f"{'-':>13s}"
            print(f"  {clock:32s} {'-':>11s} {shown} {'-':>17s}  no interior paths")
            continue
        if target is not None:
            verdict = "met" if achieved >= target else "MISSED"
            if achieved < target:
                errors.append(f"clock {clock} reaches {achieved:.2f} MHz against {target:.2f} MHz")
            if constraint + 0.01 < target:
                errors.append(f"clock {clock} constrained at {constraint:.2f} MHz, "
                              f"below its target {target:.2f} MHz")
        elif args.targets:
            errors.append(f"clock {clock} has no target")
        shown = f"{target:13.2f}" if target is not None else f"{'-':>13s}"
        print(f"  {clock:32s} {achieved:11.2f} {shown} {constraint:17.2f}  {verdict}")
    print(f"  Hold violations: {result['hold']}")
    if result["hold"]:
        errors.append(f"{result['hold']} hold violations")
    for start, end in result["crossings"]:
        print(f"  Cross-domain path reported: {start} -> {end}")
    if not result["finished"]:
        errors.append("nextpnr did not finish normally")

    if errors:
        print("fmax: FAIL")
        for error in errors:
            print(f"  {error}")
        return 1
    print("fmax: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
