#!/usr/bin/env python3
# ============================================================================
# check_resets.py
# Reset-domain crossings in the synthesized netlist
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossings  # noqa: E402

CLOCKS = ("clk_ref", "clk_core", "clk_sdram", "clk_sample", "clk_lane_l", "clk_lane_r", "usb_clk")

# Cells whose outputs follow their inputs within a cycle. A LUT RAM reads
# combinationally only from its read address, and a block RAM is clocked.
COMBINATIONAL = {"LUT4": None, "CCU2C": None, "PFUMX": None, "L6MUX21": None, "$_TBUF_": None,
                 "MULT18X18D": None, "TRELLIS_DPR16X4": ("RAD",), "DCCA": ("CLKI",)}


def load_patterns(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != columns:
                sys.exit(f"check_resets: {path}:{number}: expected {columns} fields: {line.strip()!r}")
            try:
                rows.append((fields[0], re.compile(fields[-1]), number))
            except re.error as error:
                sys.exit(f"check_resets: {path}:{number}: {error}")
    if not rows:
        sys.exit(f"check_resets: no rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--resets", required=True, help="flops that may take a reset of another clock")
    parser.add_argument("--crossings", required=True, help="crossing rows, whose destinations may take "
                                                           "a flop of another clock")
    args = parser.parse_args()

    module = crossings.top_module(args.netlist)
    foreign_rows = load_patterns(args.resets, 2)
    crossing_rows = [row for row in load_patterns(args.crossings, 3)]

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    net_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_names[bit].append(name)

    drivers = {}
    sinks = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (cell_name, port)
                elif directions.get(port) == "input":
                    sinks[bit].append((cell_name, port))
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}

    cells = module["cells"]
    flops = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}
    if not flops:
        sys.exit("check_resets: no TRELLIS_FF in the netlist")

    # A clock on a primary network buffer is known by the net before it
    def clock_of(cell):
        bit = cell["connections"]["CLK"][0]
        while bit in drivers and cells[drivers[bit][0]]["type"] == "DCCA":
            bit = cells[drivers[bit][0]]["connections"]["CLKI"][0]
        known = [name for name in net_names.get(bit, []) if name in CLOCKS]
        if not known:
            sys.exit(f"check_resets: flop clock net {sorted(net_names.get(bit, ['?']))[:3]} is not one of "
                     f"{', '.join(CLOCKS)}")
        return known[0]

    # A foreign reset can reach a flop as a synchronous reset as well
    # (SRMODE LSR_OVER_CE), so every connected LSR is followed
    def reset_connected(cell):
        return isinstance(cell["connections"].get("LSR", ["0"])[0], int)

    def asynchronous(cell):
        return reset_connected(cell) and cell["parameters"].get("SRMODE") == "ASYNC"

    clock = {name: clock_of(cell) for name, cell in flops.items()}

    # An I/O register (IDDRX2F, IOLOGIC) is judged by its system clock. Data
    # logic that synthesis folds into an LSR can start at one.
    def io_clock(cell):
        for pin in ("SCLK", "CLK"):
            bits = cell["connections"].get(pin, [])
            if cell["type"] != "TRELLIS_FF" and bits and isinstance(bits[0], int):
                known = [name for name in net_names.get(bits[0], []) if name in CLOCKS]
                if known:
                    return known[0]
        return None
    names = crossings.register_names(module)

    # A flop that kept no RTL net name is known by its cell name without the
    # suffixes that synthesis adds
    def shown(cell_name):
        aliases = names.get(cell_name)
        return aliases[0] if aliases else crossings.cell_register(cell_name)

    def listed(cell_name, rows):
        aliases = names.get(cell_name, []) + [crossings.cell_register(cell_name)]
        return [row for row, pattern, _ in rows if crossings.matches(pattern, aliases)]

    # ------------------------------------------------------------------------
    # Asynchronous reset sources
    # ------------------------------------------------------------------------

    # Every flop or other origin that reaches an LSR through logic
    def reset_origins(bit):
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in inputs:
                found.add(("port", "/".join(sorted(net_names.get(current, ["?"]))[:1])))
                continue
            if current not in drivers:
                continue
            cell_name, port = drivers[current]
            cell = cells[cell_name]
            if cell["type"] == "TRELLIS_FF":
                found.add(("flop", cell_name))
            elif io_clock(cell):
                clock.setdefault(cell_name, io_clock(cell))
                found.add(("flop", cell_name))
            elif cell["type"] in COMBINATIONAL:
                through = COMBINATIONAL[cell["type"]]
                for in_port, in_bits in cell["connections"].items():
                    if cell["port_directions"].get(in_port) != "input":
                        continue
                    if through and in_port not in through:
                        continue
                    stack.extend(b for b in in_bits if isinstance(b, int))
            else:
                found.add(("cell", f"{cell['type']} {cell_name}.{port}"))
        return found

    errors = []
    foreign_used = collections.Counter()
    asynchronous_flops = [name for name, cell in flops.items() if asynchronous(cell)]
    reset_flops = [name for name, cell in flops.items() if reset_connected(cell)]
    for name in reset_flops:
        cell = flops[name]
        for kind, origin in reset_origins(cell["connections"]["LSR"][0]):
            if kind == "flop" and clock[origin] == clock[name]:
                continue
            rows = listed(name, foreign_rows)
            if rows:
                foreign_used.update(rows)
                continue
            where = f"{shown(origin)} on {clock[origin]}" if kind == "flop" else origin
            mode = "" if asynchronous(cell) else " (synchronous)"
            errors.append(f"reset: {shown(name)} on {clock[name]} is reset{mode} by {where}")

    # ------------------------------------------------------------------------
    # Reset flops read by another clock
    # ------------------------------------------------------------------------

    # Flops of other clocks in the fan-out cone of every net, through logic,
    # each with the kind of pin reached
    cone_memo = {}

    def cone(bit):
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = frozenset()
        reached = set()
        for cell_name, port in sinks.get(bit, []):
            cell = cells[cell_name]
            if cell["type"] == "TRELLIS_FF":
                if port in ("DI", "M", "CE"):
                    reached.add((cell_name, "data"))
                elif port == "LSR":
                    reached.add((cell_name, "reset"))
            elif cell["type"] in COMBINATIONAL:
                through = COMBINATIONAL[cell["type"]]
                if through and port not in through:
                    continue
                for out_port, out_bits in cell["connections"].items():
                    if cell["port_directions"].get(out_port) == "output":
                        for out_bit in out_bits:
                            if isinstance(out_bit, int):
                                reached |= cone(out_bit)
        cone_memo[bit] = frozenset(reached)
        return cone_memo[bit]

    sys.setrecursionlimit(100000)
    crossing_used = collections.Counter()
    for name in asynchronous_flops:
        output = flops[name]["connections"]["Q"][0]
        for sink, pin in cone(output):
            if clock[sink] == clock[name]:
                continue
            if pin == "reset":
                if listed(sink, foreign_rows):
                    continue
                errors.append(f"crossing: {shown(name)} on {clock[name]} (reset) reaches the reset of "
                              f"{shown(sink)} on {clock[sink]}")
                continue
            rows = listed(sink, crossing_rows)
            if rows:
                crossing_used.update(rows)
                continue
            errors.append(f"crossing: {shown(name)} on {clock[name]} (reset) reaches {shown(sink)} "
                          f"on {clock[sink]}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"check_resets: {len(flops)} flops, {len(asynchronous_flops)} with an asynchronous reset, "
          f"{len(reset_flops) - len(asynchronous_flops)} with a synchronous reset")
    for row, pattern, number in foreign_rows:
        print(f"  foreign reset   {row:5s} {foreign_used[row]:6d}  {pattern.pattern}")
    unused = [f"{args.resets}:{number}: {row} matches no flop taking a reset of another clock"
              for row, pattern, number in foreign_rows if not foreign_used[row]]
    print(f"  reset flops read through crossing rows: {sum(crossing_used.values())} paths, "
          f"{len(crossing_used)} rows")
    errors.extend(unused)
    if errors:
        print(f"check_resets: FAIL, {len(errors)} errors")
        for error in sorted(set(errors)):
            print(f"  {error}")
        return 1
    print("check_resets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
