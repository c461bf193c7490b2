#!/usr/bin/env python3
"""Fails on router violations or negative slack of a routed level that signoff/pending does not list."""
import os
import re
import sys

PENDING = "signoff/pending"
CONSTRAINTS = "constraints/{}.sdc"


def pending_keys():
    keys = []
    if os.path.exists(PENDING):
        for line in open(PENDING):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, name, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and re.fullmatch(parts[0].replace("*", ".*"), name) and parts[1] == check:
            return True
    return False


def main(arguments):
    if len(arguments) % 2 or not arguments:
        sys.exit("usage: check_route.py BUILD_DIR NAME [BUILD_DIR NAME ...]")
    keys = pending_keys()
    failures = []
    for build, name in zip(arguments[::2], arguments[1::2]):
        report = os.path.join(build, "route_drc.rpt")
        slacks = os.path.join(build, "final_slack.txt")
        for path in (report, slacks):
            if not os.path.exists(path):
                failures.append(f"{name}: {path} is missing")
        if not os.path.exists(report) or not os.path.exists(slacks):
            continue

        # An empty report is a clean route; text without a single violation entry is not read as one.
        lines = [line for line in open(report) if line.strip()]
        violations = sum(1 for line in lines if line.startswith("violation type"))
        print(f"{name}: {violations} router violations")
        if lines and not violations:
            failures.append(f"{name}: {report} holds {len(lines)} lines but no violation entry")
        if violations and not listed(keys, name, "routing"):
            failures.append(f"{name}: {violations} router violations, not pending")

        # Each clock needs a setup and a hold figure; a clock with no timed path is no pass.
        checked = set()
        for line in open(slacks):
            match = re.match(r"(\S+)\s+final (hold )?WNS (\S+) ps", line)
            if not match:
                failures.append(f"{name}: unread line in {slacks}: {line.strip()}")
                continue
            clock, kind, worst = match.group(1), (match.group(2) or "setup ").strip(), match.group(3)
            checked.add((clock, kind))
            print(f"{name}: {clock} {kind} WNS {worst} ps")
            if not re.fullmatch(r"-?\d+(\.\d+)?", worst):
                failures.append(f"{name}: {clock} {kind} WNS {worst}, no path timed")
            elif float(worst) < 0 and not listed(keys, name, "slack"):
                failures.append(f"{name}: {clock} {kind} WNS {worst} ps, not pending")
        clocks = {clock for clock, _ in checked}
        constraints = CONSTRAINTS.format(name)
        if os.path.exists(constraints):
            clocks |= set(re.findall(r"create_clock\s+-name\s+(\S+)", open(constraints).read()))
        else:
            failures.append(f"{name}: {constraints} is missing, so its clocks are unknown")
        if not clocks:
            failures.append(f"{name}: no clock in {slacks}")
        for clock in sorted(clocks):
            for kind in ("setup", "hold"):
                if (clock, kind) not in checked:
                    failures.append(f"{name}: no {kind} figure for {clock} in {slacks}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"route check: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
