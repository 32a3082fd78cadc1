#!/usr/bin/env python3
"""Groups the paths of a timing report by the units they start and end in."""

import argparse
import re
import signal
import sys
from collections import defaultdict


def unit_of(point):
    """The unit of a path point: a core instance's first level, a MAC for the port loop, or the pin group."""
    name = point.split()[0]
    if "/" not in name and "." not in name:
        return "pin " + re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"u_core\.g_port\[\d+\]\.(\w+)", name)
    if match:
        return "port " + match.group(1)
    match = re.match(r"u_core\.(\w+)", name)
    if match:
        return match.group(1)
    return name.split(".")[0].split("/")[0]


def read_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (.*)", block, re.M)
        end = re.search(r"^Endpoint: (.*)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:VIOLATED|MET)", block, re.M)
        group = re.search(r"^Path Group: (.*)", block, re.M)
        if start and end and slack:
            paths.append((unit_of(start.group(1)), unit_of(end.group(1)), float(slack.group(1)),
                          group.group(1).strip() if group else ""))
    return paths


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+", help="reports of report_checks -format full")
    parser.add_argument("--all", action="store_true", help="count met paths too")
    args = parser.parse_args()
    status = 0
    for path in args.report:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"triage: {error}")
            status = 1
            continue
        paths = read_paths(text)
        if not paths:
            print(f"triage: {path} holds no paths")
            status = 1
            continue
        groups = defaultdict(list)
        for start, end, slack, clock in paths:
            if args.all or slack < 0:
                groups[(start, end, clock)].append(slack)
        print(f"{path}: {len(paths)} endpoints, {sum(1 for p in paths if p[2] < 0)} failing, worst {min(p[2] for p in paths):.3f} ns")
        print(f"{'from':22} {'to':22} {'group':12} {'paths':>6} {'worst':>8} {'total':>9}")
        for (start, end, clock), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            print(f"{start:22} {end:22} {clock:12} {len(slacks):6} {min(slacks):8.3f} {sum(s for s in slacks if s < 0):9.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
