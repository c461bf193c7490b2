#!/usr/bin/env python3
"""Compares the pins and the outline of a block's LEF abstract with a reference LEF of the same block.

Usage: compare_lef_pins.py REFERENCE.lef NEW.lef

Each pin is read as its direction, use and the layer and rectangle of every port shape. A pin that is missing
from either LEF, or whose shapes, layers, direction or use differ in any way, is a failure, and so is a
different SIZE or ORIGIN of the macro. Obstructions are not compared, because they follow the routing inside
the block. Exit 0 only if every pin and the outline match.
"""
import re
import sys


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE in macro {name}")
    outline = (size.groups(), origin.groups() if origin else ("0", "0"))
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise ValueError(f"{path}: pin {pin} has a shape before any layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in found.groups())))
            elif line.startswith(("POLYGON", "VIA")):
                raise ValueError(f"{path}: pin {pin} has a shape that this check does not read: {line}")
        if not shapes:
            raise ValueError(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no pins in macro {name}")
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        reference = read_lef(sys.argv[1])
        new = read_lef(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"compare_lef_pins: {error}", file=sys.stderr)
        return 1
    failures = []
    if reference[0] != new[0]:
        failures.append(f"macro {new[0]}, reference {reference[0]}")
    if reference[1] != new[1]:
        failures.append(f"outline {new[1]}, reference {reference[1]}")
    for pin in sorted(set(reference[2]) | set(new[2])):
        if pin not in new[2]:
            failures.append(f"pin {pin}: missing from the new LEF")
        elif pin not in reference[2]:
            failures.append(f"pin {pin}: not in the reference LEF")
        elif reference[2][pin] != new[2][pin]:
            failures.append(f"pin {pin}: {new[2][pin]}, reference {reference[2][pin]}")
    shapes = sum(len(value[2]) for value in new[2].values())
    print(f"compare_lef_pins: {len(new[2])} pins with {shapes} shapes in the new LEF, {len(reference[2])} in the "
          f"reference; outline {new[1][0][0]} x {new[1][0][1]} um")
    for failure in failures[:50]:
        print(f"  FAIL {failure}")
    if len(failures) > 50:
        print(f"  ... and {len(failures) - 50} more")
    print(f"compare_lef_pins: {'PASS' if not failures else 'FAIL'}, {len(failures)} differences")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
