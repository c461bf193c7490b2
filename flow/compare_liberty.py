#!/usr/bin/env python3
"""Hand-off timing model of one corner against the top's port timing from flow/liberty_reference.tcl."""
import sys

from check_handoff import CLOCKS, liberty_cell, table_value

# Tolerances (integration notes, Checking the timing models). Readings that fall on the tables' own points:
# ten times the printed resolution of 0.01 ps.
GRID_PS = 0.1
# Clock to output: a share of the delay, either side.
OUTPUT_SHARE = 0.003
# Setup: the data slew term of each table is the hold side's, scaled by the derates, which leaves out part of
# the late delay's growth with the input slew. A share of that slew, either side.
SETUP_SLEW_SHARE = 0.1

NOMINAL_VOLTAGES = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
KINDS = ("setup", "hold", "output_max", "output_min", "latency_min", "latency_max", "period", "pulse",
         "pulse_signoff")


def port_group(port):
    if port in CLOCKS:
        return "clocks"
    if port.startswith("s_axis_"):
        return "ingress"
    if port.startswith("m_axis_"):
        return "results"
    return "config/sideband"


def read_reference(path):
    settings = {}
    arcs = {}
    with open(path) as reference:
        lines = reference.read().split("\n")
    if lines[-1] != "":
        raise ValueError(f"{path}: the last line is cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] in ("corner", "slew", "load", "constraints"):
            settings[fields[0]] = fields[1]
            continue
        if len(fields) != 6 or fields[0] not in KINDS + ("combinational",):
            raise ValueError(f"{path}:{number}: unread line {line!r}")
        kind, port, clock, edge, value, detail = fields
        key = (kind, port, clock, edge)
        if key in arcs:
            raise ValueError(f"{path}:{number}: {key} given twice")
        arcs[key] = (float(value), detail)
    for name in ("corner", "slew", "load", "constraints"):
        if name not in settings:
            raise ValueError(f"{path}: no {name}")
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return settings, arcs


# Model arcs under the reference's keys, each read at the reference's slew and load
def model_arcs(path, slew, load):
    library, templates, cell, pins = liberty_cell(path)
    arcs = {}
    unknown = []

    def add(key, table, point):
        if key in arcs:
            raise ValueError(f"{path}: two arcs for {key}")
        arcs[key] = table_value(table, templates, point)

    for name, pin in pins.items():
        direction = pin["attributes"].get("direction", "")
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "")
            related = timing["attributes"].get("related_pin", "")
            tables = {table["kind"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising") and direction == "input":
                check = kind.split("_")[0]
                point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
                for edge in ("rise", "fall"):
                    add((check, name, related, edge), tables[f"{edge}_constraint"], point)
            elif kind == "rising_edge" and direction == "output":
                # The timer counts the pin's own capacitance into the load that it reads the table at.
                point = {"input_net_transition": slew, "total_output_net_capacitance": capacitance + load}
                latest = "sdf_cond" not in timing["attributes"]
                for edge in ("rise", "fall"):
                    add(("output_max" if latest else "output_min", name, related, edge), tables[f"cell_{edge}"], point)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and name in CLOCKS:
                point = {"input_net_transition": slew}
                for edge in ("rise", "fall"):
                    add((f"latency_{kind[:3]}", name, name, edge), tables[f"cell_{edge}"], point)
            elif kind == "minimum_period" and related == name:
                add(("period", name, name, "-"), tables["rise_constraint"], {})
            elif kind == "min_pulse_width" and related == name:
                point = {"related_pin_transition": slew}
                add(("pulse", name, name, "high"), tables["rise_constraint"], point)
                add(("pulse", name, name, "low"), tables["fall_constraint"], point)
            else:
                unknown.append(f"{name}: {kind} from {related or 'no pin'}")
    return library, arcs, unknown


# Allowed difference of model and reference, either side
def tolerance(kind, expected, slew):
    if kind in ("output_max", "output_min"):
        return GRID_PS + OUTPUT_SHARE * abs(expected)
    if kind == "setup":
        return GRID_PS + SETUP_SLEW_SHARE * slew
    return GRID_PS


def compare(model_path, reference_path):
    settings, reference = read_reference(reference_path)
    slew = float(settings["slew"])
    load = float(settings["load"])
    corner = settings["corner"]
    library, model, unknown = model_arcs(model_path, slew, load)
    failures = [f"model arc of no known kind: {item}" for item in unknown]
    voltage = library["attributes"].get("nom_voltage")
    nominal = NOMINAL_VOLTAGES.get(corner)
    if nominal is None or voltage is None or abs(float(voltage) - nominal) > 1e-6:
        failures.append(f"model at {voltage} V, reference at the {corner} corner")

    worst = {}
    compared = 0
    for key in sorted(set(model) | {key for key in reference if key[0] != "pulse_signoff"}):
        kind, port, clock, edge = key
        if kind == "combinational":
            failures.append(f"{port} reaches output {reference[key][1]} without a register")
            continue
        if key not in model:
            failures.append(f"{kind} {port} against {clock} ({edge}): in the timed top, not in the model")
            continue
        if key not in reference:
            failures.append(f"{kind} {port} against {clock} ({edge}): in the model, not in the timed top")
            continue
        expected, detail = reference[key]
        difference = model[key] - expected
        allowed = tolerance(kind, expected, slew)
        compared += 1
        if abs(difference) > allowed:
            failures.append(f"{kind} {port} against {clock} ({edge}): model {model[key]:.2f}, timed top "
                            f"{expected:.2f} ps ({difference:+.2f}, tolerance {allowed:.2f})"
                            f"{f', at {detail}' if detail else ''}")
        group = (port_group(port), clock)
        used = abs(difference) / allowed
        if group not in worst or used > worst[group][0]:
            worst[group] = (used, difference, allowed, f"{kind} {port} {edge}")

    # The model's pulse widths leave out sign-off's credit for the clock tree's common path, so they must not be
    # narrower than sign-off's own.
    margins = {}
    for key, (width, detail) in reference.items():
        if key[0] != "pulse_signoff":
            continue
        model_key = ("pulse",) + key[1:]
        if model_key not in model:
            failures.append(f"no model pulse width for {key[1]} {key[3]}")
            continue
        margins[key[1], key[3]] = model[model_key] - width
        if model[model_key] < width - GRID_PS:
            failures.append(f"pulse width of {key[1]} ({key[3]}): model {model[model_key]:.2f}, "
                            f"sign-off {width:.2f} ps at {detail}")
    if compared == 0:
        failures.append("no arc compared")

    print(f"{model_path} against {reference_path}: {corner} corner, slew {slew:g} ps, load {load:g} fF, "
          f"constraints {settings['constraints']}, {compared} arcs compared")
    print(f"{'group':16} {'clock':9} {'corner':8} {'worst difference':>16} {'tolerance':>10}  arc")
    for (group, clock), (used, difference, allowed, where) in sorted(worst.items()):
        print(f"{group:16} {clock:9} {corner:8} {difference:+13.2f} ps {allowed:7.2f} ps  {where}")
    for (clock, level), margin in sorted(margins.items()):
        print(f"pulse width of {clock} ({level}): model {margin:+.2f} ps over sign-off's")
    for failure in failures[:30]:
        print("FAIL", failure)
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    print(f"timing model {corner}: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: compare_liberty.py MODEL.lib REFERENCE.tsv")
    try:
        return compare(*arguments)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL cannot compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
