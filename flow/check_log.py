#!/usr/bin/env python3
"""Fails on what a flow check's log shows: a failed check, a timing setup warning or a constraint that matches nothing."""

import re
import sys

FAULTS = [
    (re.compile(r"^CHECK FAIL: (.*)"), "check"),
    (re.compile(r"^Warning: There (?:is|are) (\d+) (.*)"), "timing setup"),
    (re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|is dropped|matches nothing)"), "constraint"),
    (re.compile(r"\[ERROR [A-Z]+-\d+\]|^Error: "), "tool error"),
]


def main():
    path = sys.argv[1]
    lines = open(path, errors="replace").read().splitlines()
    faults = []
    for line in lines:
        for pattern, kind in FAULTS:
            if pattern.search(line):
                faults.append(f"{kind}: {line.strip()}")
    if not any(line.startswith("CHECKS DONE") for line in lines):
        faults.append("the checks did not finish")
    for fault in faults:
        print(f"{path}: {fault}")
    print(f"{path}: {'FAIL' if faults else 'pass'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
