#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 56.0
LEFT_OUT = ("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        _, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M) if section else []
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    failed = 0
    try:
        sizes = lef_sizes(args.lef)
        units, rows, components = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"FAIL could not read the layout: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    if not rows or not components:
        print(f"FAIL {args.def_file} has {len(rows)} rows and {len(components)} components")
        print("0 passed, 1 failed")
        sys.exit(1)

    # CORE
    # The core is the box around the rows, in which the macros stand too.
    x_low = min(x for x, _, _, _, _, _ in rows) / units
    x_high = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows) / units
    levels = sorted({y for _, y, _, _, _, _ in rows})
    row_height = min(b - a for a, b in zip(levels, levels[1:])) if len(levels) > 1 else 0
    y_low = levels[0] / units
    y_high = (levels[-1] + row_height) / units
    core_area = (x_high - x_low) * (y_high - y_low)

    # AREA IN USE
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for _, master in components:
        if master.startswith(LEFT_OUT):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("RM_"):
            macro_area += sizes[master]
        else:
            cell_area += sizes[master]
    if unknown:
        print(f"FAIL no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        failed += 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    ok = utilization <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} utilization {utilization:.1f}% of the core, limit {args.limit:.0f}% "
          f"(cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2)")
    print(f"FIGURE core_utilization_pct {utilization:.1f}")
    failed += not ok
    print(f"{int(ok)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
