#!/usr/bin/env python3
# ============================================================================
# placed_paths.py
# Rough setup paths of a placed design
# ============================================================================

# Reads the dump of flow/placed_dump.py. Net delays are the placer's
# estimates and cell delays are fixed typical figures, so the result ranks
# paths and is no timing sign-off. On commit ae5e76b it read about a quarter
# slower than nextpnr's own estimate after placement.

import argparse
import collections
import re
import sys

LUT_DELAY = 0.22
CARRY_IN_DELAY = 0.06
CARRY_OUT_DELAY = 0.35
MULTIPLIER_DELAY = 3.2
CLOCK_TO_OUTPUT = 0.4
BLOCK_OUTPUT = 2.6
SETUP = 0.1

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "SCLK", "CLKW"}
RAM_WRITE_PORT = re.compile(r"^(WD\d|WAD\d|WRE|WCK)$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("dump")
parser.add_argument("--periods", default="clk_core=20,clk_lane_l=8.333,clk_lane_r=8.333,"
                                         "usb_clk=10,clk_sdram=7.5,clk_sample=25,clk_ref=40")
parser.add_argument("--top", type=int, default=3, help="distinct paths listed per clock")
parser.add_argument("--paths", type=int, default=1, help="paths listed with their cells")
args = parser.parse_args()
periods = {name: float(value) for name, value in (item.split("=") for item in args.periods.split(","))}

# ============================================================================
# Dump
# ============================================================================

cells = {}
drivers = {}
fanin = collections.defaultdict(list)
net = None
with open(args.dump) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "C" and len(fields) == 5:
            cells[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "N" and len(fields) == 4:
            net = fields[1]
            if fields[2] != "-":
                drivers[net] = (fields[2], fields[3])
        elif fields[0] == "U" and len(fields) == 4 and net is not None:
            fanin[fields[1]].append((fields[2], net, float(fields[3])))
        else:
            sys.exit(f"placed_paths: {args.dump}:{number}: cannot parse line")
if not cells:
    sys.exit(f"placed_paths: {args.dump} holds no cell")


def clock_of(cell):
    for port, clock_net, _ in fanin[cell]:
        if port in CLOCK_PORTS:
            return clock_net
    return None


def clock_name(clock_net):
    for name in periods:
        if name in clock_net:
            return name
    return clock_net


def combinational(cell):
    kind, _, settings = cells[cell]
    if kind == "TRELLIS_COMB":
        return True
    return kind == "MULT18X18D" and all(f"{key}=NONE" in settings for key in
                                        ("REG_INPUTA_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"))


def cell_delay(cell, input_port, output_port):
    if cells[cell][0] == "MULT18X18D":
        return MULTIPLIER_DELAY
    if input_port == "FCI":
        return CARRY_IN_DELAY if output_port == "FCO" else LUT_DELAY
    return CARRY_OUT_DELAY if output_port == "FCO" else LUT_DELAY


def launch_delay(cell):
    kind, _, settings = cells[cell]
    if kind == "DP16KD":
        return BLOCK_OUTPUT if "NOREG" in settings or not settings else CLOCK_TO_OUTPUT
    return CLOCK_TO_OUTPUT


# ============================================================================
# Arrival times
# ============================================================================

sys.setrecursionlimit(1_000_000)
arrival = {}


def arrive(cell):
    """Latest arrival at the output of a combinational cell, with its source."""
    if cell in arrival:
        return arrival[cell]
    arrival[cell] = (0.0, None)
    latest = (0.0, None)
    for port, input_net, delay in fanin[cell]:
        if port in CLOCK_PORTS or RAM_WRITE_PORT.match(port) or input_net not in drivers:
            continue
        source, source_port = drivers[input_net]
        if source not in cells:
            continue
        if combinational(source):
            time = arrive(source)[0] + cell_delay(source, None, source_port) + delay
        else:
            time = launch_delay(source) + delay
        if time > latest[0]:
            latest = (time, source)
    arrival[cell] = latest
    return latest


def chain(cell):
    path = [cell]
    while combinational(path[-1]) and len(path) < 500:
        source = arrival.get(path[-1], (0.0, None))[1]
        if source is None:
            break
        path.append(source)
    return list(reversed(path))


# ============================================================================
# Endpoints
# ============================================================================

worst = collections.defaultdict(list)
for cell in cells:
    if combinational(cell):
        continue
    clock = clock_of(cell)
    if clock is None:
        continue
    for port, input_net, delay in fanin[cell]:
        if port in CLOCK_PORTS or input_net not in drivers:
            continue
        source, source_port = drivers[input_net]
        if source not in cells:
            continue
        if combinational(source):
            path = chain(source)
            start = path[0]
            total = arrive(source)[0] + cell_delay(source, None, source_port) + delay + SETUP
        else:
            path = [source]
            start = source
            total = launch_delay(source) + delay + SETUP
        start_clock = None if combinational(start) else clock_of(start)
        if start_clock is None or clock_name(start_clock) != clock_name(clock):
            continue
        worst[clock_name(clock)].append((total, start, cell, port, path))

for clock, items in sorted(worst.items()):
    items.sort(key=lambda item: -item[0])
    period = periods.get(clock)
    line = f"== {clock}: worst {items[0][0]:.2f} ns"
    if period:
        line += f" (period {period}, estimated {1000 / items[0][0]:.1f} MHz)"
    print(line)
    seen = set()
    for total, start, end, port, path in items:
        key = (start.split("_TRELLIS")[0], end.split("_TRELLIS")[0])
        if key in seen:
            continue
        seen.add(key)
        print(f"  {total:6.2f}  {start} [{cells[start][1]}] -> {end}.{port} [{cells[end][1]}]")
        if len(seen) <= args.paths:
            for step in path[1:]:
                print(f"           {arrival.get(step, (0.0,))[0]:6.2f} {cells[step][1]:22s} {step}")
        if len(seen) >= args.top:
            break
