#!/usr/bin/env python3
# ============================================================================
# gen_read_schedule.py
# Tile read schedule of the projection array
# ============================================================================

import argparse
import re
import sys

SUB = 16
RANK = 4
BUSES = 4
WINDOWS = SUB
READ_CYCLES = WINDOWS * RANK

# Cycles from the schedule row to the cell buffer: address register, SRAM,
# engine read register, bus register, cell buffer.
CAPTURE_DELAY = 5
# First A1 slot after the schedule row of cycle 0
A1_OFFSET = 8

OUTPUT = "rtl/cov/cov_read_schedule.sv"
TOP = "rtl/cov/cov_proj.sv"


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def lag(i, k):
    return abs(k - i)


def fold(i, k):
    """Tile address of R(i, k) inside its lag block and slot."""
    m = lag(i, k)
    r = min(i, k)
    return min(r, SUB - 1 - m - r)


def bus_of(cell):
    return cell % BUSES


def member_of(cell):
    return cell // BUSES


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def window_phases(k):
    """Phase of every cell in window k, or None.

    Each bus carries one read per cycle, so the four cells of a bus take the
    four phases of the window in some order. Two cells read the same lag block
    when they sit symmetrically about k, and those must differ in phase.
    """
    phase = [None] * SUB
    used = [[False] * RANK for _ in range(BUSES)]
    busy = [set() for _ in range(RANK)]

    def place(cell):
        if cell == SUB:
            return True
        g = bus_of(cell)
        m = lag(cell, k)
        for p in range(RANK):
            if used[g][p] or m in busy[p]:
                continue
            used[g][p] = True
            busy[p].add(m)
            phase[cell] = p
            if place(cell + 1):
                return True
            used[g][p] = False
            busy[p].discard(m)
            phase[cell] = None
        return False

    return phase if place(0) else None


def build():
    reads = []
    for k in range(WINDOWS):
        phase = window_phases(k)
        if phase is None:
            sys.exit(f"gen_read_schedule: no phase assignment for window {k}")
        for cell in range(SUB):
            reads.append({
                "cycle": RANK * k + phase[cell],
                "cell": cell,
                "k": k,
                "lag": lag(cell, k),
                "fold": fold(cell, k),
                "bus": bus_of(cell),
                "member": member_of(cell),
            })
    return sorted(reads, key=lambda read: (read["cycle"], read["bus"]))


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def check(reads):
    """Return a list of faults; an empty list means the schedule holds."""
    faults = []
    block_use = {}
    bus_use = {}
    seen = {}
    per_lag = [0] * SUB
    for read in reads:
        c, cell, k, m, g = read["cycle"], read["cell"], read["k"], read["lag"], read["bus"]
        if not 0 <= c < READ_CYCLES:
            faults.append(f"cycle {c} outside the read phase")
        if (c, m) in block_use:
            faults.append(f"cycle {c}: lag block {m} read twice")
        block_use[(c, m)] = read
        if (c, g) in bus_use:
            faults.append(f"cycle {c}: bus {g} carries two reads")
        bus_use[(c, g)] = read
        if g != bus_of(cell) or read["member"] != member_of(cell):
            faults.append(f"cell {cell} read on bus {g} member {read['member']}")
        if (cell, k) in seen:
            faults.append(f"R({cell},{k}) read twice")
        seen[(cell, k)] = read
        if m != lag(cell, k) or read["fold"] != fold(cell, k):
            faults.append(f"R({cell},{k}) read from lag {m} address {read['fold']}")
        if not 0 <= read["fold"] <= (SUB - 1 - m) // 2:
            faults.append(f"R({cell},{k}) address {read['fold']} outside lag {m}")
        # Entry k lands in buffer k mod 2 and is used in A1 slots 4k..4k+3.
        # It must land before the first use, and the next entry of the same
        # parity must land after the last use.
        landed = c + CAPTURE_DELAY
        if landed > A1_OFFSET + RANK * k:
            faults.append(f"R({cell},{k}) lands at {landed}, used at {A1_OFFSET + RANK * k}")
        per_lag[m] += 1
    for cell in range(SUB):
        for k in range(WINDOWS):
            if (cell, k) not in seen:
                faults.append(f"R({cell},{k}) never read")
            elif k + 2 < WINDOWS and (cell, k + 2) in seen:
                landed = seen[(cell, k + 2)]["cycle"] + CAPTURE_DELAY
                if landed <= A1_OFFSET + RANK * k + RANK - 1:
                    faults.append(f"R({cell},{k + 2}) overwrites R({cell},{k}) before its last use")
    for m in range(SUB):
        expected = SUB if m == 0 else 2 * (SUB - m)
        if per_lag[m] != expected:
            faults.append(f"lag {m} read {per_lag[m]} times, expected {expected}")
    return faults


def check_top(path):
    """The proof holds only for the A1 offset that the top level uses."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return [f"{path} is missing"]
    found = re.search(r"localparam\s+int\s+A1_FIRST\s*=\s*(\d+)\s*;", text)
    if not found:
        return [f"A1_FIRST not found in {path}"]
    if int(found.group(1)) != A1_OFFSET:
        return [f"A1_FIRST is {found.group(1)} in {path}, the proof assumes {A1_OFFSET}"]
    return []


def sources_per_bus(reads):
    return [sorted({read["lag"] for read in reads if read["bus"] == g}) for g in range(BUSES)]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def render(reads):
    rows = {c: [read for read in reads if read["cycle"] == c] for c in range(READ_CYCLES)}
    lines = [
        "// ============================================================================",
        "// cov_read_schedule.sv",
        "// Tile read schedule, generated by gen_read_schedule.py",
        "// ============================================================================",
        "",
        "module cov_read_schedule (",
        "    input  logic [5:0]        cycle,",
        "",
        "    // Lag block reads",
        "    output logic [15:0]       block_read,",
        "    output logic [15:0][2:0]  block_fold,",
        "",
        "    // Bus sources and targets",
        "    output logic [3:0][3:0]   bus_lag,",
        "    output logic [3:0][1:0]   bus_member",
        ");",
        "",
        "    always_comb begin",
        "        block_read = '0;",
        "        block_fold = '0;",
        "        bus_lag    = '0;",
        "        bus_member = '0;",
        "        case (cycle)",
    ]
    for c in range(READ_CYCLES):
        body = []
        for read in rows[c]:
            m, g = read["lag"], read["bus"]
            lag_value = f"4'd{m};"
            body.append(f"block_read[{m:2d}] = 1'b1; block_fold[{m:2d}] = 3'd{read['fold']}; "
                        f"bus_lag[{g}] = {lag_value:<6s} bus_member[{g}] = 2'd{read['member']};")
        lines.append(f"            6'd{c}: begin")
        lines += ["                " + text for text in body]
        lines.append("            end")
    lines += [
        "            default: ;",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def summary(reads):
    lines = []
    for g, lags in enumerate(sources_per_bus(reads)):
        cells = [cell for cell in range(SUB) if bus_of(cell) == g]
        lines.append(f"bus {g}: cells {cells}, {len(lags)} source blocks")
    per_cycle = {}
    for read in reads:
        per_cycle[read["cycle"]] = per_cycle.get(read["cycle"], 0) + 1
    lines.append(f"{len(reads)} reads in {READ_CYCLES} cycles, "
                 f"{min(per_cycle.values())} to {max(per_cycle.values())} per cycle")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="prove the schedule and compare with the committed file")
    parser.add_argument("--plant", action="store_true",
                        help="move one read onto a busy block; the proof must fail")
    args = parser.parse_args()

    reads = build()

    if args.plant:
        victim = next(read for read in reads if read["lag"] == 1)
        rival = next(read for read in reads
                     if read["lag"] != 1 and read["cycle"] != victim["cycle"]
                     and any(other["lag"] == 1 and other["cycle"] == read["cycle"] for other in reads))
        victim["cycle"] = rival["cycle"]
        faults = check(reads)
        for fault in faults:
            print(f"FAIL {fault}")
        return 1 if faults else 0

    faults = check(reads)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(summary(reads))

    text = render(reads)
    if args.check:
        faults = check_top(TOP)
        for fault in faults:
            print(f"FAIL {fault}")
        if faults:
            return 1
        try:
            with open(args.output) as handle:
                committed = handle.read()
        except OSError:
            print(f"FAIL {args.output} is missing")
            return 1
        if committed != text:
            print(f"FAIL {args.output} differs from the generator output")
            return 1
        print(f"PASS schedule proven, {args.output} up to date")
        return 0

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
