#!/usr/bin/env python3
# ============================================================================
# check_ports.py
# Top-level outputs without a defined driver
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"check_ports: cannot tell the top module in {args.netlist}")
    module = tops[0]

    driven = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) in ("output", "inout"):
                driven.update(bit for bit in bits if isinstance(bit, int))
    inputs = {bit for port in module["ports"].values() if port["direction"] in ("input", "inout")
              for bit in port["bits"] if isinstance(bit, int)}

    # A constant Z in the RTL reaches the netlist as X, so a released bus
    # shows up here as an output driven by an undefined value
    errors = []
    checked = 0
    for name, port in sorted(module["ports"].items()):
        if port["direction"] == "input":
            continue
        undefined = floating = 0
        for bit in port["bits"]:
            checked += 1
            if bit in ("x", "z"):
                undefined += 1
            elif isinstance(bit, int) and bit not in driven and bit not in inputs:
                floating += 1
        if undefined:
            errors.append(f"port {name}: {undefined} bits driven by an undefined value")
        if floating:
            errors.append(f"port {name}: {floating} bits without a driver")

    print(f"check_ports: {checked} output and inout port bits")
    if errors:
        print(f"check_ports: FAIL, {len(errors)} errors")
        for error in errors:
            print(f"  {error}")
        return 1
    print("check_ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
