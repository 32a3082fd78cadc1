#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_SIZE = 800
BAR_GAP = 16
BAR_WIDTH = 32
NO_DATA = (48, 48, 48)
BACKGROUND = (255, 255, 255)
COLOURS = [(0.0, (0, 0, 255)), (0.25, (0, 255, 255)), (0.5, (0, 255, 0)), (0.75, (255, 255, 0)), (1.0, (255, 0, 0))]


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_drops(path, supply, ground, scale):
    if not path.is_file():
        fail(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path} is empty or its header is not {','.join(HEADER)}")
        for fields in reader:
            if len(fields) != len(HEADER):
                fail(f"{path} line {reader.line_num} has {len(fields)} fields, not {len(HEADER)}")
            if fields[2] != "Metal1":
                continue
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {reader.line_num} does not parse: {','.join(fields)}")
            drop = volts if ground else supply - volts
            points.append((x, y, drop * scale * 1000.0))
    if not points:
        fail(f"{path} has no Metal1 rows")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for rgb in pixels[row * width:(row + 1) * width]:
            raw.extend(rgb)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 6))
                     + chunk(b"IEND", b""))


def draw(points, die, top_mv):
    x1, y1, x2, y2 = die
    worst = [None] * (MAP_SIZE * MAP_SIZE)
    for x, y, drop in points:
        if not (x1 <= x <= x2 and y1 <= y <= y2):
            fail(f"node at ({x}, {y}) um lies outside the die {x1} {y1} {x2} {y2}")
        column = min(int((x - x1) / (x2 - x1) * MAP_SIZE), MAP_SIZE - 1)
        row = MAP_SIZE - 1 - min(int((y - y1) / (y2 - y1) * MAP_SIZE), MAP_SIZE - 1)
        index = row * MAP_SIZE + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    # Map and colour bar
    width = MAP_SIZE + BAR_GAP + BAR_WIDTH + BAR_GAP
    pixels = []
    for row in range(MAP_SIZE):
        line = [NO_DATA if drop is None else colour(drop / top_mv) for drop in worst[row * MAP_SIZE:(row + 1) * MAP_SIZE]]
        bar = colour((MAP_SIZE - 1 - row) / (MAP_SIZE - 1))
        pixels.extend(line + [BACKGROUND] * BAR_GAP + [bar] * BAR_WIDTH + [BACKGROUND] * BAR_GAP)
    return width, MAP_SIZE, pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("--out-dir", type=Path, required=True)
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--top-mv", type=float)
    parser.add_argument("--die", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    args = parser.parse_args()
    if args.top_mv is not None and args.top_mv <= 0:
        fail("--top-mv must be above zero")

    nets = {net: read_drops(args.ir_dir / f"{net}.voltage.csv", args.supply, net in args.ground, args.scale)
            for net in args.power + args.ground}

    # Die extent
    # Every net shares one extent so that the maps line up.
    if args.die:
        die = args.die
    else:
        every = [point for points in nets.values() for point in points]
        die = (min(p[0] for p in every), min(p[1] for p in every), max(p[0] for p in every), max(p[1] for p in every))
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"the die {' '.join(map(str, die))} has no area")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    lines = ["net\tworst_mv\tworst_pct\tx_um\ty_um\tscale\ttop_mv"]
    for net, points in nets.items():
        x, y, worst_mv = max(points, key=lambda point: point[2])
        top_mv = args.top_mv or max(1.0, math.ceil(worst_mv))
        percent = worst_mv / (args.supply * 10.0)
        print(f"{net} worst {worst_mv:.2f} mV ({percent:.2f}%) at ({x:.1f}, {y:.1f}) um, scaled by {args.scale:g}")
        write_png(args.out_dir / f"{net}.png", *draw(points, die, top_mv))
        lines.append(f"{net}\t{worst_mv:.2f}\t{percent:.2f}\t{x:.1f}\t{y:.1f}\t{args.scale:g}\t{top_mv:g}")
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
