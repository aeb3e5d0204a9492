#!/usr/bin/env python3
# ============================================================================
# crossings.py
# Clock-domain crossings and their routed delays
# ============================================================================

import argparse
import collections
import json
import re
import sys

# ----------------------------------------------------------------------------
# Routed delays
# ----------------------------------------------------------------------------

DELAY = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + DELAY)
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+" + DELAY)
CHECK = re.compile(r"^\s*\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    position = max(index for index, char in enumerate(text)
                   if char == "/" and (index == 0 or text[index - 1] != "\\"))
    return unescape(text[:position]), text[position + 1:]


def worst(match, first):
    values = [float(value) for value in match.groups()[first:first + 3] if value]
    return max(values) / 1000.0 if values else 0.0


def parse_sdf(path):
    wires = collections.defaultdict(list)
    arcs = collections.defaultdict(list)
    launches = {}
    captures = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            match = INTERCONNECT.match(line)
            if match:
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                wires[source].append((sink, worst(match, 2)))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = IOPATH.match(line)
            if match and instance:
                source = (instance, match.group(1))
                sink = (instance, match.group(2))
                if re.match(r"^(CLK|CLKA|CLKB|CLKW|CLKR|WCK|SCLK|ECLK|CLK\d)$", match.group(1)):
                    launches[sink] = (match.group(1), max(launches.get(sink, ("", 0.0))[1],
                                                          worst(match, 2)))
                else:
                    arcs[source].append((sink, worst(match, 2)))
                continue
            match = CHECK.match(line)
            if match and instance:
                captures[(instance, match.group(1))] = match.group(3)
    return wires, arcs, launches, captures


# ----------------------------------------------------------------------------
# Clock of every clock pin, from the routed netlist
# ----------------------------------------------------------------------------

def clock_names(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    module = next(iter(modules.values())) if len(modules) == 1 else \
        next(module for module in modules.values()
             if int(module.get("attributes", {}).get("top", "0"), 2))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name
    pins = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if len(bits) == 1 and isinstance(bits[0], int):
                pins[(cell_name, port)] = names.get(bits[0], f"net{bits[0]}")
    return pins


def register_of(cell):
    """Register name of a cell, without the suffixes that Yosys adds to it."""
    name = re.split(r"_TRELLIS_|_LUT4_|_CCU2C_|_MULT18X18D|_DP16KD|\$", cell)[0]
    return re.sub(r"\[\d+\]$", "", name)


def clock_of(net):
    return re.sub(r"^\$glbnet\$|\$eclk\d_\d$|\$TRELLIS_IO_IN$", "", net)


# ----------------------------------------------------------------------------
# Propagation
# ----------------------------------------------------------------------------

def propagate(wires, arcs, launches, pins):
    edges = collections.defaultdict(list)
    for source, sinks in wires.items():
        edges[source].extend(sinks)
    for source, sinks in arcs.items():
        edges[source].extend(sinks)

    indegree = collections.Counter()
    for source, sinks in edges.items():
        for sink, _ in sinks:
            indegree[sink] += 1

    # Arrival per launching clock at every pin, with the pin it came from
    arrival = collections.defaultdict(dict)
    for pin, (clock_pin, delay) in launches.items():
        clock = clock_of(pins.get((pin[0], clock_pin), "?"))
        arrival[pin][clock] = (delay, None, pin)

    ready = [pin for pin in set(edges) | set(launches) if indegree[pin] == 0]
    visited = 0
    while ready:
        pin = ready.pop()
        visited += 1
        for sink, delay in edges.get(pin, []):
            if sink not in launches:
                for clock, (time, _, origin) in arrival[pin].items():
                    best = arrival[sink].get(clock)
                    if best is None or time + delay > best[0]:
                        arrival[sink][clock] = (time + delay, pin, origin)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    looped = [pin for pin, count in indegree.items() if count > 0]
    return arrival, looped


def logic_levels(arrival, pin, clock):
    levels = 0
    while True:
        _, previous, _ = arrival[pin][clock]
        if previous is None:
            return levels
        if previous[0] == pin[0]:
            levels += 1
        pin = previous


# ----------------------------------------------------------------------------
# Crossing list of the specification
# ----------------------------------------------------------------------------

def read_domains(path):
    domains = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) >= 6 and fields[5] != "-":
                domains[" ".join(fields[5:])].add(fields[0])
    return domains


def read_rst_table(path, section):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == section), None)
    if start is None:
        sys.exit(f"crossings: no section '{section}' in {path}")
    rules = [number for number in range(start, len(lines)) if re.match(r"^=+(\s+=+)+\s*$", lines[number])]
    if len(rules) < 3:
        sys.exit(f"crossings: no table in section '{section}' of {path}")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        parts = []
        for index, (begin, end) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
            parts.append(line[begin:stop].strip())
        return parts

    header = cells(lines[rules[0] + 1])
    rows = [dict(zip(header, cells(line))) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist written by nextpnr")
    parser.add_argument("--sdf", required=True, help="delays written by nextpnr")
    parser.add_argument("--clocks", required=True, help="clock table with domain names")
    parser.add_argument("--spec", help="document holding the crossing list")
    parser.add_argument("--section", default="3.1 Crossing List")
    args = parser.parse_args()

    wires, arcs, launches, captures = parse_sdf(args.sdf)
    pins = clock_names(args.routed)
    if not wires or not launches or not captures:
        sys.exit("crossings: the delay file holds no interconnect, launch or check")
    arrival, looped = propagate(wires, arcs, launches, pins)

    # Crossings at every checked input
    groups = {}
    for pin, clock_pin in captures.items():
        capture = clock_of(pins.get((pin[0], clock_pin), "?"))
        for launch, (delay, _, origin) in arrival.get(pin, {}).items():
            if launch == capture:
                continue
            kind = "reset" if pin[1] in ("LSR", "RST", "RSTA", "RSTB") else "data"
            signal = register_of(pin[0])
            key = (launch, capture, kind, signal)
            entry = groups.setdefault(key, {"bits": 0, "max": 0.0, "min": None, "levels": 0,
                                            "sources": set()})
            entry["sources"].add(register_of(origin[0]))
            entry["bits"] += 1
            entry["max"] = max(entry["max"], delay)
            entry["min"] = delay if entry["min"] is None else min(entry["min"], delay)
            entry["levels"] = max(entry["levels"], logic_levels(arrival, pin, launch))

    print(f"Clock-domain crossings: {len(groups)} signals")
    print(f"  {'From':14s} {'To':14s} {'Kind':6s} {'Bits':>4s} {'Max (ns)':>8s} {'Skew (ns)':>9s} "
          f"{'Logic':>5s}  Destination <- source")
    for (launch, capture, kind, signal), entry in sorted(groups.items()):
        print(f"  {launch:14s} {capture:14s} {kind:6s} {entry['bits']:4d} {entry['max']:8.2f} "
              f"{entry['max'] - entry['min']:9.2f} {entry['levels']:5d}  {signal} <- "
              f"{', '.join(sorted(entry['sources']))}")
    if looped:
        print(f"  {len(looped)} pins sit on combinational loops and were not analysed")

    if not args.spec:
        return 0

    # Comparison with the specification's list
    domains = read_domains(args.clocks)
    rows = read_rst_table(args.spec, args.section)
    errors = []
    listed = {}
    for row in rows:
        pair = row.get("From and to", "")
        match = re.match(r"^(.+?) to (.+)$", pair)
        bound = re.match(r"^([\d.]+)\s*ns(.*)$", row.get("Routed-delay bound", ""))
        if not match or not bound:
            errors.append(f"crossing row not understood: {row}")
            continue
        sources = domains.get(match.group(1).strip())
        sinks = domains.get(match.group(2).strip())
        if not sources or not sinks:
            errors.append(f"crossing row {row.get('#', '?')}: unknown domain in '{pair}'")
            continue
        entry = (row.get("#", "?"), float(bound.group(1)), "skew" in bound.group(2),
                 row.get("Registers"))
        for source in sources:
            for sink in sinks:
                if source.endswith(("_l", "_r")) and sink.endswith(("_l", "_r")) and \
                        source[-1] != sink[-1]:
                    continue
                listed.setdefault((source, sink), []).append(entry)

    found = {(launch, capture) for launch, capture, kind, _ in groups if kind == "data"}
    for pair in sorted(found - set(listed)):
        errors.append(f"crossing {pair[0]} -> {pair[1]} is not in the list")
    for pair in sorted(set(listed) - found):
        names = ", ".join(entry[0] for entry in listed[pair])
        errors.append(f"listed crossing {pair[0]} -> {pair[1]} ({names}) not found in the routed design")

    # A row that names its registers binds only them. Without names, a signal
    # is held to the loosest bound of its clock pair.
    unchecked = 0
    for (launch, capture, kind, signal), entry in sorted(groups.items()):
        if kind != "data" or (launch, capture) not in listed:
            continue
        candidates = listed[(launch, capture)]
        named = [row for row in candidates if row[3] and re.search(row[3], signal)]
        if named:
            for name, bound, skew, _ in named:
                if entry["max"] > bound:
                    errors.append(f"{signal}: {entry['max']:.2f} ns exceeds the {bound} ns bound of {name}")
                if skew and entry["max"] - entry["min"] > bound:
                    errors.append(f"{signal}: bit spread {entry['max'] - entry['min']:.2f} ns exceeds "
                                  f"the {bound} ns bound of {name}")
            continue
        if any(row[3] for row in candidates):
            errors.append(f"{signal} ({launch} -> {capture}) matches no register of the list")
            continue
        unchecked += 1
        bound = max(row[1] for row in candidates)
        if entry["max"] > bound:
            errors.append(f"{signal}: {entry['max']:.2f} ns from {launch} to {capture} "
                          f"exceeds every listed bound ({bound} ns)")
    if unchecked:
        print(f"  {unchecked} signals were held only to the loosest bound of their pair, "
              f"because the list names no registers for it")

    if errors:
        print("crossings: FAIL")
        for error in errors:
            print(f"  {error}")
        return 1
    print(f"crossings: PASS, every crossing pair is listed in {args.spec}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
