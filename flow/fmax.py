#!/usr/bin/env python3
# ============================================================================
# fmax.py
# Clock frequencies and hold result from a nextpnr log
# ============================================================================

import argparse
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>-?[\d.]+) MHz "
                       r"\((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
PAIR_LINE = re.compile(r"Max frequency for (?P<launch>(?:pos|neg)edge \S+)\s+-> (?P<capture>(?:pos|neg)edge \S+): "
                       r"(?P<achieved>-?[\d.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
IDLE_LINE = re.compile(r"Clock\s+'(?P<clock>[^']+)' has no interior paths")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'"
                       r"|clock '(?P<clock>[^']+)')")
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
    start = routed if routed is not None else len(lines)
    placed = set()
    fmax = {}
    pairs = []
    unparsed = []
    for number, line in enumerate(lines):
        match = FMAX_LINE.search(line) or IDLE_LINE.search(line)
        if match and number < start:
            placed.add(clock_name(match["clock"]))
        elif match and "achieved" in match.groupdict():
            fmax[clock_name(match["clock"])] = (float(match["achieved"]), float(match["target"]))
        elif match:
            fmax[clock_name(match["clock"])] = (None, None)
        elif PAIR_LINE.search(line):
            if number >= start:
                pairs.append(PAIR_LINE.search(line).groupdict())
        elif "Max frequency for" in line:
            unparsed.append(line.strip())

    hold_count = None
    hold_paths = []
    crossings = []
    for line in lines[start:]:
        match = HOLD_LINE.search(line)
        path_match = HOLD_PATH.search(line)
        if match:
            hold_count = int(match.group(1))
        elif path_match and path_match["clock"]:
            hold_paths.append(path_match["clock"])
        elif path_match:
            hold_paths.append(f"{path_match['launch']} -> {path_match['capture']}")
        elif "Hold/min" in line:
            unparsed.append(line.strip())
        match = CROSS_LINE.search(line)
        if match:
            crossings.append((match.group(1), match.group(2)))

    # nextpnr shows at most ten violating paths under the count line
    hold = max(hold_count or 0, len(hold_paths))
    finished = any("Program finished normally" in line for line in lines)
    return {"routed": routed is not None, "placed": placed, "fmax": fmax, "pairs": pairs,
            "hold": hold, "hold_paths": hold_paths, "crossings": crossings,
            "unparsed": unparsed, "finished": finished}


def log_errors(result):
    """Faults of the log itself, before any clock is held to its target."""
    errors = []
    if not result["routed"]:
        errors.append("the log has no finished routing")
    elif not result["fmax"]:
        errors.append("no post-route Max frequency block, so hold was never analysed")
    for clock in sorted(result["placed"] - set(result["fmax"])):
        errors.append(f"clock {clock} has no post-route Max frequency line")
    for pair in result["pairs"]:
        if pair["verdict"] == "FAIL":
            errors.append(f"{pair['launch']} -> {pair['capture']} reaches {pair['achieved']} MHz "
                          f"against {pair['target']} MHz")
    if result["hold"]:
        errors.append(f"{result['hold']} hold violations after routing")
        for path in result["hold_paths"]:
            errors.append(f"hold violated on {path}")
    for line in result["unparsed"]:
        errors.append(f"unparsed timing line: {line}")
    if not result["finished"]:
        errors.append("nextpnr did not finish normally")
    return errors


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
    errors = log_errors(result)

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
    for start, end in result["crossings"]:
        print(f"  Cross-domain path reported: {start} -> {end}")

    if errors:
        print("fmax: FAIL")
        for error in errors:
            print(f"  {error}")
        return 1
    print("fmax: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
