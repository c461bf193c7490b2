#!/usr/bin/env python3
"""Holds both levels' layouts and netlists to the targets that sign-off does not measure."""
import argparse
import collections
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tomllib

from check_floorplan import ASPECT_TOLERANCE, LANES, LEVELS, Checker, check_pins, core_of, read_def, read_lef
from check_floorplan import read_settings
from count_cells import INSTANCE

PLANNED_CELLS = 80000
SLVT_LIMIT = 25
MEMORIES = {master: LANES * count for master, count in LEVELS["lane"]["blocks"].items()}
FLOP = re.compile(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$")
SLVT = re.compile(r"_SL$")
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.MULTILINE)


def scan_twin(master):
    """The scan flop that replaces a flop in the layout, or the master itself."""
    return FLOP.sub(r"SDFH\1_\2", master)


def read_netlist(path):
    """Instances of a flat netlist by master."""
    counts = collections.Counter()
    last = ""
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            counts[match.group(1)] += 1
        last = line.strip() or last
    if not counts:
        raise ValueError(f"{path} has no instances")
    if last != "endmodule":
        raise ValueError(f"{path} does not end with endmodule")
    return counts


def dont_use_rule(settings, masters):
    """Whether a master breaks the flow's dont-use list.

    Three kinds of cell on the list are placed on purpose: cells without logic (fillers), the scan flop of
    each flop size that synthesis may use (the scan swap, and in a late change its swaps of flavour), and
    cells that the RTL instantiates by name (the clock gate wrappers)."""
    patterns = settings["DONT_USE_CELLS"].split()
    if not patterns:
        raise ValueError("the flow's dont-use list is empty")

    def listed(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)

    scan_flops = {scan_twin(master) for master in masters if FLOP.match(master) and not listed(master)}
    instantiated = set()
    for path in settings["RTL_FILES"].split():
        instantiated.update(KIT_CELL.findall(open(path).read()))

    def breaks(master):
        return (listed(master) and not masters[master]["physical"] and master not in scan_flops
                and master not in instantiated)
    return breaks


def synthesized(counts, masters):
    """Cells of a netlist, their area at scan size, and its memory area."""
    cells = 0
    cell_area = memory_area = 0.0
    for master, count in counts.items():
        twin = masters[scan_twin(master)]
        area = count * twin["size"][0] * twin["size"][1]
        if twin["block"]:
            memory_area += area
        else:
            cells += count
            cell_area += area
    return cells, cell_area, memory_area


def placed(layout, masters):
    """Logic cells by master, cell area with taps and without fillers, and blocks by master."""
    cells = collections.Counter()
    area = 0.0
    blocks = collections.Counter()
    for master, *_ in layout["components"].values():
        if masters[master]["block"]:
            blocks[master] += 1
            continue
        if not masters[master]["filler"]:
            area += masters[master]["size"][0] * masters[master]["size"][1]
        if not masters[master]["physical"]:
            cells[master] += 1
    return cells, area, blocks


def report(target, figure, detail):
    print(f"{target:<20} {figure:<8} {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("--top-netlist", help="synthesized top, by default the top's build folder")
    parser.add_argument("--lane-netlist", help="synthesized lane, by default the lane's build folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--start-tolerance", type=float, default=1.0,
                        help="points that the start utilization may exceed the plan once the outline is frozen")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/aoa_estimator.limits.toml")
    parser.add_argument("--lane-limits", default="signoff/lane.limits.toml")
    arguments = parser.parse_args()

    # Inputs: every flavour of the kit's cells is read, so that an SLVT cell is counted rather than unknown
    try:
        settings = read_settings(arguments.settings, "top")
        cell_folder = os.path.dirname(settings["SC_LEFS"].split()[0])
        lefs = [settings["TECH_LEF"]] + glob.glob(os.path.join(cell_folder, "asap7sc7p5t_28_*_1x_*.lef"))
        masters, _ = read_lef(lefs + settings["MACRO_LEFS"].split() + arguments.lef)
        lane_settings = read_settings(arguments.settings, "lane")
        top = read_def(arguments.top_def)
        lane = read_def(arguments.lane_def)
        top_netlist = read_netlist(arguments.top_netlist or os.path.join(settings["TOP_BUILD_DIR"], "synth.v"))
        lane_netlist = read_netlist(arguments.lane_netlist or os.path.join(settings["LANE_BUILD_DIR"], "synth.v"))
        ceilings = {}
        for name, path in (("top", arguments.limits), ("lane", arguments.lane_limits)):
            with open(path, "rb") as limits:
                ceilings[name] = int(tomllib.load(limits)["cells"])
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # The lane counts by its own layout, so its outline stands in for its view.
    lane_name = lane.get("design")
    lane_die = [value / lane["units"] for value in lane["die"]]
    masters[lane_name] = {"size": (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1]), "block": True,
                          "filler": False, "physical": False}
    used = {item[0] for layout in (top, lane) for item in layout["components"].values()}
    used |= {scan_twin(master) for master in top_netlist + lane_netlist}
    unknown = sorted(used - set(masters))
    if unknown:
        print(f"FAIL masters in no LEF: {' '.join(unknown)}")
        return 1
    check = Checker()

    top_cells, top_area, top_blocks = placed(top, masters)
    lane_cells, lane_area, lane_blocks = placed(lane, masters)
    lanes = top_blocks.pop(lane_name, 0)
    check.expect(lanes == LANES, f"the top places {lanes} lanes, expected {LANES}")
    check.expect(top_netlist[lane_name] == lanes, f"the top netlist holds {top_netlist[lane_name]} lanes, "
                 f"the layout {lanes}")
    del top_netlist[lane_name]
    die, core = core_of(top, settings, "top")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # Utilization at the start: synthesized cells at scan size and the memories, over the top's core
    top_synth, top_start, top_memories = synthesized(top_netlist, masters)
    lane_synth, lane_start, lane_memories = synthesized(lane_netlist, masters)
    start_cells = top_start + lanes * lane_start
    start_memories = top_memories + lanes * lane_memories
    start = 100 * (start_cells + start_memories) / core_area
    planned = float(settings["CORE_UTILIZATION"])
    frozen = len(settings["CORE_SIZE"].split()) == 2
    report("start utilization", f"{start:.1f}%", f"cells at scan size {start_cells:.0f} um2 and memories "
           f"{start_memories:.0f} um2 over {core_area:.0f} um2 of core, planned {planned:.0f}% "
           + (f"and at most {arguments.start_tolerance} points over it" if frozen else "(outline not frozen)"))
    # The plan's utilization sized the outline at RTL freeze. Later RTL may come out smaller inside the frozen
    # outline, never larger, since the outline does not grow.
    check.expect(not frozen or start - planned <= arguments.start_tolerance, f"start utilization {start:.1f}% "
                 f"is more than {arguments.start_tolerance} points above the planned {planned:.0f}%")

    # Utilization as placed
    memories = collections.Counter({master: top_blocks[master] + lanes * lane_blocks[master]
                                    for master in set(top_blocks) | set(lane_blocks)})
    memory_area = sum(count * masters[master]["size"][0] * masters[master]["size"][1]
                      for master, count in memories.items())
    cell_area = top_area + lanes * lane_area
    report("placed utilization", f"{100 * (cell_area + memory_area) / core_area:.1f}%",
           f"cells with taps and without fillers {cell_area:.0f} um2, memories {memory_area:.0f} um2")

    # Outline and pins
    aspect = core_width / core_height
    target_aspect = float(settings["CORE_ASPECT_RATIO"])
    report("core aspect ratio", f"{aspect:.3f}", f"core {core_width:.3f} x {core_height:.3f} um, "
           f"planned {target_aspect} within {100 * ASPECT_TOLERANCE:.0f}%")
    check.expect(abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                 f"core aspect ratio {aspect:.3f}, planned {target_aspect}")
    before = len(check.failures)
    check_pins(top, settings, "top", die, check)
    report("pin sides", str(len(check.failures) - before), f"misplaced of {len(top['pins'])} pins")

    # Vt mix over the whole design
    total = sum(top_cells.values()) + lanes * sum(lane_cells.values())
    slvt = sum(count for master, count in top_cells.items() if SLVT.search(master))
    slvt += lanes * sum(count for master, count in lane_cells.items() if SLVT.search(master))
    share = 100 * slvt / total if total else 100
    report("SLVT share", f"{share:.1f}%", f"{slvt} of {total} cells, limit {SLVT_LIMIT}%")
    check.expect(share <= SLVT_LIMIT, f"SLVT share {share:.1f}% above {SLVT_LIMIT}%")

    # Cells against the plan, and against the ceiling of a level
    for name, cells, synth in (("top", top_cells, top_synth), ("lane", lane_cells, lane_synth)):
        count = sum(cells.values())
        report(f"cells, {name}", str(count), f"synthesized {synth}, ceiling {ceilings[name]}")
        check.expect(count <= ceilings[name], f"the {name} holds {count} cells, above the ceiling of {ceilings[name]}")
    report("cells, total", str(total), f"{total / PLANNED_CELLS:.2f} times the planned {PLANNED_CELLS}, "
           f"synthesized {top_synth + lanes * lane_synth}")

    # Memories
    report("memories", str(sum(memories.values())),
           ", ".join(f"{count} {master}" for master, count in sorted(memories.items())))
    check.expect(memories == collections.Counter(MEMORIES), f"memories {dict(memories)}, expected {MEMORIES}")
    check.expect(lane_blocks == collections.Counter(LEVELS["lane"]["blocks"]),
                 f"a lane holds {dict(lane_blocks)}, expected {LEVELS['lane']['blocks']}")

    # Dont-use cells in either layout or synthesized netlist. The lane's settings list all of the RTL.
    try:
        breaks = dont_use_rule(lane_settings, masters)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the dont-use list or the RTL: {error}")
        return 1
    banned = collections.defaultdict(list)
    for path, layout in ((arguments.top_def, top), (arguments.lane_def, lane)):
        check.expect(not layout["unplaced"], f"{len(layout['unplaced'])} instances unplaced in {path}")
        for instance, (master, *_) in layout["components"].items():
            if breaks(master):
                banned[(path, master)].append(instance)
    for (path, master), instances in sorted(banned.items()):
        check.expect(False, f"{len(instances)} dont-use cells {master} in {path}, such as {' '.join(instances[:3])}")
    for name, netlist in (("top", top_netlist), ("lane", lane_netlist)):
        for master, count in netlist.items():
            check.expect(not breaks(master), f"{count} dont-use cells {master} in the synthesized {name}")
    placed_banned = sum(len(instances) for instances in banned.values())
    report("dont-use cells", str(placed_banned), ", ".join(f"{len(instances)} {master}" for (_, master), instances
                                                           in sorted(banned.items())) or "none placed")

    for failure in check.failures:
        print("FAIL", failure)
    print(f"target check: {len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
