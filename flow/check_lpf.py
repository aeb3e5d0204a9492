#!/usr/bin/env python3
# ============================================================================
# check_lpf.py
# Pin, I/O standard, bank and clock constraint check
# ============================================================================

import argparse
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# I/O standards
# ----------------------------------------------------------------------------

# Bank supply each standard needs. LVDS inputs run from VCCAUX and set no
# bank voltage unless they use the on-chip termination, which needs 2.5 V.
# LVDS outputs need 2.5 V as well.
VCCIO = {
    "LVTTL33": 3.3, "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVCMOS33D": 3.3, "LVCMOS25D": 2.5,
    "SSTL25_I": 2.5, "SSTL25_II": 2.5, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL135_I": 1.35, "SSTL135_II": 1.35,
    "HSUL12": 1.2, "LVDS": None, "BLVDS25": 2.5, "MLVDS25": 2.5,
    "LVPECL33": 3.3, "SLVS": None, "SUBLVDS": None,
}
DIFFERENTIAL = {"LVDS", "BLVDS25", "MLVDS25", "LVPECL33", "SLVS", "SUBLVDS",
                "LVCMOS33D", "LVCMOS25D"}

# True LVDS outputs and input termination exist only on the side banks
SIDE_BANKS = {2, 3, 6, 7}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def top_module(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"check_lpf: cannot tell the top module in {path}")
    return tops[0]


def top_ports(module):
    ports = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        if len(bits) == 1 and "[" not in name:
            ports[name] = port["direction"]
        else:
            offset = int(module["netnames"].get(name, {}).get("offset", 0))
            for index in range(len(bits)):
                ports[f"{name}[{index + offset}]"] = port["direction"]
    return ports


def parse_lpf(paths, errors):
    commands = []
    for path in paths:
        buffer = ""
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = re.split(r"#|//", line, maxsplit=1)[0]
                buffer += " " + line
                while ";" in buffer:
                    text, buffer = buffer.split(";", 1)
                    if text.strip():
                        commands.append((f"{path}:{number}", text.split()))
        if buffer.strip():
            errors.append(f"{path}: text after the last semicolon")
    return commands


def load_sites(database, device, package):
    path = os.path.join(database, "ECP5", device, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(pio["row"], pio["col"], pio["pio"]): pio for pio in iodb["pio_metadata"]}
    sites = {}
    for site, place in iodb["packages"][package].items():
        key = (place["row"], place["col"], place["pio"])
        info = meta[key]
        sites[site] = {"key": key, "bank": info["bank"],
                       "function": info.get("function", "")}
    return sites


def load_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < columns:
                sys.exit(f"check_lpf: {path}:{number}: expected {columns} fields")
            rows.append(fields[:columns])
    return rows


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", action="append", required=True)
    parser.add_argument("--banks", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--vccio", required=True)
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--database", default=os.environ.get(
        "TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()

    errors = []
    module = top_module(args.netlist)
    ports = top_ports(module)
    nets = set(module["netnames"])
    sites = load_sites(args.database, args.device, args.package)
    commands = parse_lpf(args.lpf, errors)

    # Statements
    locate = {}
    iobuf = {}
    frequency = {}
    for where, words in commands:
        verb = words[0]
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            name, site = unquote(words[2]), unquote(words[4])
            if name in locate and locate[name] != site:
                errors.append(f"{where}: {name} located twice")
            locate[name] = site
        elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            name = unquote(words[2])
            for setting in words[3:]:
                if "=" not in setting:
                    errors.append(f"{where}: setting '{setting}' is not KEY=VALUE")
                    continue
                key, value = setting.split("=", 1)
                iobuf.setdefault(name, {})[key] = unquote(value)
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            if scale is None:
                errors.append(f"{where}: unknown frequency unit {words[4]}")
                continue
            frequency[(words[1], unquote(words[2]))] = float(words[3]) * scale
        elif verb == "BLOCK" and len(words) == 2 and words[1] in ("ASYNCPATHS", "RESETPATHS"):
            errors.append(f"{where}: BLOCK {words[1]} hides paths from timing")
        elif verb == "SYSCONFIG":
            pass
        else:
            errors.append(f"{where}: statement not understood: {' '.join(words)}")

    # Every port has a pin and a standard
    for name in sorted(ports):
        if name not in locate:
            errors.append(f"port {name} has no LOCATE")
        if "IO_TYPE" not in iobuf.get(name, {}):
            errors.append(f"port {name} has no IO_TYPE")
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append(f"constraint on {name}, which is not a top-level port")

    # Sites, pairs and bank voltages
    used = {}
    bank_voltage = {}
    for name, site in sorted(locate.items()):
        if site not in sites:
            errors.append(f"{name}: site {site} is not a {args.package} pin")
            continue
        row, col, pio = sites[site]["key"]
        bank = sites[site]["bank"]
        io_type = iobuf.get(name, {}).get("IO_TYPE")
        pads = [(row, col, pio)]
        if io_type in DIFFERENTIAL:
            if pio not in ("A", "C"):
                errors.append(f"{name}: differential port on complement pin {site}")
            else:
                pads.append((row, col, chr(ord(pio) + 1)))
        for pad in pads:
            if pad in used:
                errors.append(f"{name}: pin {site} already used by {used[pad]}")
            used[pad] = name
        if io_type is not None and io_type not in VCCIO:
            errors.append(f"{name}: unknown IO_TYPE {io_type}")
            continue
        voltage = VCCIO.get(io_type)
        if io_type == "LVDS" and ports.get(name) != "input":
            voltage = 2.5
            if bank not in SIDE_BANKS:
                errors.append(f"{name}: LVDS output in bank {bank}, not a side bank")
        if "DIFFRESISTOR" in iobuf.get(name, {}):
            if io_type not in DIFFERENTIAL:
                errors.append(f"{name}: DIFFRESISTOR on the single-ended standard {io_type}")
            elif voltage is None:
                voltage = 2.5
            if bank not in SIDE_BANKS:
                errors.append(f"{name}: DIFFRESISTOR in bank {bank}, not a side bank")
        if voltage is not None:
            bank_voltage.setdefault(bank, {}).setdefault(voltage, []).append(name)
    planned_voltage = {int(bank): float(volts) for bank, volts in load_table(args.vccio, 2)}
    for bank, voltages in sorted(bank_voltage.items()):
        for volts, names in voltages.items():
            if bank in planned_voltage and volts != planned_voltage[bank]:
                errors.append(f"{names[0]}: needs {volts} V in bank {bank}, "
                              f"planned at {planned_voltage[bank]} V")
        if len(voltages) > 1:
            summary = ", ".join(f"{volts} V ({names[0]})" for volts, names in sorted(voltages.items()))
            errors.append(f"bank {bank} mixes supplies: {summary}")

    # Bank plan and pin functions
    for pattern, bank_list, function in load_table(args.banks, 3):
        allowed = {int(bank) for bank in bank_list.split(",")}
        matched = [name for name in ports if re.fullmatch(pattern, name)]
        if not matched:
            errors.append(f"bank plan row {pattern} matches no port")
        for name in matched:
            site = locate.get(name)
            if site not in sites:
                continue
            if sites[site]["bank"] not in allowed:
                errors.append(f"{name}: pin {site} in bank {sites[site]['bank']}, "
                              f"plan says {bank_list}")
            if function != "-" and not re.search(function, sites[site]["function"]):
                errors.append(f"{name}: pin {site} is not a {function} pin")
    planned = [row[0] for row in load_table(args.banks, 3)]
    for name in sorted(ports):
        if not any(re.fullmatch(pattern, name) for pattern in planned):
            errors.append(f"port {name} is not in the bank plan")

    # Clock frequencies
    for clock, target, kind, name, _ in load_table(args.clocks, 5):
        if kind == "-":
            continue
        if kind == "PORT" and name not in ports:
            errors.append(f"clock {clock}: {name} is not a top-level port")
        elif kind == "NET" and name not in nets:
            errors.append(f"clock {clock}: {name} is not a net of the netlist")
        elif (kind, name) not in frequency:
            errors.append(f"clock {clock}: no FREQUENCY {kind} {name}")
        elif abs(frequency[(kind, name)] - float(target)) > 0.01:
            errors.append(f"clock {clock}: FREQUENCY {frequency[(kind, name)]} MHz on "
                          f"{name}, target {target} MHz")

    print(f"check_lpf: {len(ports)} port bits, {len(locate)} LOCATE, "
          f"{len(iobuf)} IOBUF, {len(frequency)} FREQUENCY")
    for bank, voltages in sorted(bank_voltage.items()):
        for volts, names in sorted(voltages.items()):
            print(f"  bank {bank}  {volts:4.1f} V  {len(names):3d} ports")
    if errors:
        print(f"check_lpf: FAIL, {len(errors)} errors")
        for error in errors:
            print(f"  {error}")
        return 1
    print("check_lpf: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
