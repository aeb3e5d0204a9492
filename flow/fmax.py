#!/usr/bin/env python3
# ============================================================================
# fmax.py
# Clock frequencies and hold result from a nextpnr log
# ============================================================================

import argparse
import json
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
    """Net name that the LPF gives, without the names of global and I/O buffers.

    A clock behind a global_buffer cell is named CLOCK_global in its block.
    """
    name = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)
    return re.sub(r"^(?:.*\.)?(\w+)_global$", r"\1", name)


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

    # nextpnr shows at most ten violating paths under the count line. Hold is
    # analysed only after routing, so an unrouted log has no hold figure.
    hold = max(hold_count or 0, len(hold_paths)) if routed is not None else None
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


def load_clocks(path):
    clocks = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) >= 5:
                clocks.append((fields[0], float(fields[1]), fields[4] == "yes"))
    return clocks


def load_untimed(path):
    untimed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split(None, 2)
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"fmax: {path}:{number}: expected clock, sinks and reason")
            sinks = set() if fields[1] == "-" else set(fields[1].split(","))
            untimed[fields[0]] = (sinks, fields[2].strip())
    return untimed


def clock_loads(path, clocks):
    """Cell inputs on the net of each clock in the routed netlist, as TYPE.PORT."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    module = next(iter(modules.values())) if len(modules) == 1 else \
        next(module for module in modules.values()
             if int(module.get("attributes", {}).get("top", "0"), 2))
    bits = {}
    for name, net in module["netnames"].items():
        clock = re.sub(r"\$eclk\d+_\d+$", "", clock_name(name))
        if clock in clocks:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    bits[bit] = clock
    loads = {clock: set() for clock in clocks if clock in bits.values()}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, port_bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in port_bits:
                if bit in bits:
                    loads[bits[bit]].add(f"{cell['type']}.{port}")
    return loads


def untimed_errors(result, clocks, untimed, loads):
    """Every constrained clock is timed, or listed with a reason and shown
    by the routed netlist to drive no fabric path."""
    errors = []
    names = {clock for clock, _, _ in clocks}
    for clock, _, timed in clocks:
        if timed:
            if clock in untimed:
                errors.append(f"clock {clock} is timed but also listed without a fabric path")
            continue
        if clock not in untimed:
            errors.append(f"constrained clock {clock} is missing from the timing report "
                          f"and no reason is listed for it")
            continue
        achieved = result["fmax"].get(clock, (None, None))[0]
        if achieved is not None:
            errors.append(f"clock {clock} has a post-route Fmax of {achieved:.2f} MHz, "
                          f"so it has a fabric path and must be timed")
        if loads is None:
            errors.append(f"clock {clock} cannot be checked without the routed netlist")
        elif clock not in loads:
            errors.append(f"clock {clock} has no net in the routed netlist")
        else:
            for load in sorted(loads[clock] - untimed[clock][0]):
                errors.append(f"clock {clock} drives {load}, which is not a listed sink, "
                              f"so it must be timed")
    for clock in sorted(set(untimed) - names):
        errors.append(f"clock {clock} is listed without a fabric path but is not constrained")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--targets", help="clock table, every timed clock required")
    parser.add_argument("--freq", type=float, help="one target for every reported clock")
    parser.add_argument("--untimed", help="constrained clocks without a fabric path")
    parser.add_argument("--routed", help="routed netlist, to check the clocks without a path")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    result = parse_log(args.log)
    errors = log_errors(result)

    untimed = {}
    if args.targets:
        clocks = load_clocks(args.targets)
        if any(not timed for _, _, timed in clocks) or args.untimed:
            untimed = load_untimed(args.untimed) if args.untimed else {}
            loads = clock_loads(args.routed, untimed) if args.routed else None
            errors.extend(untimed_errors(result, clocks, untimed, loads))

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
    for clock, (_, reason) in sorted(untimed.items()):
        print(f"  {clock:32s} {'-':>11s} {'-':>13s} {'-':>17s}  no fabric path: {reason}")
    print(f"  Hold violations: {'not analysed' if result['hold'] is None else result['hold']}")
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
