#!/usr/bin/env python3
"""Writes the except list of a late change's [frozen] table from its layout.

Usage: eco_except.py TOML BASE_DEF CHANGE_DEF

Sign-off's frozen check compares the change's layout with the base's and fails on every base cell that was
removed or moved and on every flop that was added, unless the table's except list names it; and it fails on a
name in the list that matches no change. This script compares the two DEFs the same way and writes the list:
the spare cells, the new registers (a pattern for each, such as u_solver.check_valid*), the base cells removed
and the base cells moved. Fillers and tap cells are left out, as the change's finish places its fillers anew.
The list between 'except = [' and its closing bracket is replaced; the rest of the file stays as it is.
"""
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SKIP = ("FILLER", "TAPCELL", "DECAP")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")


def components(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(SKIP) or any(part in master for part in SKIP):
                continue
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        raise ValueError(f"no components in {path}")
    return cells


def register_pattern(name, base):
    stem = re.split(r"[\[$]", name, maxsplit=1)[0]
    pattern = stem + "*"
    if stem != name and not any(fnmatch.fnmatchcase(other, pattern) for other in base):
        return pattern
    return name


def quoted_lines(names, indent="    ", width=116):
    lines = []
    line = indent
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item.rstrip()) > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += item
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    toml_path, base_path, change_path = sys.argv[1:]
    try:
        base = components(base_path)
        change = components(change_path)
        text = open(toml_path).read()
    except (OSError, ValueError) as error:
        print(f"eco_except: {error}", file=sys.stderr)
        return 1
    removed = sorted(name for name in base if name not in change and not name.startswith("spare_"))
    moved = sorted(name for name, (master, x, y, orient) in base.items()
                   if name in change and not name.startswith("spare_")
                   and (change[name][1:] != (x, y, orient)))
    registers = sorted({register_pattern(name, base) for name, (master, *_) in change.items()
                        if name not in base and FLOP.match(master)})
    lines = ["except = [", '    "spare_*",', "    # new registers"]
    lines += quoted_lines(registers)
    lines.append(f"    # base cells removed ({len(removed)})")
    lines += quoted_lines(removed)
    lines.append(f"    # base cells moved ({len(moved)}): sized up beside the new cells, or buffers on rerouted nets")
    lines += quoted_lines(moved)
    lines.append("]")
    block = "\n".join(lines).replace(", \n", ",\n")
    block = re.sub(r'",\s*$', '",', block, flags=re.M)
    start = text.find("except = [")
    if start < 0:
        print(f"eco_except: no except list in {toml_path}", file=sys.stderr)
        return 1
    end = text.index("\n]", start) + 2
    open(toml_path, "w").write(text[:start] + block + text[end:])
    print(f"eco_except: {toml_path}: {len(registers)} register patterns, {len(removed)} removed, {len(moved)} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
