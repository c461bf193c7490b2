#!/usr/bin/env python3
"""Sanity checks of the estimator's hand-off views against its routed DEF."""
import bisect
import os
import re
import sys

DESIGN = "aoa_estimator"
CORNERS = ("slow", "typical", "fast")
MODES = {"func": (833.0, 1000.0, "0"), "shift": (10000.0, 10000.0, "1")}
CLOCKS = ("core_clk", "in_clk")
# Input slew (ps) and load (fF) at which the corners' clock-to-output delays are compared
SAMPLE_SLEW = 20.0
SAMPLE_LOAD = 4.0


# Port timing expected in the timing model, from the constraints: the clock of each port's budget
def expected_arcs(name, direction):
    if name in CLOCKS:
        return {(name, "minimum_period"), (name, "min_pulse_width"), ("", "min_clock_tree_path"),
                ("", "max_clock_tree_path")}
    if name in ("core_rst_n", "in_rst_n"):
        # bounded to a core period from the pin, with no hold check
        return {(clock, "setup_rising") for clock in CLOCKS}
    if name == "scan_en":
        return {(clock, check) for clock in CLOCKS for check in ("setup_rising", "hold_rising")}
    in_clk_ports = name.startswith("s_axis_") or name in ("scan_in[0]", "scan_out[0]")
    clock = "in_clk" if in_clk_ports else "core_clk"
    if direction == "output":
        return {(clock, "rising_edge")}
    return {(clock, "setup_rising"), (clock, "hold_rising")}


# Routed DEF: die and pins
def read_def(path):
    pins = {}
    die = None
    in_pins = False
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[0] == "-":
            name = words[1]
            direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else ""
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            pins[name] = {"direction": direction, "use": use, "layers": [], "places": []}
        elif in_pins and name and "LAYER" in words:
            pins[name]["layers"].append(words[words.index("LAYER") + 1])
        elif in_pins and name and ("FIXED" in words or "PLACED" in words):
            at = words.index("(")
            pins[name]["places"].append((int(words[at + 1]), int(words[at + 2])))
    return die, pins


# LEF abstract: size, pins with their shapes, obstruction layers
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    in_obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": "", "use": "", "shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin:
            box = [float(word) for word in words[1:5]]
            macro["pins"][pin]["shapes"].append((layer, box))
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
    return macro


def side(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def check_lef(lef, die, def_pins, failures):
    micron = 1000.0
    width = (die[2] - die[0]) / micron
    height = (die[3] - die[1]) / micron
    if lef["size"] is None or abs(lef["size"][0] - width) > 1e-3 or abs(lef["size"][1] - height) > 1e-3:
        failures.append(f"LEF size {lef['size']} is not the die's {width} x {height}")
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    if missing or extra:
        failures.append(f"LEF pins differ from the DEF's: missing {missing[:5]}, extra {extra[:5]}")
    sides = {}
    for name, pin in def_pins.items():
        if name not in lef["pins"]:
            continue
        shapes = lef["pins"][name]["shapes"]
        if pin["use"] in ("POWER", "GROUND"):
            if lef["pins"][name]["use"] != pin["use"]:
                failures.append(f"LEF supply pin {name} has USE {lef['pins'][name]['use']}")
            if not shapes or {layer for layer, _ in shapes} != {"M7"}:
                failures.append(f"LEF supply pin {name} is not on M7 alone")
            if len(shapes) != len(pin["layers"]):
                failures.append(f"LEF supply pin {name} has {len(shapes)} shapes, the DEF {len(pin['layers'])}")
            continue
        if len(shapes) != 1 or len(pin["places"]) != 1:
            failures.append(f"{name}: {len(shapes)} LEF shapes, {len(pin['places'])} DEF placements")
            continue
        layer, box = shapes[0]
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        def_x, def_y = (value / micron for value in pin["places"][0])
        def_side = side(def_x, def_y, width, height)
        lef_side = side(x, y, width, height)
        sides[def_side] = sides.get(def_side, 0) + 1
        if layer != pin["layers"][0] or lef_side != def_side or abs(x - def_x) > 1e-3 or abs(y - def_y) > 1e-3:
            failures.append(f"{name}: LEF {layer} {lef_side} ({x:.3f}, {y:.3f}), "
                            f"DEF {pin['layers'][0]} {def_side} ({def_x:.3f}, {def_y:.3f})")
        if lef["pins"][name]["direction"] != pin["direction"]:
            failures.append(f"{name}: LEF direction {lef['pins'][name]['direction']}, DEF {pin['direction']}")
    for layer in ("M1", "M7"):
        if layer not in lef["obstructions"]:
            failures.append(f"LEF has no obstruction on {layer}")
    for layer in ("M8", "M9"):
        if layer in lef["obstructions"]:
            failures.append(f"LEF obstructs {layer}, which the SoC grid needs")
    print(f"LEF: {len(lef['pins'])} pins, signal pins by side "
          + ", ".join(f"{key} {value}" for key, value in sorted(sides.items()))
          + f", obstructions on {', '.join(sorted(lef['obstructions']))}")


# Liberty: a small parser of groups and attributes
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(outermost=False):
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                body["attributes"][name] = " ".join(value)
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["arguments"] = arguments
                    body["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body["attributes"][name] = arguments
            else:
                raise ValueError(f"{path}: {name} {tokens[position]} is neither an attribute nor a group")
        if not outermost:
            raise ValueError(f"{path}: the file ends inside a group")
        return body

    try:
        groups = group(outermost=True)["groups"]
    except IndexError:
        raise ValueError(f"{path}: the file ends inside a statement") from None
    if len(groups) != 1 or groups[0]["kind"] != "library":
        raise ValueError(f"{path}: {len(groups)} groups at the top, not one library")
    return groups[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace('"', "").split(",") if item.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


def table_value(table, templates, point):
    template = templates.get(table["arguments"][0], {})
    variables = [template.get("variable_1", ""), template.get("variable_2", "")]
    axes = [numbers(table["attributes"].get(key, template.get(key, "0")))
            for key in ("index_1", "index_2")]
    rows = table["attributes"]["values"]
    grid = [numbers(row) for row in rows] if isinstance(rows, list) else [numbers(rows)]
    if len(grid) == 1 and len(axes[0]) > 1:
        grid = [[value] for value in grid[0]]
    coordinates = [point.get(variable, 0.0) for variable in variables]
    column = [interpolate(axes[1], row, coordinates[1]) if len(row) > 1 else row[0] for row in grid]
    return interpolate(axes[0], column, coordinates[0])


def liberty_cell(path):
    library = parse_liberty(path)
    templates = {group["arguments"][0]: group["attributes"]
                 for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                pins[child["arguments"][0]] = child
            elif child["kind"] == "bus":
                collect(child)

    collect(cells[0])
    return library, templates, cells[0], pins


def minimum_period(pin):
    for timing in pin["groups"]:
        if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "minimum_period":
            for table in timing["groups"]:
                if table["kind"] == "rise_constraint":
                    return numbers(table["attributes"]["values"])[0]
    return None


def clock_to_output(pin, templates):
    point = {"input_net_transition": SAMPLE_SLEW, "total_output_net_capacitance": SAMPLE_LOAD}
    delays = []
    for timing in pin["groups"]:
        if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "rising_edge":
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    delays.append(table_value(table, templates, point))
    return max(delays) if delays else None


def check_liberty(path, corner, def_pins, failures):
    library, templates, cell, pins = liberty_cell(path)
    if library["arguments"] != [f"{DESIGN}_{corner}"] or cell["arguments"] != [DESIGN]:
        failures.append(f"{path}: library {library['arguments']}, cell {cell['arguments']}")
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    if missing or extra:
        failures.append(f"{path}: pins differ from the DEF's: missing {missing[:5]}, extra {extra[:5]}")
    supplies = {group["arguments"][0] for group in cell["groups"] if group["kind"] == "pg_pin"}
    if supplies != {"VDD", "VSS"}:
        failures.append(f"{path}: supply pins {sorted(supplies)}")
    wrong = []
    for name in sorted(set(signals) & set(pins)):
        pin = pins[name]
        direction = pin["attributes"].get("direction", "")
        is_clock = pin["attributes"].get("clock", "false") == "true"
        arcs = {(timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""))
                for timing in pin["groups"] if timing["kind"] == "timing"}
        expected = expected_arcs(name, direction)
        if direction != signals[name]["direction"] or is_clock != (name in CLOCKS) or arcs != expected:
            wrong.append(f"{name} ({direction}{', clock' if is_clock else ''}: {sorted(arcs)})")
    if wrong:
        failures.append(f"{path}: {len(wrong)} pins without their expected arcs, first {wrong[0]}")
    delays = {name: clock_to_output(pins[name], templates)
              for name in sorted(set(signals) & set(pins)) if signals[name]["direction"] == "output"}
    for clock in CLOCKS:
        if clock in pins:
            delays[clock] = minimum_period(pins[clock])
    return library["attributes"], delays


# Corners: every output's clock-to-output and each clock's minimum period must be smallest in the fast view
# and largest in the slow one. A view written with another corner loaded takes that corner's figures.
def check_corners(delays, failures):
    names = sorted(delays["slow"])
    ordered = 0
    for name in names:
        kind = "minimum period" if name in CLOCKS else "clock-to-output"
        values = [delays[corner].get(name) for corner in CORNERS]
        if None in values:
            failures.append(f"{name}: no {kind} at {CORNERS[values.index(None)]}")
        elif values[2] < values[1] < values[0]:
            ordered += 1
        else:
            failures.append(f"{name}: {kind} slow {values[0]:.1f}, typical {values[1]:.1f}, "
                            f"fast {values[2]:.1f} ps are not in corner order")
    for name in CLOCKS + ("m_axis_tvalid", "m_axis_tdata[0]", "s_axis_tready", "scan_out[0]"):
        if name in delays["slow"] and None not in [delays[corner].get(name) for corner in CORNERS]:
            kind = "minimum period" if name in CLOCKS else "clock-to-output"
            print(f"{kind} {name}: " + ", ".join(f"{corner} {delays[corner][name]:.1f} ps" for corner in CORNERS))
    print(f"Liberty: {ordered} of {len(names)} outputs and clocks in corner order "
          f"(clock-to-output at slew {SAMPLE_SLEW:g} ps, load {SAMPLE_LOAD:g} fF)")


def check_netlist(path, failures):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\w+)", text, flags=re.M)
    lanes = re.findall(r"^\s*lane\s+(\S+)\s*\(", text, flags=re.M)
    if sorted(modules) != ["aoa_estimator", "lane"] or len(lanes) != 6:
        failures.append(f"{path}: modules {modules}, {len(lanes)} lane instances")


# SPEF: design, nets and their total capacitance in pF
CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


def read_spef(path):
    name = None
    unit = None
    nets = 0
    ends = 0
    total = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                name = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*END"):
                ends += 1
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT")
    if ends != nets:
        raise ValueError(f"{path}: {nets} nets begin and {ends} end")
    return name, nets, total * unit


def check_spef(path, design, failures):
    name, nets, capacitance = read_spef(path)
    if name != design or nets == 0 or capacitance <= 0:
        failures.append(f"{path}: design {name}, {nets} nets, {capacitance:.3f} pF")
    return capacitance


def check_sdc(path, mode, failures):
    text = open(path).read()
    core_period, in_period, scan_enable = MODES[mode]
    for clock, period in (("core_clk", core_period), ("in_clk", in_period)):
        found = re.search(rf"create_clock -name {clock} -period ([\d.]+)", text)
        if not found or abs(float(found.group(1)) - period) > 1e-3:
            failures.append(f"{path}: {clock} is not a clock of {period} ps")
    if f"set_case_analysis {scan_enable} [get_ports {{scan_en}}]" not in text:
        failures.append(f"{path}: scan_en is not held at {scan_enable}")


def check_gds(path, failures):
    with open(path, "rb") as stream:
        head = stream.read(4)
        stream.seek(-4, os.SEEK_END)
        tail = stream.read(4)
    # a stream opens with a HEADER record of six bytes and closes with an ENDLIB record of four
    if head != b"\x00\x06\x00\x02" or tail != b"\x00\x04\x04\x00":
        failures.append(f"{path}: not a whole GDSII stream (first bytes {head.hex()}, last {tail.hex()})")


# Parasitics against those that signed off: each level's SPEF must hold as much capacitance as sign-off's
# extraction of that level, the same for every corner, since the kit's extraction has one RC corner.
def check_parasitics(capacitances, signoff_folders, failures):
    extraction = {"slow": "SS", "typical": "TT", "fast": "FF"}
    for design, signoff in zip((DESIGN, "lane"), signoff_folders):
        for corner in CORNERS:
            if (design, corner) not in capacitances:
                continue
            path = os.path.join(signoff, "parasitics", f"{extraction[corner]}.spef")
            _, _, signed = read_spef(path)
            ratio = capacitances[design, corner] / signed
            print(f"SPEF {design} {corner}: {capacitances[design, corner]:.2f} pF, "
                  f"sign-off {signed:.2f} pF, ratio {ratio:.3f}")
            if abs(ratio - 1.0) > 1e-3:
                failures.append(f"{design} {corner} parasitics hold {ratio:.3f} times sign-off's capacitance")


def main(arguments):
    if len(arguments) not in (2, 4):
        sys.exit("usage: check_handoff.py HANDOFF_DIR TOP_DEF [TOP_SIGNOFF LANE_SIGNOFF]")
    folder, def_path = arguments[:2]
    failures = []

    def view(name):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing or empty: {path}")
            return None
        return path

    # A view that cannot be read fails the check, as does one that is missing.
    def guarded(path, check, *more):
        try:
            return check(path, *more)
        except (OSError, ValueError, KeyError, IndexError, TypeError, UnicodeDecodeError) as error:
            failures.append(f"cannot read {path}: {error!r}")
            return None

    design_pins = guarded(def_path, read_def)
    if not design_pins or design_pins[0] is None or not design_pins[1]:
        failures.append(f"no die or pins in {def_path}")
        design_pins = None
    die, def_pins = design_pins or (None, {})
    path = view(f"{DESIGN}.gds")
    if path:
        guarded(path, check_gds, failures)
    path = view(f"{DESIGN}.lef")
    if path and design_pins:
        guarded(path, lambda lef: check_lef(read_lef(lef), die, def_pins, failures))
    path = view(f"{DESIGN}.v")
    if path:
        guarded(path, check_netlist, failures)

    delays = {}
    conditions = {}
    capacitances = {}
    for corner in CORNERS:
        path = view(f"{DESIGN}_{corner}.lib")
        if path and design_pins:
            found = guarded(path, check_liberty, corner, def_pins, failures)
            if found:
                conditions[corner], delays[corner] = found
        for design in (DESIGN, "lane"):
            path = view(f"{design}_{corner}.spef")
            if path:
                capacitance = guarded(path, check_spef, design, failures)
                if capacitance:
                    capacitances[design, corner] = capacitance
    if len(delays) == len(CORNERS):
        voltages = [float(conditions[corner].get("nom_voltage", "0")) for corner in CORNERS]
        if not voltages[0] < voltages[1] < voltages[2]:
            failures.append(f"supply voltages of slow, typical and fast views: {voltages}")
        check_corners(delays, failures)
    if len(arguments) == 4:
        guarded(arguments[2], lambda _: check_parasitics(capacitances, arguments[2:], failures))
    for mode in MODES:
        path = view(f"{DESIGN}_{mode}.sdc")
        if path:
            guarded(path, check_sdc, mode, failures)

    for failure in failures[:20]:
        print("FAIL", failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"hand-off views: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
