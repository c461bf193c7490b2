#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import gzip
import os
import re
import sys

ASPECT_TOLERANCE = 0.02
CHAIN_BALANCE = 0.10
HIGHEST_LAYER = 7
BUFFERING = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
ASYNC_INPUTS = ("core_rst_n", "in_rst_n")
EDGES = {
    "s_axis_": ("west", ("M4", "M6")),
    "m_axis_": ("east", ("M4", "M6")),
    "core_clk": ("south", ("M5", "M7")),
    "in_clk": ("south", ("M5", "M7")),
    "core_rst_n": ("south", ("M5", "M7")),
    "in_rst_n": ("south", ("M5", "M7")),
    "scan_": ("south", ("M5", "M7")),
}


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = os.environ.get(match.group(1), match.group(2).strip())
    return settings


def read_lef(paths):
    """Size and output pins of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    layout = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "special_layers": set()}
    section = None
    statement = []
    with opener(path, "rt") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y, count = float(words[3]), float(words[4]), int(words[7])
                    layout["rows"].append((x, y, count, float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(layout, section, statement)
            statement = []
    return layout


def parse_statement(layout, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        if "(" in words:
            at = words.index("(")
            layout["components"][name] = (master, float(words[at + 1]), float(words[at + 2]), words[at + 4])
    elif section == "PINS":
        name = unescape(words[1])
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]))
        net = words[words.index("NET") + 1] if "NET" in words else None
        layout["pins"][name] = (layer, place, unescape(net) if net else None)
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words and "+" not in words[:4]:
            at = words.index("RECT")
            layout["blockages"].append(tuple(float(words[at + i]) for i in (2, 3, 6, 7)))
    elif section == "NETS":
        name = unescape(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        layout["nets"][name] = pins
    elif section == "SPECIALNETS":
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                layout["special_layers"].add(words[at + 1])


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.mk")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = settings["PLATFORM_DIR"].replace("$(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["VT_FLAVOURS"].split()]
    lefs += [f"{platform}/lef/{memory}.lef" for memory in settings["MEMORY_MASTERS"].split()]
    masters = read_lef(lefs)
    layout = read_def(arguments.def_file)
    unit = layout["units"]
    check = Checker()

    # Outline and utilization
    die = [value / unit for value in layout["die"]]
    rows = layout["rows"]
    margin = round(float(settings["CORE_MARGIN"]) / 0.27) * 0.27
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    target_aspect = float(settings["CORE_ASPECT_RATIO"])
    check.expect(abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                 f"core aspect ratio {aspect:.3f}, planned {target_aspect}")
    boxes = {}
    cell_area = macro_area = 0.0
    for name, (master, x, y, orient) in layout["components"].items():
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / unit, y / unit, x / unit + width, y / unit + height)
        if masters[master]["block"]:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    planned = float(settings["CORE_UTILIZATION"])
    if not settings.get("CORE_SIZE"):
        check.expect(planned - 1 <= utilization <= 75,
                     f"placed utilization {utilization:.1f}% outside {planned - 1:.0f} to 75% (planned start {planned:.0f}%)")
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1f}%")

    # Macros: count, orientation, pin channels and back-to-back sides
    macros = {name: boxes[name] for name, item in layout["components"].items() if masters[item[0]]["block"]}
    orients = {name: layout["components"][name][3] for name in macros}
    check.expect(len(macros) == 36, f"{len(macros)} macros, expected 36")
    for name, orient in sorted(orients.items()):
        check.expect(orient in ("N", "FN"), f"{name} is {orient}, only R0 and MY are allowed")
    blockages = [tuple(value / unit for value in box) for box in layout["blockages"]]
    row_boxes = [(r[0] / unit, r[1] / unit, (r[0] + r[2] * r[3]) / unit, r[1] / unit + 0.27) for r in rows]
    cells = {name: box for name, box in boxes.items() if name not in macros}
    channel_min, channel_max = float(settings["PIN_CHANNEL_MIN"]), float(settings["PIN_CHANNEL_MAX"])
    channels = 0
    by_row = collections.defaultdict(list)
    for name, box in macros.items():
        if layout["components"][name][0] == "fakeram_256x64":
            by_row[round(box[1], 3)].append(name)
    for names in by_row.values():
        names.sort(key=lambda name: macros[name][0])
        for left, right in zip(names, names[1:]):
            gap = (macros[left][2], macros[left][1], macros[right][0], macros[left][3])
            width = gap[2] - gap[0]
            facing = orients[left] == "FN" and orients[right] == "N"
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
    check.expect(channels == 12, f"{channels} facing pairs of calibration tables, expected 12")
    for name, box in macros.items():
        inside = [cell for cell, cell_box in cells.items() if overlaps(box, cell_box)]
        check.expect(not inside, f"cells over {name}: {inside[:3]}")

    # Pin sides and layers
    for name, (layer, place, _) in layout["pins"].items():
        if name in ("VDD", "VSS"):
            check.expect(layer == "M7", f"supply pin {name} on {layer}")
            continue
        rule = next((rule for prefix, rule in EDGES.items() if name.startswith(prefix)), None)
        if not check.expect(rule is not None and place is not None, f"pin {name} has no rule or place"):
            continue
        x, y = place[0] / unit, place[1] / unit
        edge = {abs(x - die[0]): "west", abs(x - die[2]): "east", abs(y - die[1]): "south", abs(y - die[3]): "north"}
        side = edge[min(edge)] if min(edge) < 1.0 else "inside"
        check.expect(side == rule[0] and layer in rule[1], f"pin {name} on the {side} edge on {layer}, wanted {rule[0]} on {'/'.join(rule[1])}")

    # Routing layers
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check.expect(1 <= int(settings[key].lstrip("M")) <= HIGHEST_LAYER, f"{key} = {settings[key]} is outside M1 to M7")
    for layer in layout["special_layers"]:
        check.expect(not layer.startswith("M") or int(layer[1:]) <= HIGHEST_LAYER, f"supply wires on {layer}")
    for name, (layer, _, _) in layout["pins"].items():
        check.expect(layer is None or int(layer[1:]) <= HIGHEST_LAYER, f"pin {name} on {layer}")

    check_chains(layout, masters, settings, check)

    for failure in check.failures:
        print("FAIL", failure)
    print(f"floorplan check: {len(check.failures)} failures")
    return 1 if check.failures else 0


def check_chains(layout, masters, settings, check):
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

    def clock(flop):
        found = source(net_of.get((flop, "CLK")))
        return found[1] if found and found[0] == "port" else None

    flops = {name for name, item in components.items() if SCAN_FLOP.match(item[0]) and not name.startswith("spare_")}

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found, ports, nets = [], [], [net]
        while nets:
            for inst, pin in layout["nets"].get(nets.pop(), []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and BUFFERING.match(components[inst][0]):
                    nets.append(net_of.get((inst, "Y")))
        return found, ports

    count = int(settings["SCAN_CHAINS"])
    chained = set()
    lengths = collections.defaultdict(list)
    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        ends = False
        while net is not None:
            found, ports = reach(net)
            if len(found) != 1 or found[0] in chained or found[0] in members:
                ends = not found and f"scan_out[{chain}]" in ports
                break
            members.append(found[0])
            net = net_of.get((found[0], "QN"))
        if not check.expect(members and ends, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
            continue
        chained.update(members)
        domains = {clock(flop) for flop in members}
        check.expect(len(domains) == 1, f"chain {chain} mixes clocks {sorted(map(str, domains))}")
        domain = domains.pop()
        lengths[domain].append(len(members))
        last = members[-1]
        found = source(net_of.get((last, "D")))
        first_stage = found is not None and (
            (found[0] == "port" and found[1] in ASYNC_INPUTS)
            or (found[0] == "inst" and found[1] in flops and clock(found[1]) != domain))
        check.expect(not first_stage, f"chain {chain} ends on the synchronizer stage {last}")
        print(f"chain {chain:2d} {domain}: {len(members)} flops")
    missing = flops - chained
    check.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    check.expect(len(lengths.get("in_clk", [])) >= 1, "no chain serves in_clk")
    for domain, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= CHAIN_BALANCE * max(counts),
                     f"chains on {domain} range from {min(counts)} to {max(counts)} flops")


if __name__ == "__main__":
    sys.exit(main())
