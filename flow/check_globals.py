#!/usr/bin/env python3
# ============================================================================
# check_globals.py
# Routed check of the reset nets on primary networks
# ============================================================================

import argparse
import json
import re
import sys

# Pins that a primary network reaches as a clock
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("TRELLIS_DPR16X4", "WCK"),
              ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK"), ("DCCA", "CLKI"), ("EHXPLLL", "CLKI"),
              ("EHXPLLL", "CLKFB"), ("IDDRX2F", "SCLK"), ("ODDRX2F", "SCLK"), ("ODDRX1F", "SCLK")}

# nextpnr-ecp5 drives logic inputs only from networks 0 to 7
FABRIC_NETWORKS = 8

ROUTED_LINE = re.compile(r"routing clock net (\S+) using global (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr-ecp5")
    parser.add_argument("log", help="nextpnr-ecp5 log of the same run")
    args = parser.parse_args()

    with open(args.routed) as handle:
        modules = json.load(handle).get("modules", {})
    if len(modules) != 1:
        sys.exit(f"check_globals: {args.routed} holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    loads = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell["type"], port))

    # Buffers whose output reaches no clock pin carry a reset
    networks = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "DCCA":
            continue
        bits = [bit for bit in cell["connections"].get("CLKO", []) if isinstance(bit, int)]
        if not bits:
            sys.exit(f"check_globals: buffer {cell_name} drives no net")
        pins = loads.get(bits[0], [])
        if pins and not any(pin in CLOCK_PINS for pin in pins):
            networks[cell_name] = (names.get(bits[0], []), len(pins))

    routed = {}
    with open(args.log) as handle:
        for line in handle:
            match = ROUTED_LINE.search(line)
            if match:
                routed[match.group(1)] = int(match.group(2))
    if not routed:
        sys.exit(f"check_globals: {args.log} routes no primary network")

    print(f"check_globals: {len(routed)} primary networks routed, {len(networks)} carry a reset")
    errors = []
    for cell_name, (nets, sinks) in sorted(networks.items()):
        found = [routed[net] for net in nets if net in routed]
        if not found:
            errors.append(f"{cell_name}: its {sinks} sinks are on no primary network, so they are not routed")
        elif found[0] >= FABRIC_NETWORKS:
            errors.append(f"{cell_name}: network {found[0]} cannot drive logic inputs")
        else:
            print(f"  {cell_name:40s} network {found[0]}  {sinks} sinks")
    if errors:
        print(f"check_globals: FAIL, {len(errors)} errors")
        for error in errors:
            print(f"  {error}")
        return 1
    print("check_globals: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
