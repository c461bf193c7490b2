#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit (the top-level instance its name begins with)."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MACROS = ("fakeram", "fakeregfile")


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_[A-Za-z0-9_]+?)(?:[./]|$)", name)
    return match.group(1) if match else "top"


def main(path):
    counts = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            unit = unit_of(name)
            if cell.startswith(MACROS):
                macros[unit] += 1
                continue
            counts[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += 1
    print(f"{'unit':<20} {'cells':>8} {'flops':>8} {'macros':>7}")
    for unit in sorted(counts):
        print(f"{unit:<20} {counts[unit]:>8} {flops[unit]:>8} {macros[unit]:>7}")
    print(f"{'total':<20} {sum(counts.values()):>8} {sum(flops.values()):>8} {sum(macros.values()):>7}")


if __name__ == "__main__":
    main(sys.argv[1])
