#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EDGE_UM = 4.0


def fail(message):
    sys.exit(f"ir_hot_spots: {message}")


def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    units, rows, macros = None, [], []
    component = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9]), int(fields[11])))
            else:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    macros.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or not rows:
        fail(f"{path} has no UNITS or no ROW lines")
    return units, rows, macros


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        master = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def read_drops(path, net, scale):
    if not path.is_file():
        fail(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path} is empty or its header is not {','.join(HEADER)}")
        for fields in reader:
            if len(fields) != len(HEADER):
                fail(f"{path} line {reader.line_num} has {len(fields)} fields")
            if fields[2] != "Metal1":
                continue
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {reader.line_num} does not parse")
            drop = volts if net == "VSS" else 1.2 - volts
            points.append((fields[0].replace("\\", ""), x, y, drop * scale * 1000.0))
    if not points:
        fail(f"{path} has no Metal1 rows")
    return points


def main():
    parser = argparse.ArgumentParser(description="Hot spots of the power grid by its level budgets")
    parser.add_argument("--voltage", type=Path, required=True, help="sign-off's NET.voltage.csv")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF with the SRAM sizes")
    parser.add_argument("--pitch", type=float, required=True, help="strap pitch, um")
    parser.add_argument("--offset", type=float, required=True, help="first strap's offset from the core, um")
    parser.add_argument("--column-width", type=float, required=True, help="upright strap width, um")
    parser.add_argument("--row-width", type=float, required=True, help="level strap width, um")
    parser.add_argument("--scale", type=float, default=1.0, help="power scale")
    parser.add_argument("--ring-mv", type=float, default=6.0)
    parser.add_argument("--strap-mv", type=float, default=6.0)
    parser.add_argument("--rail-mv", type=float, default=7.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--area", action="append", default=[], help="NAME:X0:X1:Y0:Y1 in um, for a drop table")
    args = parser.parse_args()

    units, rows, macros = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    core_x0 = min(row[0] for row in rows) / units
    core_y0 = min(row[1] for row in rows) / units
    core_x1 = max(row[0] + row[2] * row[4] for row in rows) / units
    core_y1 = max(row[1] for row in rows) / units + 3.78
    points = [p for p in read_drops(args.voltage, args.net, args.scale)
              if core_x0 <= p[1] <= core_x1 and core_y0 <= p[2] <= core_y1]

    # STRAP CELLS
    first_x = args.offset + args.column_width / 2.0
    first_y = args.offset + args.row_width / 2.0
    def cell_of(x, y):
        return int((x - core_x0 - first_x) // args.pitch), int((y - core_y0 - first_y) // args.pitch)
    cells = defaultdict(list)
    for point in points:
        cells[cell_of(point[1], point[2])].append(point)
    crossing = {key: min(p[3] for p in members) for key, members in cells.items()}

    # RING LEVEL AT EACH STRAP END
    ends = defaultdict(list)
    for name, x, y, drop in points:
        column = round((x - core_x0 - first_x) / args.pitch)
        row = round((y - core_y0 - first_y) / args.pitch)
        near_column = abs(x - (core_x0 + first_x + column * args.pitch)) < EDGE_UM
        near_row = abs(y - (core_y0 + first_y + row * args.pitch)) < EDGE_UM
        if near_column and y - core_y0 < EDGE_UM:
            ends[("S", column)].append(drop)
        if near_column and core_y1 - y < EDGE_UM:
            ends[("N", column)].append(drop)
        if near_row and x - core_x0 < EDGE_UM:
            ends[("W", row)].append(drop)
        if near_row and core_x1 - x < EDGE_UM:
            ends[("E", row)].append(drop)
    ring = {key: min(drops) for key, drops in ends.items()}
    if not ring:
        fail("no pin lies under a strap end at the core edge")

    def strap_end_place(key):
        side, index = key
        along = core_x0 + first_x + index * args.pitch if side in "SN" else core_y0 + first_y + index * args.pitch
        edge = {"S": core_y0, "N": core_y1, "W": core_x0, "E": core_x1}[side]
        return (along, edge) if side in "SN" else (edge, along)

    # LEVELS OVER THEIR BUDGETS
    flagged = defaultdict(dict)
    for key, level in ring.items():
        if level > args.ring_mv:
            flagged["ring"][key] = (level, strap_end_place(key))
    strap_share = {}
    for (i, j), level in crossing.items():
        feeds = [ring[k] for k in (("S", i), ("N", i), ("S", i + 1), ("N", i + 1),
                                   ("W", j), ("E", j), ("W", j + 1), ("E", j + 1)) if k in ring]
        share = level - min(feeds or ring.values())
        strap_share[(i, j)] = share
        if share > args.strap_mv:
            centre = (core_x0 + first_x + (i + 0.5) * args.pitch, core_y0 + first_y + (j + 0.5) * args.pitch)
            flagged["straps"][(i, j)] = (share, centre)
    for key, members in cells.items():
        worst = max(members, key=lambda p: p[3])
        if worst[3] - crossing[key] > args.rail_mv:
            flagged["rails"][key] = (worst[3] - crossing[key], (worst[1], worst[2]))

    # ADJACENT PLACES MAKE ONE HOT SPOT
    def neighbours(key):
        if isinstance(key[0], str):
            return [(key[0], key[1] - 1), (key[0], key[1] + 1)]
        i, j = key
        return [(i - 1, j), (i + 1, j), (i, j - 1), (i, j + 1)]
    spots = []
    for level in ("ring", "straps", "rails"):
        left = set(flagged[level])
        while left:
            group, todo = set(), [left.pop()]
            while todo:
                key = todo.pop()
                group.add(key)
                for other in neighbours(key):
                    if other in left:
                        left.remove(other)
                        todo.append(other)
            places = [flagged[level][key][1] for key in group]
            worst = max(group, key=lambda key: flagged[level][key][0])
            spots.append((level, len(group), min(x for x, _ in places), max(x for x, _ in places),
                          min(y for _, y in places), max(y for _, y in places), flagged[level][worst][0],
                          flagged[level][worst][1]))

    print(f"# {args.label} {args.net} at {args.scale:g} times the power: worst pin {max(p[3] for p in points):.2f} mV, "
          f"ring level {min(ring.values()):.2f} to {max(ring.values()):.2f} mV, "
          f"highest crossing {max(crossing.values()):.2f} mV")
    budgets = {"ring": args.ring_mv, "straps": args.strap_mv, "rails": args.rail_mv}
    print("level\tplaces\tx_um\ty_um\tworst_x_um\tworst_y_um\tshare_mv\tbudget_mv")
    for level, count, x0, x1, y0, y1, share, (wx, wy) in sorted(spots, key=lambda spot: -spot[6]):
        print(f"{level}\t{count}\t{x0:.0f}-{x1:.0f}\t{y0:.0f}-{y1:.0f}\t{wx:.0f}\t{wy:.0f}\t{share:.2f}\t{budgets[level]:.1f}")
    print(f"# {len(spots)} hot spots")

    # NAMED AREAS
    if args.area:
        print("area\tworst_pin_mv\tring_level_mv\tstrap_share_mv")
    for area in args.area:
        try:
            name, x0, x1, y0, y1 = area.split(":")
            x0, x1, y0, y1 = float(x0), float(x1), float(y0), float(y1)
        except ValueError:
            fail(f"--area {area} is not NAME:X0:X1:Y0:Y1")
        inside = [p[3] for p in points if x0 <= p[1] <= x1 and y0 <= p[2] <= y1]
        if not inside:
            fail(f"area {name} holds no pin")
        levels = [level for key, level in ring.items() if x0 <= strap_end_place(key)[0] <= x1 and y0 <= strap_end_place(key)[1] <= y1]
        shares = [share for (i, j), share in strap_share.items()
                  if x0 <= core_x0 + first_x + (i + 0.5) * args.pitch <= x1
                  and y0 <= core_y0 + first_y + (j + 0.5) * args.pitch <= y1]
        ring_text = f"{max(levels):.2f}" if levels else "-"
        share_text = f"{max(shares):.2f}" if shares else "-"
        print(f"{name}\t{max(inside):.2f}\t{ring_text}\t{share_text}")

    # SRAM PIN EDGES
    print("macro\tedge_y_um\tcrossing_mv\trail_share_mv\tworst_pin_mv")
    for name, master, x, y, orient in sorted(macros):
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        x0, y0 = x / units, y / units
        if orient in ("R90", "R270", "E", "W", "FE", "FW"):
            width, height = height, width
        edge_y = y0 + height if orient in ("FS", "S", "MX") else y0
        near = [p for p in points if x0 <= p[1] <= x0 + width and abs(p[2] - edge_y) < args.pitch / 2]
        if not near:
            print(f"{name}\t{edge_y:.0f}\t-\t-\t-")
            continue
        worst = max(near, key=lambda p: p[3])
        level = crossing[cell_of(worst[1], worst[2])]
        print(f"{name}\t{edge_y:.0f}\t{level:.2f}\t{worst[3] - level:.2f}\t{worst[3]:.2f}")


if __name__ == "__main__":
    main()
