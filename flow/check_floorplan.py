#!/usr/bin/env python3
"""Holds a placed level (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

ASPECT_TOLERANCE = 0.02
CHAIN_BALANCE = 0.10
DENSITY_LIMIT = 75
ROW_HEIGHT = 0.27
PLACE_TOLERANCE = 0.01
LANE_PIN_CLEARANCE = 2.0
TOP_PIN_CORNER = 5.0
LANES = 6
BUFFERING = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
LANE_SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
LANE_SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
METAL = re.compile(r"^M(\d+)$")

# Pin edges and layers of the top
TOP_EDGES = {
    "s_axis_": ("west", ("M4", "M6")),
    "m_axis_": ("east", ("M4", "M6")),
    "core_clk": ("south", ("M5", "M7")),
    "in_clk": ("south", ("M5", "M7")),
    "core_rst_n": ("south", ("M5", "M7")),
    "in_rst_n": ("south", ("M5", "M7")),
    "scan_": ("south", ("M5", "M7")),
}

# The lane stays below M7, because the top's M7 straps and wires run over it. Reset ports feed synchronizers
# only in the top; the lane's reset comes from one.
LEVELS = {
    "top": {
        "supply_layer": "M7",
        "highest_layer": 7,
        "resets": ("core_rst_n", "in_rst_n"),
        "blocks": {"lane": LANES},
    },
    "lane": {
        "supply_layer": "M6",
        "highest_layer": 6,
        "resets": (),
        "blocks": {"fakeram_256x64": 4, "fakeregfile_64x64": 1, "fakeregfile_128x64": 1},
    },
}


def read_settings(path, level):
    """The settings as make expands them for the level."""
    text = open(path).read()
    names = sorted(set(re.findall(r"^\s*(?:export\s+)?(\w+)\s*[?:+]?=", text, re.MULTILINE)))
    printer = "settings:\n\t@:\n" + "".join(f"$(info {name}=$({name}))\n" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", path, "-f", "-", "settings"],
                            input=printer, capture_output=True, text=True, check=True,
                            env=dict(os.environ, LEVEL=level))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def layout_lefs(settings):
    return [settings["TECH_LEF"]] + " ".join(settings[key] for key in ("SC_LEFS", "MACRO_LEFS", "BLOCK_LEFS")).split()


def read_lef(paths):
    """Size, class and pins of each master, and the layers of each via."""
    masters = {}
    vias = {}
    for path in paths:
        name = None
        pin = None
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "signals": set(), "class": ""}
            elif words[0] == "VIA" and name is None:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, via, pin):
                name = None if words[1] == name else name
                via = None if words[1] == via else via
                pin = None
            elif name and not pin and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["signals"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["signals"].discard(pin)
    for master in masters.values():
        master["block"] = master["class"].startswith("BLOCK")
        master["filler"] = master["class"] == "CORE SPACER"
        master["physical"] = not master["signals"]
    return masters, vias


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    layout = {"components": {}, "unplaced": [], "pins": {}, "blockages": [], "rows": [], "nets": {}, "vias": {},
              "wire_layers": collections.Counter(), "special_layers": collections.Counter()}
    section = None
    statement = []
    declared = {}
    found = collections.Counter()
    ended = False
    with opener(path, "rt") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y, count = float(words[3]), float(words[4]), int(words[7])
                    layout["rows"].append((x, y, count, float(words[11])))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ValueError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(layout, section, statement)
            found[section] += 1
            statement = []

    # A DEF cut short, or a section that lost statements, is not read as a smaller layout.
    if not ended:
        raise ValueError(f"{path} stops before END DESIGN" + (f", inside {section}" if section else ""))
    for name, count in declared.items():
        if found[name] != count:
            raise ValueError(f"{path}: {name} declares {count} items, {found[name]} were read")
    if "units" not in layout or "die" not in layout:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return layout


def routing_of(words, start):
    """Layers of the wires and names of the vias in a net's routing."""
    layers, vias = [], []
    for at in range(start, len(words) - 1):
        if words[at] in ("ROUTED", "NEW", "FIXED", "COVER"):
            layers.append(words[at + 1])
        elif words[at] == ")" and re.match(r"^[A-Za-z]\w*$", words[at + 1]):
            if words[at + 1] not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                vias.append(words[at + 1])
    return layers, vias


def parse_statement(layout, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        if "(" in words:
            at = words.index("(")
            layout["components"][name] = (master, float(words[at + 1]), float(words[at + 2]), words[at + 4])
        else:
            layout["unplaced"].append(name)
    elif section == "PINS":
        name = unescape(words[1])
        layers = {words[at + 1] for at, word in enumerate(words) if word == "LAYER"}
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]))
        net = words[words.index("NET") + 1] if "NET" in words else None
        layout["pins"][name] = (layers, place, unescape(net) if net else None)
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words and "+" not in words[:4]:
            at = words.index("RECT")
            layout["blockages"].append(tuple(float(words[at + i]) for i in (2, 3, 6, 7)))
    elif section == "VIAS":
        layers = set()
        for at, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[at + 1:at + 4])
            elif word == "RECT":
                layers.add(words[at + 1])
        layout["vias"][words[1]] = layers
    elif section == "NETS":
        name = unescape(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        layout["nets"][name] = pins
        layers, vias = routing_of(words, index)
        layout["wire_layers"].update(layers + vias)
    elif section == "SPECIALNETS":
        layers, vias = routing_of(words, 2)
        layout["special_layers"].update(layers + vias)


def read_chains(path):
    """The stitch record: chain, clock, count, the lane chain it runs through, if any, and its own flops."""
    chains = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4:
            raise ValueError(f"{path}: unparsed line {line[:60]!r}")
        count = int(words[3])
        names = words[4:]
        through = unescape(names.pop(0)) if len(names) == count + 1 else None
        if len(names) != count:
            raise ValueError(f"{path}: chain {words[1]} lists {len(names)} flops for a count of {count}")
        if int(words[1]) in chains:
            raise ValueError(f"{path}: chain {words[1]} is recorded twice")
        chains[int(words[1])] = {"clock": words[2], "count": count, "through": through,
                                 "members": [unescape(name) for name in names]}
    return chains


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def covered(box, rectangles):
    """Whether the union of the rectangles covers the box (by sampling a fine grid)."""
    x1, y1, x2, y2 = box
    steps = 12
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x1 + (x2 - x1) * (i + 0.5) / (steps + 1)
            y = y1 + (y2 - y1) * (j + 0.5) / (steps + 1)
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def metal(layer):
    match = METAL.match(layer)
    return int(match.group(1)) if match else 0


def core_of(layout, settings, level):
    """Die and core in um; the core is inset by the level's margin, snapped to rows in the top."""
    unit = layout["units"]
    die = [value / unit for value in layout["die"]]
    if level == "lane":
        margin = float(settings["LANE_MARGIN"])
    else:
        margin = round(float(settings["CORE_MARGIN"]) / ROW_HEIGHT) * ROW_HEIGHT
    return die, [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]


def lane_fits(width, height, settings):
    """Whether three lanes fit across the top's frozen core, and two of them above each other with the spine."""
    top_width, top_height = (float(value) for value in settings["CORE_SIZE"].split())
    spine = float(settings["SPINE_HEIGHT"])
    return 3 * width <= top_width + PLACE_TOLERANCE and 2 * height + spine <= top_height + PLACE_TOLERANCE


def placed_boxes(layout, masters):
    """Box of every placed instance in um."""
    unit = layout["units"]
    boxes = {}
    for name, (master, x, y, orient) in layout["components"].items():
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / unit, y / unit, x / unit + width, y / unit + height)
    return boxes


def pin_side(place, die, unit):
    x, y = place[0] / unit, place[1] / unit
    edge = {abs(x - die[0]): "west", abs(x - die[2]): "east", abs(y - die[1]): "south", abs(y - die[3]): "north"}
    return edge[min(edge)] if min(edge) < 1.0 else "inside"


def check_pins(layout, settings, level, die, check, macros=None):
    supply = LEVELS[level]["supply_layer"]
    routing = [f"M{index}" for index in range(metal(settings["MIN_ROUTING_LAYER"]),
                                              metal(settings["MAX_ROUTING_LAYER"]) + 1)]
    # Pin windows along each edge: the lane's lie 2 um clear of the two stores beside its pin edge, the
    # top's 5 um from the corners.
    if level == "lane":
        stores = {layout["components"][name][0]: box for name, box in macros.items()}
        windows = {"south": (stores["fakeregfile_128x64"][2] + LANE_PIN_CLEARANCE,
                             stores["fakeregfile_64x64"][0] - LANE_PIN_CLEARANCE)}
    else:
        windows = {"south": (die[0] + TOP_PIN_CORNER, die[2] - TOP_PIN_CORNER),
                   "north": (die[0] + TOP_PIN_CORNER, die[2] - TOP_PIN_CORNER),
                   "west": (die[1] + TOP_PIN_CORNER, die[3] - TOP_PIN_CORNER),
                   "east": (die[1] + TOP_PIN_CORNER, die[3] - TOP_PIN_CORNER)}

    # ports present, so that an empty pin list is not a pass
    for name in ("VDD", "VSS"):
        check.expect(name in layout["pins"], f"no supply pin {name}")
    signals = [name for name in layout["pins"] if name not in ("VDD", "VSS")]
    check.expect(signals, "no signal pins")
    if level == "top":
        for prefix in TOP_EDGES:
            check.expect(any(name.startswith(prefix) for name in signals), f"no pin named {prefix}*")

    for name, (layers, place, _) in layout["pins"].items():
        if name in ("VDD", "VSS"):
            check.expect(layers == {supply}, f"supply pin {name} on {'/'.join(sorted(layers))}, wanted {supply}")
            continue
        if level == "lane":
            rule = ("south", routing)
        else:
            rule = next((rule for prefix, rule in TOP_EDGES.items() if name.startswith(prefix)), None)
        if not check.expect(rule is not None and place is not None, f"pin {name} has no rule or place"):
            continue
        side = pin_side(place, die, layout["units"])
        check.expect(side == rule[0] and len(layers) == 1 and layers <= set(rule[1]),
                     f"pin {name} on the {side} edge on {'/'.join(sorted(layers))}, "
                     f"wanted {rule[0]} on {'/'.join(rule[1])}")
        along = place[0] / layout["units"] if side in ("south", "north") else place[1] / layout["units"]
        low, high = windows.get(side, (None, None))
        check.expect(low is None or low - PLACE_TOLERANCE <= along <= high + PLACE_TOLERANCE,
                     f"pin {name} at {along:.3f} um along the {side} edge, outside its window {low:.3f} to {high:.3f}")


def check_keepouts(macros, cells, layout, settings, core, check):
    """No cell or row over a macro; the calibration row's gaps are pin channels or blocked."""
    unit = layout["units"]
    row_boxes = [(r[0] / unit, r[1] / unit, (r[0] + r[2] * r[3]) / unit, r[1] / unit + ROW_HEIGHT)
                 for r in layout["rows"]]
    for name, box in macros.items():
        inside = [cell for cell, cell_box in cells.items() if overlaps(box, cell_box)]
        check.expect(not inside, f"cells over {name}: {inside[:3]}")
        check.expect(not any(overlaps(box, row) for row in row_boxes), f"rows run into {name}")

    tables = sorted((name for name in macros if layout["components"][name][0] == "fakeram_256x64"),
                    key=lambda name: macros[name][0])
    if not tables:
        return
    blockages = [tuple(value / unit for value in box) for box in layout["blockages"]]
    orients = {name: layout["components"][name][3] for name in tables}
    channel_min, channel_max = float(settings["PIN_CHANNEL_MIN"]), float(settings["PIN_CHANNEL_MAX"])
    bottom = min(macros[name][1] for name in tables)
    neighbours = [("the west core edge", core[0], core[0])]
    neighbours += [(name, macros[name][0], macros[name][2]) for name in tables]
    neighbours.append(("the east core edge", core[2], core[2]))
    channels = 0
    for (left, _, left_edge), (right, right_edge, _) in zip(neighbours, neighbours[1:]):
        gap = (left_edge, bottom, right_edge, core[3])
        width = right_edge - left_edge
        facing = orients.get(left) == "FN" and orients.get(right) == "N"
        if facing:
            channels += 1
            check.expect(channel_min - 0.01 <= width <= channel_max + 0.01,
                         f"pin channel {left} to {right} is {width:.2f} um wide")
        if width < 0.01 or (not facing and width >= float(settings["ROW_MIN_WIDTH"])):
            continue
        check.expect(covered(gap, blockages), f"gap {left} to {right} ({width:.2f} um) has no full placement blockage")
        check.expect(not any(overlaps(gap, row) for row in row_boxes), f"rows run into the gap {left} to {right}")
        inside = [cell for cell, box in cells.items() if overlaps(gap, box)]
        check.expect(not inside, f"{len(inside)} cells in the gap {left} to {right}, such as {inside[:3]}")
    check.expect(channels == 2, f"{channels} facing pairs of calibration tables, expected 2")


def check_lane_macros(macros, layout, core, check):
    """Tables in a row against the outer edge as two facing pairs, stores against the spine edge."""
    components = layout["components"]
    for name, box in sorted(macros.items()):
        master, orient = components[name][0], components[name][3]
        check.expect(orient in ("N", "FN"), f"{name} is {orient}, only R0 and MY are allowed")
        if master == "fakeram_256x64":
            check.expect(0 <= core[3] - box[3] < ROW_HEIGHT, f"{name} does not stand against the outer core edge")
        else:
            check.expect(0 <= box[1] - core[1] < ROW_HEIGHT, f"{name} does not stand against the spine edge")
    tables = sorted((name for name in macros if components[name][0] == "fakeram_256x64"),
                    key=lambda name: macros[name][0])
    pattern = [components[name][3] for name in tables]
    check.expect(pattern == ["FN", "N", "FN", "N"], f"calibration tables are {' '.join(pattern)} from west to east, "
                 "wanted two facing pairs FN N FN N")


def check_lanes(macros, layout, masters, settings, core, check):
    """Lanes 0 to 2 north (R0) and 3 to 5 south (MX), abutting each other and the outer core edges."""
    width, height = masters["lane"]["size"]
    check.expect(lane_fits(width, height, settings), f"lanes of {width:.3f} x {height:.3f} um do not fit the core "
                 f"{settings['CORE_SIZE']} um three across and two above each other with the spine")
    spine = core[3] - core[1] - 2 * height
    check.expect(spine >= float(settings["SPINE_HEIGHT"]) - PLACE_TOLERANCE,
                 f"the lanes leave a spine of {spine:.2f} um, planned {settings['SPINE_HEIGHT']}")
    for index in range(LANES):
        name = f"u_lane{index}"
        if not check.expect(name in macros, f"{name} is missing"):
            continue
        x = core[0] + (index % 3) * width
        y = core[3] - height if index < 3 else core[1]
        orient = "N" if index < 3 else "FS"
        box = macros[name]
        check.expect(abs(box[0] - x) < PLACE_TOLERANCE and abs(box[1] - y) < PLACE_TOLERANCE,
                     f"{name} at ({box[0]:.3f}, {box[1]:.3f}), wanted ({x:.3f}, {y:.3f})")
        check.expect(layout["components"][name][3] == orient,
                     f"{name} is {layout['components'][name][3]}, wanted {orient} ({'R0' if index < 3 else 'MX'})")


def check_layers(layout, vias, settings, level, check):
    highest = LEVELS[level]["highest_layer"]
    low, high = metal(settings["MIN_ROUTING_LAYER"]), metal(settings["MAX_ROUTING_LAYER"])
    check.expect(1 <= low <= high <= highest, f"routing layers {settings['MIN_ROUTING_LAYER']} to "
                 f"{settings['MAX_ROUTING_LAYER']} are outside M1 to M{highest}")
    all_vias = dict(vias, **layout["vias"])

    def highest_used(names):
        used = collections.Counter()
        for name, count in names.items():
            if not check.expect(name.startswith("M") or name in all_vias, f"via {name} is in no LEF or the DEF"):
                continue
            for layer in all_vias.get(name, {name}):
                if metal(layer):
                    used[layer] += count
        return used

    wires = highest_used(layout["wire_layers"])
    above = {layer: count for layer, count in wires.items() if metal(layer) > high}
    check.expect(not above, f"signal wires above {settings['MAX_ROUTING_LAYER']}: {above}")
    supply = highest_used(layout["special_layers"])
    above = {layer: count for layer, count in supply.items() if metal(layer) > highest}
    check.expect(not above, f"supply wires above M{highest}: {above}")
    for name, (layers, _, _) in layout["pins"].items():
        if name not in ("VDD", "VSS"):
            check.expect(all(metal(layer) <= high for layer in layers), f"pin {name} on {'/'.join(sorted(layers))}")
    top_wire = max(wires, key=metal) if wires else "none (not routed)"
    print(f"routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
          f"highest signal wire {top_wire}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--settings", default="flow/config.mk")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        settings = read_settings(arguments.settings, level)
        masters, vias = read_lef(layout_lefs(settings))
        layout = read_def(arguments.def_file)
        recorded = read_chains(os.path.join(settings["BUILD_DIR"], "scan_chains.txt"))
        lane_chains = recorded
        if level == "top":
            lane_chains = read_chains(os.path.join(settings["LANE_BUILD_DIR"], "scan_chains.txt"))
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    check = Checker()
    unknown = sorted({item[0] for item in layout["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL masters in no LEF: {' '.join(unknown)}")
        return 1
    check.expect(not layout["unplaced"],
                 f"{len(layout['unplaced'])} instances unplaced, such as {layout['unplaced'][:3]}")

    # Outline
    die, core = core_of(layout, settings, level)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if level == "top":
        aspect = core_width / core_height
        target_aspect = float(settings["CORE_ASPECT_RATIO"])
        check.expect(abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                     f"core aspect ratio {aspect:.3f}, planned {target_aspect}")
        frozen = [float(value) for value in settings["CORE_SIZE"].split()]
        check.expect(not frozen or max(abs(frozen[0] - core_width), abs(frozen[1] - core_height)) < PLACE_TOLERANCE,
                     f"core {core_width:.3f} x {core_height:.3f} um, frozen at {settings['CORE_SIZE']}")
    else:
        check.expect(lane_fits(die[2] - die[0], die[3] - die[1], settings),
                     f"a lane of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um does not fit the top's core "
                     f"{settings['CORE_SIZE']} um three across and two above each other with the spine")

    # Utilization: all of the core, and the cells' density in the rows that are left to them
    boxes = placed_boxes(layout, masters)
    components = layout["components"]
    macros = {name: box for name, box in boxes.items() if masters[components[name][0]]["block"]}
    cells = {name: box for name, box in boxes.items() if name not in macros}
    area = {name: (box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items()}
    cell_area = sum(area[name] for name in cells if not masters[components[name][0]]["filler"])
    macro_area = sum(area[name] for name in macros)
    row_area = sum(row[2] * row[3] for row in layout["rows"]) / layout["units"] * ROW_HEIGHT
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    density = 100 * cell_area / row_area
    check.expect(density <= DENSITY_LIMIT, f"cells fill {density:.1f}% of the rows, limit {DENSITY_LIMIT}%")
    print(f"{level}: core {core_width:.3f} x {core_height:.3f} um, cells {cell_area:.0f} um2, "
          f"blocks {macro_area:.0f} um2, utilization {utilization:.1f}%, cells in rows {density:.1f}%")

    # Blocks: count, place and orientation, keep-outs
    counts = collections.Counter(components[name][0] for name in macros)
    check.expect(counts == collections.Counter(LEVELS[level]["blocks"]),
                 f"blocks {dict(counts)}, expected {LEVELS[level]['blocks']}")
    if level == "lane":
        check_lane_macros(macros, layout, core, check)
    else:
        check_lanes(macros, layout, masters, settings, core, check)
    check_keepouts(macros, cells, layout, settings, core, check)

    check_pins(layout, settings, level, die, check, macros)
    check_layers(layout, vias, settings, level, check)
    check_chains(layout, masters, settings, level, recorded, lane_chains, check)

    for failure in check.failures:
        print("FAIL", failure)
    print(f"floorplan check of the {level}: {len(check.failures)} failures")
    return 1 if check.failures else 0


def check_chains(layout, masters, settings, level, recorded, lane_chains, check):
    components = layout["components"]
    net_of = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            net_of[pin] = net
    port_net = {name: item[2] for name, item in layout["pins"].items()}

    def source(net):
        """The port or register behind buffers, inverters and clock gates."""
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for inst, pin in layout["nets"].get(net, []):
                if inst == "PIN":
                    if pin in layout["pins"] and not pin.startswith(("m_axis", "s_axis_tready", "scan_out")):
                        return ("port", pin)
                elif pin in masters[components[inst][0]]["outputs"]:
                    driver = inst
            if driver is None:
                return None
            master = components[driver][0]
            if BUFFERING.match(master):
                net = net_of.get((driver, "A"))
            elif CLOCK_GATE.match(master):
                net = net_of.get((driver, "CLK"))
            else:
                return ("inst", driver)
        return None

    def clock(inst, pin="CLK"):
        found = source(net_of.get((inst, pin)))
        return found[1] if found and found[0] == "port" else None

    flops = {name for name, item in components.items() if SCAN_FLOP.match(item[0])}
    lanes = {name for name, item in components.items() if item[0] == "lane"}
    lane_clock = {chain["clock"] for chain in lane_chains.values()}
    if level == "top":
        check.expect(len(lane_chains) == int(settings["LANE_SCAN_CHAINS"]) and len(lane_clock) == 1,
                     f"the lane's stitch record has {len(lane_chains)} chains on {sorted(lane_clock)}")
    lane_clock = min(lane_clock) if lane_clock else None

    def reach(net):
        """Scan entries (a flop's SI or a lane's scan_in) and ports that a net reaches through buffers."""
        found, ports, nets, seen = [], [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in layout["nets"].get(net, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in flops:
                    found.append((inst, "QN"))
                elif inst in lanes and LANE_SCAN_IN.match(pin):
                    found.append((inst, pin.replace("scan_in", "scan_out")))
                elif pin == "A" and BUFFERING.match(components[inst][0]):
                    nets.append(net_of.get((inst, "Y")))
        return found, ports

    count = int(settings["SCAN_CHAINS"]) if level == "top" else int(settings["LANE_SCAN_CHAINS"])
    in_clk_chains = int(settings["SCAN_IN_CLK_CHAINS"]) if level == "top" else 0
    lane_chain_count = int(settings["LANE_SCAN_CHAINS"])
    chained = set()
    lengths = collections.defaultdict(list)
    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        elements = []
        ends = False
        while net is not None:
            found, ports = reach(net)
            if len(found) != 1 or found[0] in chained or found[0] in elements:
                ends = not found and f"scan_out[{chain}]" in ports
                break
            elements.append(found[0])
            net = net_of.get(found[0])
        if not check.expect(elements and ends,
                            f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
            continue
        chained.update(elements)
        members = [inst for inst, _ in elements if inst in flops]
        through = [(inst, pin) for inst, pin in elements if inst in lanes]
        domains = {clock(flop) for flop in members} | {clock(inst, lane_clock) for inst, _ in through}
        check.expect(len(domains) == 1, f"chain {chain} mixes clocks {sorted(map(str, domains))}")
        domain = sorted(map(str, domains))[0]
        length = len(members)
        for inst, pin in through:
            index = int(LANE_SCAN_OUT.match(pin).group(1))
            if check.expect(index in lane_chains, f"chain {chain} runs through lane chain {index}, "
                            "which the lane's stitch record lacks"):
                length += lane_chains[index]["count"]
        lengths[domain].append(length)

        # Roles in the top: in_clk chains, then one chain through each lane chain, then spine flops alone
        if level == "top":
            lane_index, lane_chain = divmod(chain - in_clk_chains, lane_chain_count)
            if chain < in_clk_chains:
                check.expect(domain == "in_clk" and not through, f"chain {chain} should hold in_clk flops alone")
            elif lane_index < LANES:
                wanted = [(f"u_lane{lane_index}", f"scan_out[{lane_chain}]")]
                check.expect(through == wanted and elements[0] == wanted[0], f"chain {chain} runs through "
                             f"{through}, wanted u_lane{lane_index} chain {lane_chain} first")
            else:
                check.expect(domain == "core_clk" and not through, f"chain {chain} should hold spine flops alone")

        # No chain ends on a synchronizer's first stage
        last = elements[-1][0]
        if last in flops:
            found = source(net_of.get((last, "D")))
            first_stage = found is not None and (
                (found[0] == "port" and found[1] in LEVELS[level]["resets"])
                or (found[0] == "inst" and found[1] in flops and clock(found[1]) != domain))
            check.expect(not first_stage, f"chain {chain} ends on the synchronizer stage {last}")

        # The stitch record agrees with the layout
        record = recorded.get(chain)
        names = " ".join(f"{inst}/{pin}" for inst, pin in through)
        if check.expect(record is not None, f"chain {chain} is not in the stitch record"):
            agrees = record["clock"] == domain and record["members"] == members and (record["through"] or "") == names
            check.expect(agrees, f"chain {chain} differs from the stitch record, which has {record['count']} flops "
                         f"on {record['clock']} {record['through'] or ''}, against {len(members)} on {domain} {names}")
        print(f"chain {chain:2d} {domain}: {length} flops{' through ' + names if names else ''}")

    missing = flops - {inst for inst, _ in chained}
    check.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    if level == "top":
        check.expect(len(lengths.get("in_clk", [])) >= 1, "no chain serves in_clk")
    for domain, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= CHAIN_BALANCE * max(counts),
                     f"chains on {domain} range from {min(counts)} to {max(counts)} flops")


if __name__ == "__main__":
    sys.exit(main())
