#!/usr/bin/env python3
"""Reads the scan enable pad as a buffer in a netlist for the equivalence check."""

import re
import sys

# The checker takes pad cells as boxes, so a constant on the scan_en pin would stop at its pad.
# The same edit goes into the reference and the layout's netlist, so both read the pad alike,
# and a reference in which nothing reads the scan enable has dropped the pad (--may-lack).
PAD = re.compile(r"sg13g2_IOPadIn(\s+\\?u_pad_scan_en\s*\()(.*?)\);", re.S)


def as_buffer(match):
    pins = match.group(2).replace(".pad(", ".A(").replace(".p2c(", ".X(")
    return f"sg13g2_buf_1{match.group(1)}{pins});"


def main():
    source, target = sys.argv[1], sys.argv[2]
    may_lack = "--may-lack" in sys.argv[3:]
    text, count = PAD.subn(as_buffer, open(source).read())
    if count > 1 or (count == 0 and not may_lack):
        sys.exit(f"eq_pads: expected one scan_en pad in {source}, found {count}")
    if count == 0:
        print(f"eq_pads: {source} has no scan_en pad, since nothing there reads the scan enable")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
