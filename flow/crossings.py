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
CLOCK_PIN = re.compile(r"^(CLK|CLKA|CLKB|CLKW|CLKR|WCK|SCLK|ECLK|CLK\d)$")
RESET_PINS = ("LSR", "RST", "RSTA", "RSTB")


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
                if CLOCK_PIN.match(match.group(1)):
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
# Netlists
# ----------------------------------------------------------------------------

def top_module(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) == 1:
        return next(iter(modules.values()))
    return next(module for module in modules.values()
                if int(module.get("attributes", {}).get("top", "0"), 2))


def clock_names(module):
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


def source_file(attributes):
    return attributes.get("src", "").split("|")[0].split(":")[0]


def register_names(module):
    """RTL names of the output bit of every flop in the synthesized netlist.

    nextpnr writes one name per net and the flop cells carry names that
    Yosys derives from a neighbouring net, so a flop is named here by the
    source-level nets that its output bit carries. Names declared in the file
    of the flop's own always block come first.
    """
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        attributes = net.get("attributes", {})
        declared = source_file(attributes)
        if "hdlname" not in attributes and (not declared or "share/yosys" in declared):
            continue
        single = len(net["bits"]) == 1
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append((name if single else f"{name}[{index}]", declared))
    names = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        output = cell["connections"].get("Q", [None])[0]
        if output not in aliases:
            continue
        own = source_file(cell.get("attributes", {}))
        ordered = sorted(aliases[output], key=lambda alias: (alias[1] != own, alias[0].count("."),
                                                             alias[0]))
        names[cell_name] = [alias for alias, _ in ordered]
    return names


def cell_register(cell):
    """Register name of a cell without the suffixes that Yosys and nextpnr add."""
    return re.split(r"_TRELLIS_|_LUT4_|_CCU2C_|_MULT18X18D|_DP16KD|\$", cell)[0]


def clock_of(net):
    name = re.sub(r"^\$glbnet\$|\$eclk\d_\d$|\$TRELLIS_IO_IN$", "", net)
    return re.sub(r"^(?:.*\.)?(\w+)_global$", r"\1", name)


# ----------------------------------------------------------------------------
# Propagation
# ----------------------------------------------------------------------------

def build_edges(wires, arcs):
    edges = collections.defaultdict(list)
    for table in (wires, arcs):
        for source, sinks in table.items():
            edges[source].extend((sink, delay, table is arcs) for sink, delay in sinks)
    return edges


def propagate(edges, launches, pins):
    indegree = collections.Counter()
    for source, sinks in edges.items():
        for sink, _, _ in sinks:
            indegree[sink] += 1

    # Latest arrival of every launching clock at every pin
    arrival = collections.defaultdict(dict)
    for pin, (clock_pin, delay) in launches.items():
        arrival[pin][clock_of(pins.get((pin[0], clock_pin), "?"))] = delay

    ready = [pin for pin in set(edges) | set(launches) if indegree[pin] == 0]
    while ready:
        pin = ready.pop()
        for sink, delay, _ in edges.get(pin, []):
            if sink not in launches:
                for clock, time in arrival[pin].items():
                    if time + delay > arrival[sink].get(clock, -1.0):
                        arrival[sink][clock] = time + delay
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    looped = [pin for pin, count in indegree.items() if count > 0]
    return arrival, looped


def origins(pin, clock, arrival, edges, predecessors, launches, launch_clock):
    """Every launch point of the clock that reaches the pin, with the longest
    delay from its clock edge and the logic levels on that path."""
    cone = set()
    stack = [pin]
    while stack:
        node = stack.pop()
        if node in cone:
            continue
        cone.add(node)
        if node in launches:
            continue
        for previous, _, _ in predecessors.get(node, []):
            if clock in arrival.get(previous, {}):
                stack.append(previous)

    # Longest path from every cone pin down to the capture pin, in post-order
    longest = {pin: (0.0, 0)}
    for start in cone:
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if node in longest:
                continue
            sinks = [edge for edge in edges.get(node, []) if edge[0] in cone]
            if not expanded:
                stack.append((node, True))
                stack.extend((sink, False) for sink, _, _ in sinks if sink not in longest)
                continue
            best = None
            for sink, delay, is_cell in sinks:
                if sink in longest:
                    candidate = (longest[sink][0] + delay, longest[sink][1] + int(is_cell))
                    if best is None or candidate[0] > best[0]:
                        best = candidate
            longest[node] = best or (float("-inf"), 0)

    found = {}
    for node in cone:
        if node in launches and launch_clock(node) == clock and longest[node][0] > float("-inf"):
            found[node] = (launches[node][1] + longest[node][0], longest[node][1])
    return found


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
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0] or not rows:
            rows.append(dict(zip(header, values)))
        else:
            for key, value in zip(header, values):
                if value:
                    rows[-1][key] = f"{rows[-1][key]} {value}".strip()
    return rows


# Source words of rows that no routed crossing can bind to
UNBOUND = ("memory", "unclocked", "flag", "pending")


def read_bindings(path):
    bindings = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"crossings: {path}:{number}: expected row, source and destination")
            try:
                source = None if fields[1] in UNBOUND else re.compile(fields[1])
                destination = None if fields[1] == "pending" else re.compile(fields[2])
                bindings.append({"row": fields[0], "source": source, "kind": fields[1],
                                 "destination": destination, "line": number, "bits": 0})
            except re.error as error:
                sys.exit(f"crossings: {path}:{number}: {error}")
    return bindings


def bound_of(text):
    match = re.match(r"^([\d.]+)\s*ns$", text.strip())
    return float(match.group(1)) if match else None


def plain(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(pattern, names):
    return any(pattern.fullmatch(plain(name)) for name in names)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def print_groups(bits):
    groups = collections.OrderedDict()
    for bit in sorted(bits, key=lambda bit: (bit["launch"], bit["capture"], bit["kind"],
                                             plain(bit["destination_shown"]))):
        key = (bit["launch"], bit["capture"], bit["kind"], plain(bit["destination_shown"]))
        entry = groups.setdefault(key, {"bits": 0, "max": 0.0, "min": None, "levels": 0,
                                        "sources": set(), "rows": set()})
        entry["bits"] += 1
        entry["max"] = max(entry["max"], bit["delay"])
        entry["min"] = bit["delay"] if entry["min"] is None else min(entry["min"], bit["delay"])
        entry["levels"] = max(entry["levels"], bit["levels"])
        entry["sources"].add(plain(bit["source_shown"]))
        entry["rows"].add(bit["row"] or "-")

    print(f"Clock-domain crossings: {len(bits)} bits into {len(groups)} registers")
    print(f"  {'From':14s} {'To':14s} {'Kind':6s} {'Row':7s} {'Bits':>4s} {'Max (ns)':>8s} "
          f"{'Skew (ns)':>9s} {'Logic':>5s}  Destination <- source")
    for (launch, capture, kind, signal), entry in groups.items():
        print(f"  {launch:14s} {capture:14s} {kind:6s} {','.join(sorted(entry['rows'])):7s} "
              f"{entry['bits']:4d} {entry['max']:8.2f} {entry['max'] - entry['min']:9.2f} "
              f"{entry['levels']:5d}  {signal} <- {', '.join(sorted(entry['sources']))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist written by nextpnr")
    parser.add_argument("--sdf", required=True, help="delays written by nextpnr")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for register names")
    parser.add_argument("--clocks", required=True, help="clock table with domain names")
    parser.add_argument("--spec", help="document holding the crossing lists")
    parser.add_argument("--bindings", help="registers of every row of the crossing lists")
    parser.add_argument("--section", default="3.1 Crossing List")
    parser.add_argument("--reset-section", default="3.2 Reset Crossings")
    args = parser.parse_args()
    if bool(args.spec) != bool(args.bindings):
        sys.exit("crossings: --spec and --bindings go together")

    wires, arcs, launches, captures = parse_sdf(args.sdf)
    routed = top_module(args.routed)
    pins = clock_names(routed)
    rtl = register_names(top_module(args.netlist))
    if not wires or not launches or not captures:
        sys.exit("crossings: the delay file holds no interconnect, launch or check")
    edges = build_edges(wires, arcs)
    arrival, looped = propagate(edges, launches, pins)

    predecessors = collections.defaultdict(list)
    for source, sinks in edges.items():
        for sink, delay, is_cell in sinks:
            predecessors[sink].append((source, delay, is_cell))

    def launch_clock(pin):
        return clock_of(pins.get((pin[0], launches[pin][0]), "?"))

    flops = {name for name, cell in routed["cells"].items() if cell["type"] == "TRELLIS_FF"}

    def names_of(cell):
        if cell in flops:
            return rtl.get(cell) or []
        return [cell_register(cell)]

    def shown(cell, pin):
        names = names_of(cell)
        if names:
            return names[0]
        return f"{cell_register(cell)} ({pin})"

    # One entry per source flop and destination pin
    bits = []
    for pin, clock_pin in captures.items():
        capture = clock_of(pins.get((pin[0], clock_pin), "?"))
        for launch in arrival.get(pin, {}):
            if launch == capture:
                continue
            kind = "reset" if pin[1] in RESET_PINS else "data"
            for origin, (delay, levels) in origins(pin, launch, arrival, edges, predecessors, launches,
                                                   launch_clock).items():
                bits.append({"launch": launch, "capture": capture, "kind": kind,
                             "source": names_of(origin[0]), "destination": names_of(pin[0]),
                             "source_shown": shown(*origin), "destination_shown": shown(*pin),
                             "delay": delay, "levels": levels, "row": None})

    errors = []
    if looped:
        errors.append(f"{len(looped)} pins sit on combinational loops and were not analysed")

    if not args.spec:
        print_groups(bits)
        for error in errors:
            print(f"  {error}")
        return 1 if errors else 0

    # Rows of the two lists, with their clock pairs and bounds
    domains = read_domains(args.clocks)
    rows = {}
    for row in read_rst_table(args.spec, args.section):
        name = row.get("#", "")
        match = re.match(r"^(.+?) to (.+)$", row.get("From and to", ""))
        delay = bound_of(row.get("Delay bound", ""))
        skew = row.get("Skew bound", "-")
        if not match or delay is None or (skew != "-" and bound_of(skew) is None):
            errors.append(f"crossing row not understood: {row}")
            continue
        sources = domains.get(match.group(1).strip())
        sinks = domains.get(match.group(2).strip())
        if not sources or not sinks:
            errors.append(f"crossing row {name}: unknown domain in '{row['From and to']}'")
            continue
        pairs = {(source, sink) for source in sources for sink in sinks
                 if not (source.endswith(("_l", "_r")) and sink.endswith(("_l", "_r"))
                         and source[-1] != sink[-1])}
        rows[name] = {"kind": "data", "pairs": pairs, "delay": delay,
                      "skew": None if skew == "-" else bound_of(skew), "lines": 0}
    for row in read_rst_table(args.spec, args.reset_section):
        name = row.get("#", "")
        if not name:
            errors.append(f"reset row without a number: {row}")
            continue
        rows[name] = {"kind": "reset", "pairs": None, "delay": None, "skew": None, "lines": 0}

    bindings = read_bindings(args.bindings)
    for binding in bindings:
        if binding["row"] not in rows:
            errors.append(f"{args.bindings}:{binding['line']}: row {binding['row']} is in neither list")
        else:
            rows[binding["row"]]["lines"] += 1
    for name, row in rows.items():
        if not row["lines"]:
            errors.append(f"row {name} has no registers in {args.bindings}")

    # Every crossing bit binds to exactly one row of its own kind
    unbound = collections.Counter()
    shared = []
    merged_bits = collections.Counter()
    for bit in bits:
        label = (f"{plain(bit['destination_shown'])} <- {plain(bit['source_shown'])} "
                 f"({bit['launch']} -> {bit['capture']})")
        if not bit["source"] or not bit["destination"]:
            end = "source" if not bit["source"] else "destination"
            unbound[f"{bit['kind']} crossing {label}: the {end} flop has no RTL name"] += 1
            continue
        candidates = []
        for binding in bindings:
            row = rows.get(binding["row"])
            if row is None or row["kind"] != bit["kind"] or binding["source"] is None:
                continue
            if row["pairs"] is not None and (bit["launch"], bit["capture"]) not in row["pairs"]:
                continue
            if matches(binding["source"], bit["source"]) and \
                    matches(binding["destination"], bit["destination"]):
                candidates.append(binding)
        names = sorted({binding["row"] for binding in candidates})
        if not names:
            unbound[f"{bit['kind']} crossing {label} binds to no row"] += 1
            continue

        # Synthesis merges registers of equal function, so one flop can carry
        # the names of two rows' registers. Such a bit binds to each row only
        # when every row matches a destination name that no other row matches.
        claimed = {name: {alias for alias in bit["destination"]
                          for binding in candidates if binding["row"] == name
                          if binding["destination"].fullmatch(plain(alias))}
                   for name in names}
        merged = len(names) > 1 and all(
            not (claimed[first] & claimed[second])
            for first in names for second in names if first < second)
        if len(names) > 1 and not merged:
            unbound[f"{bit['kind']} crossing {label} binds to rows {', '.join(names)}"] += 1
            continue
        for name in names:
            entry = bit if name == names[0] else dict(bit)
            entry["row"] = name
            chosen = [binding for binding in candidates if binding["row"] == name]
            for binding in chosen:
                binding["bits"] += 1
            entry["source_shown"] = next(alias for alias in bit["source"]
                                         if chosen[0]["source"].fullmatch(plain(alias)))
            entry["destination_shown"] = next(alias for alias in bit["destination"]
                                              if chosen[0]["destination"].fullmatch(plain(alias)))
            if entry is not bit:
                shared.append(entry)
        if merged:
            merged_bits[f"{plain(bit['destination_shown'])}: merged register of rows {', '.join(names)}"] += 1

    bits.extend(shared)
    for message, count in sorted(merged_bits.items()):
        print(f"  {message}, {count} bits")

    # A row without a routed path must still name a register of the netlist
    routed_names = set()
    for cell in routed["cells"]:
        routed_names.update(plain(name) for name in names_of(cell))
    for binding in bindings:
        if binding["kind"] == "pending":
            print(f"  {binding['row']} has no registers named yet")
            binding["bits"] = None
        elif binding["source"] is None:
            binding["bits"] = sum(1 for name in routed_names if binding["destination"].fullmatch(name))
            if binding["bits"]:
                print(f"  {binding['row']} has no routed path ({binding['kind']}), "
                      f"destination found: {binding['destination'].pattern}")

    for message, count in sorted(unbound.items()):
        errors.append(message if count == 1 else f"{message}, {count} bits")

    for binding in bindings:
        if binding["row"] in rows and binding["bits"] == 0:
            errors.append(f"{args.bindings}:{binding['line']}: row {binding['row']} "
                          f"({binding['kind'] if binding['source'] is None else binding['source'].pattern} -> "
                          f"{binding['destination'].pattern if binding['destination'] else '-'}) "
                          f"binds no routed crossing")

    print_groups(bits)

    # Delay and skew of every bus, per row and clock pair
    buses = collections.defaultdict(list)
    for bit in bits:
        if bit["row"]:
            buses[(bit["row"], bit["launch"], bit["capture"])].append(bit)
    print()
    print(f"  {'Row':5s} {'From':14s} {'To':14s} {'Bits':>4s} {'Max (ns)':>8s} {'Bound':>6s} "
          f"{'Skew (ns)':>9s} {'Bound':>6s}  Result")
    unbound_rows = {binding["row"] for binding in bindings if binding["source"] is None}
    for name, row in rows.items():
        if row["kind"] == "data" and name not in unbound_rows:
            for pair in sorted(row["pairs"]):
                if (name,) + pair not in buses:
                    errors.append(f"listed crossing {name} ({pair[0]} -> {pair[1]}) "
                                  f"not found in the routed design")
    for (name, launch, capture), members in sorted(buses.items(), key=lambda item: (
            re.sub(r"\d", "", item[0][0]), int(re.sub(r"\D", "", item[0][0]) or 0), item[0])):
        row = rows[name]
        delays = [bit["delay"] for bit in members]
        spread = max(delays) - min(delays)
        faults = []
        if row["delay"] is not None and max(delays) > row["delay"]:
            faults.append("delay")
            errors.append(f"{name} ({launch} -> {capture}): {max(delays):.2f} ns exceeds "
                          f"its {row['delay']} ns bound")
        if row["skew"] is not None and spread > row["skew"]:
            faults.append("skew")
            errors.append(f"{name} ({launch} -> {capture}): skew {spread:.2f} ns over "
                          f"{len(members)} bits exceeds its {row['skew']} ns bound")
        delay_bound = f"{row['delay']:6.2f}" if row["delay"] is not None else f"{'-':>6s}"
        skew_bound = f"{row['skew']:6.2f}" if row["skew"] is not None else f"{'-':>6s}"
        verdict = "over " + " and ".join(faults) if faults else ("traced" if row["kind"] == "reset"
                                                                 else "met")
        print(f"  {name:5s} {launch:14s} {capture:14s} {len(members):4d} {max(delays):8.2f} "
              f"{delay_bound} {spread:9.2f} {skew_bound}  {verdict}")

    if errors:
        print("crossings: FAIL")
        for error in errors:
            print(f"  {error}")
        return 1
    print(f"crossings: PASS, {len(bits)} crossing bits bound to {len(buses)} buses of "
          f"{len(rows)} rows in {args.spec}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
