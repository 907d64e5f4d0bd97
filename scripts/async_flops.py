#!/usr/bin/env python3
"""List the flops with an asynchronous clear or preset in gate-level netlists, and fail on any."""

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def library_cells(paths):
    cells = set()
    asynchronous = set()
    cell = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.add(cell)
                    continue
                if cell and re.search(r"^\s*(clear|preset)\s*:", line):
                    asynchronous.add(cell)
                if cell and re.search(r"timing_type\s*:\s*\"?(clear|preset)\b", line):
                    asynchronous.add(cell)
    return cells, asynchronous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells, asynchronous = library_cells(args.liberty)
    if not cells:
        sys.exit("no cell found in the Liberty files")
    if not asynchronous:
        sys.exit("no cell with an asynchronous clear or preset found in the Liberty files, so nothing could be judged")

    failed = False
    for netlist in args.netlists:
        counts = {}
        found = []
        with open_text(netlist) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", line)
                if not match or match.group(1) not in cells:
                    continue
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
                if match.group(1) in asynchronous:
                    found.append((match.group(1), match.group(2)))
        total = sum(counts.values())
        if total == 0:
            print(f"{netlist}: no sequential cell found")
            failed = True
            continue
        for cell, name in found:
            print(f"{netlist}: {name} ({cell}) has an asynchronous clear or preset")
        print(f"{netlist}: {total} sequential cells, {len(found)} with an asynchronous clear or preset")
        failed = failed or bool(found)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
