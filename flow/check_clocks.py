#!/usr/bin/env python3
# ============================================================================
# check_clocks.py
# Netlist check that every clock comes from a clock source
# ============================================================================

import argparse
import json
import sys

# ----------------------------------------------------------------------------
# ECP5 primitive table
# ----------------------------------------------------------------------------

# Clock inputs of sequential and I/O logic cells
CLOCK_PINS = {
    "TRELLIS_FF":      ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "TRELLIS_RAM16X2": ["WCK"],
    "DPR16X4C":        ["WCK"],
    "DP16KD":          ["CLKA", "CLKB"],
    "PDPW16KD":        ["CLKW", "CLKR"],
    "MULT18X18D":      ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B":          ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IDDRX1F":         ["SCLK"],
    "IDDRX2F":         ["SCLK", "ECLK"],
    "IDDR71B":         ["SCLK", "ECLK"],
    "IDDRX2DQA":       ["SCLK", "ECLK", "DQSR90"],
    "ODDRX1F":         ["SCLK"],
    "ODDRX2F":         ["SCLK", "ECLK"],
    "ODDR71B":         ["SCLK", "ECLK"],
    "OSHX2A":          ["SCLK", "ECLK"],
    "TSHX2DQA":        ["SCLK", "ECLK", "DQSW270"],
    "TSHX2DQSA":       ["SCLK", "ECLK", "DQSW"],
    "ODDRX2DQA":       ["SCLK", "ECLK", "DQSW270"],
    "ODDRX2DQSB":      ["SCLK", "ECLK", "DQSW"],
    "DQSBUFM":         ["SCLK", "ECLK"],
    "DDRDLLA":         ["CLK"],
    "SGSR":            ["CLK"],
}

# Clock sources, with the inputs that must themselves trace to a source
CLOCK_SOURCES = {
    "EHXPLLL":      (["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"], ["CLKI"]),
    "ECLKSYNCB":    (["ECLKO"], ["ECLKI"]),
    "CLKDIVF":      (["CDIVX"], ["CLKI"]),
    "PCSCLKDIV":    (["CDIV1", "CDIVX"], ["CLKI"]),
    "DCCA":         (["CLKO"], ["CLKI"]),
    "DCSC":         (["DCSOUT"], ["CLK0", "CLK1"]),
    "ECLKBRIDGECS": (["ECSOUT"], ["CLK0", "CLK1"]),
    "DELAYF":       (["Z"], ["A"]),
    "DELAYG":       (["Z"], ["A"]),
    "DLLDELD":      (["Z"], ["A"]),
    "DQSBUFM":      (["DQSR90", "DQSW", "DQSW270"], ["DQSI"]),
    "OSCG":         (["OSC"], []),
    "TRELLIS_IO":   (["O"], []),
}

# Cells with no clock input
NO_CLOCK = {
    "LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "VLO", "VHI",
    "GSR", "PUR", "USRMCLK", "JTAGG", "DTR", "EXTREFB", "TRELLIS_COMB",
    "$scopeinfo", "$_TBUF_",
}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def load_top(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if top is None:
        tops = [name for name, module in modules.items()
                if int(module.get("attributes", {}).get("top", "0"), 2)]
        if len(tops) != 1:
            sys.exit(f"check_clocks: cannot tell the top module in {path}: {tops}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"check_clocks: module {top} not in {path}")
    return top, modules[top]


def index_nets(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{position}]"
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)

    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) not in ("output", "inout"):
                continue
            for bit in bits:
                if not isinstance(bit, str):
                    drivers.setdefault(bit, []).append((cell_name, cell["type"], port))

    inputs = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            inputs.update(bit for bit in port["bits"] if not isinstance(bit, str))

    return {bit: label for bit, (_, label) in names.items()}, drivers, inputs


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    args = parser.parse_args()

    top, module = load_top(args.netlist, args.top)
    names, drivers, inputs = index_nets(module)
    cells = module["cells"]

    unknown = sorted({cell["type"] for cell in cells.values()
                      if cell["type"] not in CLOCK_PINS
                      and cell["type"] not in CLOCK_SOURCES
                      and cell["type"] not in NO_CLOCK})
    if unknown:
        sys.exit(f"check_clocks: cell types with unknown clock pins: {', '.join(unknown)}")

    loads = {}
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell["type"], pin))

    def clock_load(cell_type, pin):
        return pin in CLOCK_PINS.get(cell_type, []) or pin in CLOCK_SOURCES.get(cell_type, ([], []))[1]

    # A primary network buffer whose output reaches no clock pin carries a
    # reset or data net, so its input may come from logic
    def reset_network(cell):
        if cell["type"] != "DCCA":
            return False
        return not any(clock_load(*load) for bit in cell["connections"].get("CLKO", [])
                       if isinstance(bit, int) for load in loads.get(bit, []))

    networks = sorted(name for name, cell in cells.items() if reset_network(cell))

    # Clock sinks, including the inputs of clock sources
    sinks = []
    for cell_name, cell in cells.items():
        if reset_network(cell):
            continue
        pins = list(CLOCK_PINS.get(cell["type"], []))
        pins += CLOCK_SOURCES.get(cell["type"], ([], []))[1]
        for pin in pins:
            for bit in cell["connections"].get(pin, []):
                sinks.append((cell_name, cell["type"], pin, bit))

    if not sinks:
        sys.exit(f"check_clocks: no clock pins found in {top}")

    # Every clock bit must have exactly one driver, a pin or a clock source
    verdict = {}
    violations = []
    for cell_name, cell_type, pin, bit in sinks:
        if isinstance(bit, str):
            continue
        if bit not in verdict:
            driven_by = drivers.get(bit, [])
            if bit in inputs and not driven_by:
                verdict[bit] = None
            elif len(driven_by) != 1:
                verdict[bit] = f"{len(driven_by)} drivers"
            else:
                source_cell, source_type, source_port = driven_by[0]
                outputs = CLOCK_SOURCES.get(source_type, ([], []))[0]
                if source_port in outputs:
                    verdict[bit] = None
                else:
                    verdict[bit] = f"{source_type} {source_cell}.{source_port}"
        if verdict[bit]:
            violations.append((names.get(bit, f"bit {bit}"), verdict[bit],
                               f"{cell_type} {cell_name}.{pin}"))

    clock_nets = {bit for _, _, _, bit in sinks if not isinstance(bit, str)}
    print(f"check_clocks: {top}: {len(sinks)} clock pins on {len(clock_nets)} nets")
    for bit in sorted(clock_nets, key=lambda bit: names.get(bit, "")):
        count = sum(1 for sink in sinks if sink[3] == bit)
        state = verdict[bit] or "ok"
        print(f"  {names.get(bit, f'bit {bit}'):60s} {count:7d} pins  {state}")

    for name in networks:
        print(f"  reset network {name}, no clock pin reached")

    if violations:
        print(f"check_clocks: FAIL, {len(violations)} clock pins driven by fabric")
        shown = {}
        for net, driver, sink in violations:
            shown.setdefault((net, driver), []).append(sink)
        for (net, driver), sink_list in sorted(shown.items()):
            print(f"  net {net} driven by {driver}, {len(sink_list)} pins, "
                  f"first {sink_list[0]}")
        return 1

    print("check_clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
