#!/usr/bin/env python3
"""Cells that a late change adds or moves over all its levels, from sign-off's runs of each level."""
import argparse
import json
import re
import sys
import tomllib

FIGURE = "eco_cells_added_or_moved"


def level_count(path, design):
    """Cells added and moved at one level, as sign-off counted them."""
    report = json.load(open(path))
    if report.get("top") != design:
        raise ValueError(f"{path} is a run of {report.get('top')}, not of {design}")
    figures = report.get("figures", {})
    for key in ("cells_added", "cells_moved"):
        if not isinstance(figures.get(key), int):
            raise ValueError(f"{path} has no figure {key}")
    return figures["cells_added"] + figures["cells_moved"]


def goal_bound(path):
    """The bound of the level's own goal, which holds the specification's limit."""
    configuration = tomllib.load(open(path, "rb"))
    bounds = [goal["max"] for goal in configuration.get("goal", []) if goal.get("figure") == FIGURE]
    if len(bounds) != 1:
        raise ValueError(f"{path} has {len(bounds)} goals named {FIGURE}, not one")
    return bounds[0]


def placed_copies(path, master):
    """Placed instances of one master in a DEF."""
    copies = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return copies
            elif inside and re.match(rf"\s*-\s+\S+\s+{re.escape(master)}\s", line):
                copies += 1
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-report", default="build/signoff/eco2_lane/report.json")
    parser.add_argument("--top-report", default="build/signoff/eco2/report.json")
    parser.add_argument("--top-def", default="build/eco2/final.def")
    parser.add_argument("--lane-config", default="signoff/eco2_lane.toml")
    parser.add_argument("--top-config", default="signoff/eco2.toml")
    arguments = parser.parse_args()

    try:
        lane = level_count(arguments.lane_report, "lane")
        top = level_count(arguments.top_report, "aoa_estimator")
        copies = placed_copies(arguments.top_def, "lane")
        bound = goal_bound(arguments.top_config)
        if goal_bound(arguments.lane_config) != bound:
            raise ValueError("the two levels' goals give different bounds")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_eco_cells: FAIL ({error})")
        return 1
    if copies == 0:
        print(f"check_eco_cells: FAIL ({arguments.top_def} places no lane)")
        return 1

    total = copies * lane + top
    verdict = "PASS" if total <= bound else "FAIL"
    print(f"check_eco_cells: {copies} x {lane} (lane) + {top} (top) = {total} cells added or moved, "
          f"bound {bound}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
