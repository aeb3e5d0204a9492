#!/usr/bin/env python3
# ============================================================================
# sources.py
# Source list and content stamp for synthesis
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].split("#", 1)[0].strip()
            if line:
                entries.append(line)
    return entries


def scan(folders, excluded):
    found = []
    for folder in folders:
        for root, dirs, files in os.walk(folder):
            dirs[:] = sorted(d for d in dirs if os.path.join(root, d) not in excluded)
            for name in sorted(files):
                if name.endswith((".sv", ".v")):
                    found.append(os.path.join(root, name))
    # Packages first, so that readers other than slang can use the same list
    return sorted(found, key=lambda path: (not path.endswith("_pkg.sv"), path))


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="append", default=[],
                        help="file list whose entries come first")
    parser.add_argument("--scan", action="append", default=[],
                        help="folder whose SystemVerilog files are added")
    parser.add_argument("--exclude", action="append", default=[])
    parser.add_argument("--require", action="append", default=[])
    parser.add_argument("--stamp-input", action="append", default=[],
                        help="further file whose content enters the stamp")
    parser.add_argument("--stamp-text", action="append", default=[])
    parser.add_argument("--sources", required=True)
    parser.add_argument("--stamp", required=True)
    args = parser.parse_args()

    for path in args.require:
        if not os.path.isfile(path):
            sys.exit(f"sources: {path} is missing")

    # Source list
    entries = []
    for path in args.list:
        if not os.path.isfile(path):
            sys.exit(f"sources: file list {path} is missing")
        entries += read_list(path)
    entries += [path for path in scan(args.scan, set(args.exclude)) if path not in entries]
    files = [entry for entry in entries if not entry.startswith(("-", "+"))]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"sources: {path} is listed but missing")

    # Content stamp
    digest = hashlib.sha256()
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True)
    digest.update(version.stdout.encode())
    for text in args.stamp_text:
        digest.update(text.encode() + b"\0")
    headers = [os.path.join(root, name)
               for folder in args.scan for root, _, names in os.walk(folder)
               for name in names if name.endswith((".svh", ".vh"))]
    for path in entries + sorted(headers) + args.stamp_input:
        digest.update(path.encode() + b"\0")
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                digest.update(handle.read())

    write_if_changed(args.sources, "".join(entry + "\n" for entry in entries))
    if write_if_changed(args.stamp, digest.hexdigest() + "\n"):
        print(f"sources: {len(files)} files, inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
