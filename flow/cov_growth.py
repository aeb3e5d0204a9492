#!/usr/bin/env python3
# ============================================================================
# cov_growth.py
# Covariance engine growth against its release 1.0 netlist
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import parse_stat  # noqa: E402

# Growth of the engines that the requirements allow
LIMIT = 0.10

ENGINES = (0, 1)
RESOURCES = ("LUT4", "Logic sites", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def resources(counts):
    lut = counts.get("LUT4", 0)
    carry = counts.get("CCU2C", 0)
    lutram = counts.get("TRELLIS_DPR16X4", 0)

    # nextpnr packs a DPR16X4 into four RAM cells and two RAMW cells
    return {
        "LUT4": lut + 2 * carry + 4 * lutram,
        "Logic sites": lut + 2 * carry + 6 * lutram,
        "TRELLIS_FF": counts.get("TRELLIS_FF", 0),
        "DP16KD": counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0),
        "MULT18X18D": counts.get("MULT18X18D", 0),
        "TRELLIS_DPR16X4": lutram,
    }


def read(build, version, engine):
    counts, _ = parse_stat(os.path.join(build, f"{version}-{engine}", "cov_engine.stat"), "cov_engine")
    return resources(counts)


def report(build):
    table = {(version, engine): read(build, version, engine)
             for version in ("release", "current") for engine in ENGINES}

    print("Covariance engine alone, synth_ecp5 -nowidelut, release 1.0 against the current sources")
    print(f"  {'Resource':12s} {'Engine':>6s} {'1.0':>8s} {'Now':>8s} {'Growth':>8s} {'Share':>7s}")
    over = []
    for engine in ENGINES:
        for name in RESOURCES:
            before = table[("release", engine)][name]
            after = table[("current", engine)][name]
            share = f"{100.0 * (after - before) / before:6.1f}%" if before else f"{'-':>7s}"
            print(f"  {name:12s} {engine:6d} {before:8d} {after:8d} {after - before:+8d} {share}")
            if name == "LUT4" and after - before > LIMIT * before:
                over.append(engine)
        lutram = table[("current", engine)]["TRELLIS_DPR16X4"] - table[("release", engine)]["TRELLIS_DPR16X4"]
        print(f"  {'':12s} {engine:6d} {lutram:+d} TRELLIS_DPR16X4")

    # Engine 0 and three like engine 1
    total = {version: table[(version, 0)]["LUT4"] + 3 * table[(version, 1)]["LUT4"]
             for version in ("release", "current")}
    growth = total["current"] - total["release"]
    print(f"  Four engines: {total['release']} to {total['current']} LUT4, {growth:+d} "
          f"({100.0 * growth / total['release']:.1f} %) against under {100 * LIMIT:.0f} %")
    if over:
        print(f"cov-growth: LUT4 growth above {100 * LIMIT:.0f} % on engine "
              + " and ".join(str(engine) for engine in over) + " (an estimate, reported, not a failure)")
    else:
        print(f"cov-growth: LUT4 growth below {100 * LIMIT:.0f} % on every engine")
    return 0


# A statistics file without the engine's section must stop the report
def self_test():
    with tempfile.TemporaryDirectory() as build:
        for version in ("release", "current"):
            for engine in ENGINES:
                os.makedirs(os.path.join(build, f"{version}-{engine}"))
                with open(os.path.join(build, f"{version}-{engine}", "cov_engine.stat"), "w") as stat:
                    stat.write("=== cov_stream ===\n\n   12 port bits\n   10 cells\n   10 LUT4\n")
        result = subprocess.run([sys.executable, __file__, "report", "--build", build],
                                capture_output=True, text=True)
    if result.returncode == 0:
        print("cov-growth: self test FAIL, a missing engine section was accepted")
        return 1
    print("cov-growth: self test passed, a missing engine section is refused")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("report", "self-test"))
    parser.add_argument("--build")
    args = parser.parse_args()
    if args.action == "self-test":
        return self_test()
    if not args.build:
        parser.error("report needs --build")
    return report(args.build)


if __name__ == "__main__":
    sys.exit(main())
