#!/usr/bin/env python3
# ============================================================================
# logic_depth.py
# LUT levels between flops of one clock
# ============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", required=True, help="name of the clock net")
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("--show", type=int, default=5, help="deepest endpoints listed")
parser.add_argument("--start", help="count only paths from flops whose name matches this expression")
args = parser.parse_args()

try:
    with open(args.netlist) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"logic_depth: FAIL cannot read {args.netlist}: {error}")
if args.top not in design.get("modules", {}):
    sys.exit(f"logic_depth: FAIL module {args.top} not in {args.netlist}")
module = design["modules"][args.top]
cells = module["cells"]

clock_bits = set()
for name, net in module["netnames"].items():
    if name == args.clock:
        clock_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
if not clock_bits:
    sys.exit(f"logic_depth: FAIL no net named {args.clock}")

# ============================================================================
# Cell roles
# ============================================================================

# Combinational cells give the inputs of each output and the levels they add.
# A carry chain counts as one level however long it is, because the ripple
# through CIN adds no LUT.
LUT_INPUTS = ("A", "B", "C", "D")
CARRY_LOW = ("A0", "B0", "C0", "D0")
CARRY_HIGH = ("A1", "B1", "C1", "D1")
PASS_CELLS = {"DELAYG": {"Z": ("A",)}, "$_TBUF_": {"Y": ("A", "E")}}
IGNORED_CELLS = {"$scopeinfo"}
SEQUENTIAL_CELLS = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "IDDRX2F", "ODDRX1F",
                    "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "TRELLIS_IO", "DCCA"}
BLOCK_PORT = re.compile(r"^(?:DI|AD|DO|CS)([AB])\d+$|^(?:CLK|CE|OCE|WE|RST)([AB])$")

driver = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction in ("output", "inout"):
            for index, bit in enumerate(cell["connections"].get(port, [])):
                if isinstance(bit, int):
                    driver[bit] = (name, port, index)


def bits(cell, ports):
    found = []
    for port in ports:
        found.extend(bit for bit in cell["connections"].get(port, []) if isinstance(bit, int))
    return found


def in_domain(cell, clock_port):
    return any(bit in clock_bits for bit in cell["connections"].get(clock_port, []))


def block_side(port):
    match = BLOCK_PORT.match(port)
    return match and (match.group(1) or match.group(2))


# ============================================================================
# Depth of every net bit
# ============================================================================

# None marks a bit with no flop of the clock in its input cone: a constant, a
# port or logic of another clock. Those paths are not counted.
depth = {}
source = {}
unknown = set()
start = re.compile(args.start) if args.start else None


def inputs_of(bit):
    """Returns (levels added, input bits) for the driver of bit, or a start depth."""
    if bit not in driver:
        return ("start", None)
    name, port, _ = driver[bit]
    cell = cells[name]
    kind = cell["type"]
    if kind == "LUT4":
        return (1, bits(cell, LUT_INPUTS))
    if kind == "CCU2C":
        if port == "S0":
            return ("carry", (bits(cell, CARRY_LOW), bits(cell, ("CIN",))))
        if port == "S1":
            return ("carry", (bits(cell, CARRY_HIGH), bits(cell, ("CIN",))))
        return ("carry", (bits(cell, CARRY_LOW + CARRY_HIGH), bits(cell, ("CIN",))))
    if kind in PASS_CELLS:
        return (0, bits(cell, PASS_CELLS[kind].get(port, ())))
    if kind == "TRELLIS_FF":
        counted = in_domain(cell, "CLK") and (start is None or start.search(name))
        return ("start", 0 if counted else None)
    if kind == "DP16KD":
        counted = in_domain(cell, "CLK" + block_side(port)) and (start is None or start.search(name))
        return ("start", 0 if counted else None)
    if kind == "TRELLIS_DPR16X4":
        # The read is asynchronous, the stored word counts as a flop
        counted = in_domain(cell, "WCK") and (start is None or start.search(name))
        return ("ram", bits(cell, ("RAD",)), 0 if counted else None)
    if kind in SEQUENTIAL_CELLS:
        return ("start", None)
    unknown.add(kind)
    return ("start", None)


def deepest(candidates):
    best, best_bit = None, None
    for bit in candidates:
        if depth[bit] is not None and (best is None or depth[bit] > best):
            best, best_bit = depth[bit], bit
    return best, best_bit


def resolve(root):
    stack = [(root, False)]
    active = set()
    while stack:
        bit, expanded = stack.pop()
        if bit in depth:
            continue
        rule = inputs_of(bit)
        if rule[0] == "start":
            depth[bit] = rule[1]
            continue
        if rule[0] == "carry":
            needed = rule[1][0] + rule[1][1]
        elif rule[0] == "ram":
            needed = rule[1]
        else:
            needed = rule[1]
        if not expanded:
            if bit in active:
                sys.exit(f"logic_depth: FAIL combinational loop through {driver[bit][0]}")
            active.add(bit)
            stack.append((bit, True))
            stack.extend((other, False) for other in needed if other not in depth)
            continue
        missing = [other for other in needed if other not in depth]
        if missing:
            sys.exit(f"logic_depth: FAIL combinational loop through {driver[bit][0]}")
        active.discard(bit)
        if rule[0] == "carry":
            lut, lut_bit = deepest(rule[1][0])
            chain, chain_bit = deepest(rule[1][1])
            lut = None if lut is None else lut + 1
            if chain is not None and (lut is None or chain >= lut):
                depth[bit], source[bit] = chain, chain_bit
            else:
                depth[bit], source[bit] = lut, lut_bit
        elif rule[0] == "ram":
            read, read_bit = deepest(rule[1])
            stored = rule[2]
            if read is None and stored is None:
                depth[bit] = None
            elif read is None or (stored is not None and stored >= read):
                depth[bit], source[bit] = stored + 1, None
            else:
                depth[bit], source[bit] = read + 1, read_bit
        else:
            level, level_bit = deepest(needed)
            depth[bit] = None if level is None else level + rule[0]
            source[bit] = level_bit


# ============================================================================
# Endpoints of the clock
# ============================================================================

endpoints = []
flops = 0
for name, cell in cells.items():
    kind = cell["type"]
    if kind == "TRELLIS_FF" and in_domain(cell, "CLK"):
        flops += 1
        ports = ["DI", "CE"]
        if cell["parameters"].get("SRMODE", "LSR_OVER_CE") != "ASYNC":
            ports.append("LSR")
    elif kind == "TRELLIS_DPR16X4" and in_domain(cell, "WCK"):
        ports = ["WAD", "DI", "WRE"]
    elif kind == "DP16KD":
        ports = [port for port in cell["connections"]
                 if cell["port_directions"].get(port) == "input" and not port.startswith("CLK")
                 and block_side(port) and in_domain(cell, "CLK" + block_side(port))]
    else:
        continue
    for port in ports:
        for bit in bits(cell, (port,)):
            resolve(bit)
            if depth[bit] is not None:
                endpoints.append((depth[bit], name, port, bit))

if unknown:
    sys.exit("logic_depth: FAIL cell types with no timing role: " + ", ".join(sorted(unknown)))
if not flops:
    sys.exit(f"logic_depth: FAIL no flop is clocked by {args.clock}")
if not endpoints:
    sys.exit(f"logic_depth: FAIL no register path of {args.clock} found")

# ============================================================================
# Report
# ============================================================================


# A cell is named by the source net that it drives where one exists, because
# synthesis names mapped cells after their neighbours.
GENERATED = re.compile(r"\$|_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4)_")
labels = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if not isinstance(bit, int):
            continue
        label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
        rank = (bool(GENERATED.search(name)), len(name))
        if bit not in labels or rank < labels[bit][0]:
            labels[bit] = (rank, label)


def where(name, bit=None):
    kind = cells[name]["type"]
    if kind == "TRELLIS_FF":
        bit = cells[name]["connections"]["Q"][0]
    text = cells[name].get("attributes", {}).get("src", "").split("|")[0]
    if "/share/yosys/" in text:
        text = ""
    if bit in labels and not labels[bit][0][0]:
        return labels[bit][1] + (f" ({text})" if text else "")
    return text or (labels[bit][1] if bit in labels else name)


endpoints.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
worst = endpoints[0][0]
histogram = {}
for entry in endpoints:
    histogram[entry[0]] = histogram.get(entry[0], 0) + 1

print(f"Logic depth of {args.clock} in {args.top}, limit {args.limit} LUT levels")
if start:
    print(f"  paths from flops matching {args.start} only")
print(f"  {flops} flops, {len(endpoints)} register inputs with a path from a flop of the clock")
print("  Levels  Inputs")
for level in sorted(histogram, reverse=True):
    print(f"  {level:6d}  {histogram[level]:6d}")

for level, name, port, bit in endpoints[:args.show]:
    trail = []
    step = bit
    while step is not None and step in driver:
        cell_name = driver[step][0]
        trail.append(f"{cells[cell_name]['type']:16s} {where(cell_name, step)}")
        if cells[cell_name]["type"] in ("TRELLIS_FF", "DP16KD"):
            break
        step = source.get(step)
    print(f"  {level:2d} levels into {where(name)}, {port}")
    for line in reversed(trail):
        print(f"        {line}")

if worst > args.limit:
    print(f"logic_depth: FAIL {args.clock} reaches {worst} LUT levels, limit {args.limit}")
    sys.exit(1)
print(f"logic_depth: PASS {args.clock} reaches {worst} LUT levels, limit {args.limit}")
