#!/usr/bin/env python3
"""Flip-flops, inverters and buffers of a final netlist, for the run records.

Usage: cell_census.py FINAL_V

Flip-flops are the DFF* and SDF* cells. Inverters are the INV* cells, and those whose input a flip-flop's output
drives are counted apart ("behind a flip-flop"). Buffers are the BUF* and HB* cells, the clock tree's and the
hold buffers among them. Fillers, tap cells and the memories are not cells of logic and are left out.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SKIP = ("FILLER", "TAPCELL", "DECAP", "fakeram", "fakeregfile")


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"cell_census: {error}", file=sys.stderr)
        return 1
    body = re.sub(r"//.*", "", text)
    flop_outputs = set()
    inverter_inputs = []
    counts = collections.Counter()
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign") or cell.startswith(SKIP):
            continue
        connections = dict(PIN.findall(pins))
        counts["cells"] += 1
        if cell.startswith(("DFF", "SDF")):
            counts["flip-flops"] += 1
            for pin in ("Q", "QN"):
                if connections.get(pin):
                    flop_outputs.add(connections[pin])
        elif cell.startswith("INV"):
            counts["inverters"] += 1
            inverter_inputs.append(connections.get("A"))
        elif cell.startswith(("BUF", "HB")):
            counts["buffers"] += 1
    if counts["cells"] == 0:
        print(f"cell_census: no cells in {sys.argv[1]}", file=sys.stderr)
        return 1
    behind = sum(1 for net in inverter_inputs if net in flop_outputs)
    print(f"cells {counts['cells']} flip-flops {counts['flip-flops']} inverters {counts['inverters']} "
          f"(behind a flip-flop {behind}) buffers {counts['buffers']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
