#!/usr/bin/env python3
# ============================================================================
# sim_sources.py
# Simulation file list of the design for the testbench
# ============================================================================

import argparse
import os
import sys


def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].split("#", 1)[0].strip()
            if line:
                entries.append(line)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="simulation cell list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--incdirs", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.top):
        sys.exit(f"sim_sources: not yet built: {args.top} is missing")
    if not os.path.isfile(args.cells):
        sys.exit(f"sim_sources: cell list {args.cells} is missing")

    cells = read_list(args.cells)
    excluded = ("rtl/cells", "fpga/cells")
    found = []
    include_dirs = set()
    for folder in ("rtl", "fpga"):
        for root, dirs, names in os.walk(folder):
            dirs.sort()
            if root.startswith(excluded):
                continue
            for name in sorted(names):
                path = os.path.join(root, name)
                if name.endswith((".sv", ".v")):
                    found.append(path)
                elif name.endswith((".svh", ".vh")):
                    include_dirs.add(root)

    # Packages first, so every reader sees them before their users
    found.sort(key=lambda path: (not path.endswith("_pkg.sv"), path))
    files = cells + [path for path in found if path not in cells]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"sim_sources: {path} is listed but missing")

    text = "".join(path + "\n" for path in files)
    if not os.path.exists(args.out) or open(args.out).read() != text:
        with open(args.out, "w") as handle:
            handle.write(text)
    with open(args.incdirs, "w") as handle:
        handle.write("".join(f"-I{d}\n" for d in sorted(include_dirs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
