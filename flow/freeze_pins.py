"""Writes the pin table of a level from a DEF: name, layer, centre and size of each signal pin, in um.

Usage: freeze_pins.py DEF SOURCE, where SOURCE says which layout the DEF is (it heads the table)."""

import re
import sys


def pins_of(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"no UNITS line in {path}")
    units = int(units.group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no PINS section in {path}")
    pins = []
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1)):
        entry = " ".join(entry.split())
        if not entry or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
                          r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$", entry)
        if not shape:
            raise ValueError(f"unparsed pin in {path}: {entry}")
        layer, left, bottom, right, top, x, y = shape.groups()
        left, bottom, right, top, x, y = (int(value) for value in (left, bottom, right, top, x, y))
        pins.append((entry.split()[0], layer, (x + (left + right) / 2) / units, (y + (bottom + top) / 2) / units,
                     (right - left) / units, (top - bottom) / units))
    if not pins:
        raise ValueError(f"no signal pins in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: freeze_pins.py DEF SOURCE")
    path, source = sys.argv[1:]
    try:
        pins = pins_of(path)
    except (OSError, ValueError) as error:
        sys.exit(f"freeze_pins: {error}")
    print(f"# Pin places of {source}, frozen with the outline; written by flow/freeze_pins.py from its DEF")
    print("set frozen_pins {")
    for name, layer, x, y, width, height in pins:
        print(f"    {{{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}}}")
    print("}")


if __name__ == "__main__":
    main()
