#!/usr/bin/env python3
# ============================================================================
# check_sync.py
# Flop depth of synchronizer stages in unit netlists
# ============================================================================

import argparse
import collections
import json
import os
import sys

def load_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                if len(fields) != 3:
                    sys.exit(f"check_sync: {path}: expected module, source and destination: {line!r}")
                rows.append(fields)
    return rows


def load_module(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"check_sync: cannot tell the top module in {path}")
    return tops[0]


def clock_nets(module, name):
    nets = {net_name: net["bits"] for net_name, net in module["netnames"].items()}
    if name not in nets:
        sys.exit(f"check_sync: {name} is not a port or net of the module")
    return nets, set(bit for bit in nets[name] if isinstance(bit, int))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlists", required=True, help="folder of MODULE.json files")
    parser.add_argument("--module", help="check only the rows of this module")
    args = parser.parse_args()

    rows = [row for row in load_table(args.table) if args.module in (None, row[0])]
    if not rows:
        sys.exit(f"check_sync: no rows to check in {args.table}")

    errors = []
    print("check_sync: a synchronizer's first flop must take the source bit directly and "
          "drive only second-stage flops of its clock")
    for name, source, clock in rows:
        module = load_module(os.path.join(args.netlists, f"{name}.json"))
        nets, clock_bits = clock_nets(module, clock)
        if source not in nets:
            sys.exit(f"check_sync: {source} is not a port or net of {name}")

        # Sinks of every net bit
        sinks = collections.defaultdict(list)
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            sinks[bit].append((cell_name, cell, port))
        port_bits = {bit for port in module["ports"].values() if port["direction"] == "output"
                     for bit in port["bits"]}

        def stage_flop(cell, port):
            return (cell["type"] == "TRELLIS_FF" and port in ("DI", "M")
                    and cell["connections"]["CLK"][0] in clock_bits)

        def capture_flop(cell, port):
            return (cell["type"] == "TRELLIS_FF" and port == "LSR"
                    and cell["parameters"].get("SRMODE") == "ASYNC"
                    and cell["connections"]["CLK"][0] in clock_bits)

        def first_stage(cell_name, cell):
            output = cell["connections"]["Q"][0]
            if output in port_bits:
                errors.append(f"{name}: first stage {cell_name} drives an output port")
            for next_name, next_cell, next_port in sinks[output]:
                if not stage_flop(next_cell, next_port):
                    errors.append(f"{name}: first stage {cell_name} drives "
                                  f"{next_cell['type']} {next_name}.{next_port}")

        # A flop that the source sets or clears asynchronously holds a level
        # that changes at any time, so its output must enter first stages
        # alone, as the source would
        def capture(cell_name, cell):
            output = cell["connections"]["Q"][0]
            if output in port_bits:
                errors.append(f"{name}: capture flop {cell_name} drives an output port")
            stages = 0
            for next_name, next_cell, next_port in sinks[output]:
                if not stage_flop(next_cell, next_port):
                    errors.append(f"{name}: capture flop {cell_name} drives "
                                  f"{next_cell['type']} {next_name}.{next_port}")
                    continue
                stages += 1
                first_stage(next_name, next_cell)
            if not stages:
                errors.append(f"{name}: capture flop {cell_name} reaches no first stage")
            return stages

        first_stages = 0
        for position, bit in enumerate(nets[source]):
            if not isinstance(bit, int):
                continue
            for cell_name, cell, port in sinks[bit]:
                if cell["type"] == "TRELLIS_FF" and cell["connections"]["CLK"][0] in clock_bits:
                    if capture_flop(cell, port):
                        first_stages += capture(cell_name, cell)
                        continue
                    if not stage_flop(cell, port):
                        errors.append(f"{name}: {source}[{position}] enters {cell_name} on {port}")
                        continue
                    first_stages += 1
                    first_stage(cell_name, cell)
                elif cell["type"] != "TRELLIS_FF":
                    # Logic of the source clock is followed only to see where
                    # it goes, and may drive the set or clear of a capture flop
                    for out_port, out_bits in cell["connections"].items():
                        if cell.get("port_directions", {}).get(out_port) != "output":
                            continue
                        for out_bit in out_bits:
                            for next_name, next_cell, next_port in sinks.get(out_bit, []):
                                if capture_flop(next_cell, next_port):
                                    first_stages += capture(next_name, next_cell)
                                elif next_cell["type"] == "TRELLIS_FF" and \
                                        next_cell["connections"]["CLK"][0] in clock_bits:
                                    errors.append(f"{name}: {source}[{position}] reaches "
                                                  f"{next_name} through {cell['type']} {cell_name}")
        if not first_stages:
            errors.append(f"{name}: {source} reaches no flop clocked by {clock}")
        print(f"  {name:20s} {source:16s} -> {clock:12s} {first_stages:3d} first-stage flops")

    if errors:
        print(f"check_sync: FAIL, {len(errors)} errors")
        for error in sorted(set(errors)):
            print(f"  {error}")
        return 1
    print("check_sync: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
