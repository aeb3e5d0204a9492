#!/usr/bin/env python3
# ============================================================================
# sim_sources.py
# Simulation file list of the design for the testbench
# ============================================================================

import argparse
import hashlib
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
    parser.add_argument("--stamp", required=True, help="content hash of every design source")
    args = parser.parse_args()

    if not os.path.isfile(args.top):
        sys.exit(f"sim_sources: not yet built: {args.top} is missing")
    if not os.path.isfile(args.cells):
        sys.exit(f"sim_sources: cell list {args.cells} is missing")

    cells = read_list(args.cells)
    excluded = ("rtl/cells", "fpga/cells")
    found = []
    headers = []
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
                    headers.append(path)

    # Packages first, so every reader sees them before their users
    found.sort(key=lambda path: (not path.endswith("_pkg.sv"), path))
    files = cells + [path for path in found if path not in cells]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"sim_sources: {path} is listed but missing")

    # Outputs are rewritten only when they change, so make rebuilds on content
    digest = hashlib.sha256()
    for path in files + sorted(headers):
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
    write_if_changed(args.out, "".join(path + "\n" for path in files))
    write_if_changed(args.incdirs, "".join(f"-I{d}\n" for d in sorted(include_dirs)))
    write_if_changed(args.stamp, digest.hexdigest() + "\n")
    return 0


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
