#!/usr/bin/env python3
"""Standard-cell power with clocks running and no detections, against full load, from sign-off's power runs."""
import argparse
import json
import sys


def cell_power(path, design):
    """Power of the standard cells of one run: the total less the memories and blocks."""
    report = json.load(open(path))
    if report.get("top") != design:
        raise ValueError(f"{path} is a run of {report.get('top')}, not of {design}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise ValueError(f"{path} has no figure {key}")
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise ValueError(f"{path}: the power check did not pass")
    power = figures["power_mw"] - figures["macro_power_mw"]
    if power <= 0 or figures["workload_ns"] <= 0:
        raise ValueError(f"{path} gives {power:.3f} mW of cells over {figures['workload_ns']} ns")
    return power, figures["workload_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-load", default="build/signoff/aoa_estimator/report.json")
    parser.add_argument("--top-idle", default="build/signoff/aoa_estimator.idle/report.json")
    parser.add_argument("--lane-load", default="build/signoff/lane/report.json")
    parser.add_argument("--lane-idle", default="build/signoff/lane.idle/report.json")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    arguments = parser.parse_args()

    try:
        top_load, top_load_ns = cell_power(arguments.top_load, "aoa_estimator")
        top_idle, top_idle_ns = cell_power(arguments.top_idle, "aoa_estimator")
        lane_load, lane_load_ns = cell_power(arguments.lane_load, "lane")
        lane_idle, lane_idle_ns = cell_power(arguments.lane_idle, "lane")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read the power runs: {error}")
        sys.exit(1)

    # An idle run over the full-load window means that the idle window was not applied.
    for level, load_ns, idle_ns in (("top", top_load_ns, top_idle_ns), ("lane", lane_load_ns, lane_idle_ns)):
        if idle_ns >= load_ns:
            print(f"FAIL the {level}'s idle run covers {idle_ns:.0f} ns, not less than its full load's {load_ns:.0f} ns")
            sys.exit(1)

    # The top counts each lane as a block, so the lanes' own cells come from the lane's runs.
    load = top_load + arguments.lanes * lane_load
    idle = top_idle + arguments.lanes * lane_idle
    share = 100.0 * idle / load if load > 0 else float("inf")
    print(f"full load  {load:8.3f} mW of cells (top {top_load:.3f}, lanes {arguments.lanes} x {lane_load:.3f}), "
          f"{top_load_ns:.0f} ns window")
    print(f"idle       {idle:8.3f} mW of cells (top {top_idle:.3f}, lanes {arguments.lanes} x {lane_idle:.3f}), "
          f"{top_idle_ns:.0f} ns window")
    print(f"idle share {share:8.2f} %  (limit {arguments.limit_pct:.0f} %)")
    if share > arguments.limit_pct:
        print(f"FAIL idle power {share:.2f}% of full load, above {arguments.limit_pct:.0f}%")
        sys.exit(1)
    print("idle power: PASS")


if __name__ == "__main__":
    main()
