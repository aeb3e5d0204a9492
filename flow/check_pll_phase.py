#!/usr/bin/env python3
# ============================================================================
# check_pll_phase.py
# Netlist check of the SDRAM clock trim path
# ============================================================================

import argparse
import json
import re
import sys

# PHASESEL selects CLKOS3 with the code 10, the only output that is stepped
SELECT = {"PHASESEL1": "1", "PHASESEL0": "0"}

# Pins on a stepper flop, and whether the flop's input cone must reach the
# SDRAM_PHASE register
STEPPED = {"PHASESTEP": True, "PHASEDIR": True, "PHASELOADREG": False}

# Pins whose flop may pulse only while the synchronized LOCK is high
LOCK_GATED = ("PHASESTEP", "PHASELOADREG")
DATA_PORTS = ("DI", "M")

FLOP_TYPES = {"TRELLIS_FF"}
CONSTANT_NETS = {"$PACKER_GND_NET": "0", "$PACKER_VCC_NET": "1"}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def load_top(path, top):
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    if top in modules:
        return modules[top]
    if len(modules) == 1:
        return next(iter(modules.values()))
    sys.exit(f"check_pll_phase: {path} has no module {top}")


class Netlist:
    def __init__(self, module, names_from=None):
        self.names_from = names_from
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    elif directions.get(port) == "input":
                        self.loads.setdefault(bit, []).append((name, port))

    def constant(self, bit):
        """The constant on a bit, from the synthesized or the packed form."""
        if isinstance(bit, str):
            return bit
        for name in self.names.get(bit, []):
            if name in CONSTANT_NETS:
                return CONSTANT_NETS[name]
        return None

    def inputs(self, name, skip_clock):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or (skip_clock and port == "CLK"):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield bit

    def cone_flops(self, flop, stages, depth=16):
        """Flops in the input cone of a flop, up to a number of flop stages."""
        found = set()
        frontier = {flop}
        for _ in range(stages):
            next_frontier = set()
            for start in frontier:
                seen = set()
                bits = list(self.inputs(start, True))
                for _ in range(depth):
                    following = []
                    for bit in bits:
                        if bit in seen or bit not in self.drivers:
                            continue
                        seen.add(bit)
                        driver, _ = self.drivers[bit]
                        if self.cells[driver]["type"] in FLOP_TYPES:
                            if driver not in found:
                                next_frontier.add(driver)
                            found.add(driver)
                        else:
                            following.extend(self.inputs(driver, False))
                    bits = following
            frontier = next_frontier
        return found

    def flop_names(self, flop):
        """Names of a flop's output, with those of the synthesized netlist
        for the same cell, because nextpnr keeps one name per net."""
        bits = self.cells[flop]["connections"].get("Q", [])
        names = [name for bit in bits for name in self.names.get(bit, [])]
        if self.names_from is not None and flop in self.names_from.cells:
            names.extend(self.names_from.flop_names(flop))
        return names


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(netlist, stepper, register, clock, width):
    errors = []
    plls = [name for name, cell in netlist.cells.items() if cell["type"] == "EHXPLLL"]
    if len(plls) != 1:
        return [f"expected one EHXPLLL, found {len(plls)}"], []
    pll = netlist.cells[plls[0]]
    notes = [f"PLL {plls[0]}"]

    source = pll.get("parameters", {}).get("DPHASE_SOURCE", "")
    if source.strip() != "ENABLED":
        errors.append(f"DPHASE_SOURCE is {source.strip() or 'not set'}, so the phase pins are ignored")

    connections = pll["connections"]
    for pin, value in SELECT.items():
        bits = connections.get(pin, [])
        found = netlist.constant(bits[0]) if len(bits) == 1 else None
        if found != value:
            errors.append(f"{pin} is {found if found is not None else 'not a constant'}, "
                          f"expected {value} to select CLKOS3")
        else:
            notes.append(f"{pin} tied to {value}")

    for pin, from_register in STEPPED.items():
        bits = connections.get(pin, [])
        if len(bits) != 1:
            errors.append(f"{pin} is not connected")
            continue
        bit = bits[0]
        if netlist.constant(bit) is not None:
            errors.append(f"{pin} is tied to {netlist.constant(bit)}, not driven by the stepper")
            continue
        driver = netlist.drivers.get(bit)
        if driver is None or netlist.cells[driver[0]]["type"] not in FLOP_TYPES:
            kind = netlist.cells[driver[0]]["type"] if driver else "nothing"
            errors.append(f"{pin} is driven by {kind}, not by a stepper flop")
            continue
        flop = driver[0]
        names = netlist.flop_names(flop)
        if not any(stepper.search(name) for name in names):
            errors.append(f"{pin} is driven by a flop named {', '.join(names) or flop}, "
                          f"which is not in the stepper")
            continue
        clock_bits = netlist.cells[flop]["connections"].get("CLK", [])
        clock_names = [name for bit in clock_bits for name in netlist.names.get(bit, [])]
        if not any(clock.search(name) for name in clock_names):
            errors.append(f"{pin} flop is clocked by {', '.join(clock_names) or 'nothing'}")
        message = f"{pin} driven by flop {names[0]}"
        if from_register:
            cone = netlist.cone_flops(flop, 3)
            sources = sorted(cone_flop for cone_flop in cone
                             if any(register.search(name) for name in netlist.flop_names(cone_flop)))
            if len(sources) < width:
                errors.append(f"{pin} flop has {len(sources)} of the {width} SDRAM_PHASE register flops "
                              f"in its input cone")
                continue
            message += f", with the {len(sources)} SDRAM_PHASE register flops in its cone"
        notes.append(message)

    # LOCK through two flops of clk_core into the step and load flops
    lock_bits = {bit for bit in connections.get("LOCK", []) if isinstance(bit, int)}
    # A packed flop fed straight from a net takes it on M instead of DI
    first_stage = {name for bit in lock_bits for name, port in netlist.loads.get(bit, [])
                   if netlist.cells[name]["type"] in FLOP_TYPES and port in DATA_PORTS}
    second_stage = {name for first in first_stage
                    for bit in netlist.cells[first]["connections"].get("Q", []) if isinstance(bit, int)
                    for name, port in netlist.loads.get(bit, [])
                    if netlist.cells[name]["type"] in FLOP_TYPES and port in DATA_PORTS}
    for pin in LOCK_GATED:
        bits = connections.get(pin, [])
        driver = netlist.drivers.get(bits[0]) if len(bits) == 1 else None
        if driver is None or netlist.cells[driver[0]]["type"] not in FLOP_TYPES:
            continue
        synchronized = sorted(netlist.cone_flops(driver[0], 2) & second_stage)
        if not synchronized:
            errors.append(f"{pin} flop has no synchronized LOCK in its input cone")
        else:
            notes.append(f"{pin} flop gated by LOCK through {netlist.flop_names(synchronized[0])[0]}")

    # CLKOS3 reaches nothing but the forwarding DDR cell, through a buffer
    clkos3 = connections.get("CLKOS3", [])
    loads = []
    pending = [bit for bit in clkos3 if isinstance(bit, int)]
    while pending:
        bit = pending.pop()
        for cell_name, port in netlist.loads.get(bit, []):
            kind = netlist.cells[cell_name]["type"]
            if kind == "DCCA":
                pending.extend(b for b in netlist.cells[cell_name]["connections"].get("CLKO", [])
                               if isinstance(b, int))
            else:
                loads.append(f"{kind}.{port}")
    if not loads:
        errors.append("CLKOS3 drives nothing")
    for load in sorted(set(loads)):
        if load not in ("ODDRX1F.SCLK", "IOLOGIC.CLK", "SIOLOGIC.CLK"):
            errors.append(f"CLKOS3 drives {load}, not only the forwarding DDR cell")
    if loads:
        notes.append(f"CLKOS3 drives {len(loads)} input(s): {', '.join(sorted(set(loads)))}")
    return errors, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized or routed netlist (JSON)")
    parser.add_argument("--top", default="mvbf_top")
    parser.add_argument("--names", help="synthesized netlist, for the register names of a routed one")
    parser.add_argument("--stepper", default=r"(^|\.)phase_(step|dir|load)$",
                        help="pattern of the nets between the stepper and the PLL")
    parser.add_argument("--register", default=r"(^|\.)phase_stepper\.target_register(\[\d+\])?$",
                        help="pattern of the SDRAM_PHASE register nets")
    parser.add_argument("--clock", default=r"(^|\$)clk_core$")
    parser.add_argument("--width", type=int, default=8, help="bits of the SDRAM_PHASE register")
    args = parser.parse_args()

    names_from = Netlist(load_top(args.names, args.top)) if args.names else None
    netlist = Netlist(load_top(args.netlist, args.top), names_from)
    errors, notes = check(netlist, re.compile(args.stepper), re.compile(args.register), re.compile(args.clock),
                          args.width)
    print(f"PLL phase pins of {args.netlist}")
    for note in notes:
        print(f"  {note}")
    if errors:
        print("check_pll_phase: FAIL")
        for error in errors:
            print(f"  {error}")
        return 1
    print("check_pll_phase: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
