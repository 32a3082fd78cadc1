#!/usr/bin/env python3
"""Writes the pad ring order, macro placement and blockages of pktbuf from its netlist."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

PAD_MASTER = re.compile(r"sg13g2_IOPad(?!Vdd|Vss|IOVdd|IOVss)\w+")
SUPPLY_MASTER = re.compile(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$")
MACRO_MASTER = re.compile(r"RM_IHPSG13_\w+")
DIBIT_BUSES = ("rmii_rxd", "rmii_txd")
PORT_ORDER = ("rmii_rxd", "rmii_crs_dv", "rmii_rx_er", "rmii_txd", "rmii_tx_en")


def read_netlist(path):
    """Instances of the top module as {name: (master, {pin: net})}."""
    text = Path(path).read_text()
    instances = {}
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for master, name, body in cell.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {p: n.strip() for p, n in pin.findall(body)}
        instances[name.lstrip("\\").strip()] = (master, pins)
    return instances


def read_lef_macros(paths):
    """Size and signal pin rectangles of each macro in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = []
            for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                if "USE SIGNAL" not in pin_body and "USE CLOCK" not in pin_body:
                    continue
                for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body):
                    pins.append(tuple(float(v) for v in rect))
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def pin_edge(macro):
    """The one edge of an R0 macro that carries its signal pins."""
    width, height = macro["width"], macro["height"]
    edges = set()
    for x1, y1, x2, y2 in macro["pins"]:
        if y1 <= 0.01:
            edges.add("bottom")
        elif y2 >= height - 0.01:
            edges.add("top")
        elif x1 <= 0.01:
            edges.add("left")
        elif x2 >= width - 0.01:
            edges.add("right")
        else:
            edges.add("inside")
    if len(edges) != 1 or edges & {"left", "right", "inside"}:
        sys.exit(f"floorplan: expected the signal pins of a macro on its bottom or top edge, found {sorted(edges)}")
    return edges.pop()


def orientation(macro, facing):
    """The orientation that turns the pin edge of a macro up or down."""
    edge = pin_edge(macro)
    if facing == "down":
        return "R0" if edge == "bottom" else "MX"
    return "MX" if edge == "bottom" else "R0"


def snap(value, origin, grid, down=False):
    """Puts a coordinate on the site or row grid that starts at the core's corner."""
    steps = (value - origin) / grid
    steps = math.floor(steps + 1e-6) if down else round(steps)
    return round(origin + steps * grid, 3)


def port_of(port_name):
    """RMII port number of a top port such as rmii_txd[5], or None."""
    match = re.fullmatch(r"(rmii_\w+)\[(\d+)\]", port_name)
    if not match:
        return None
    bit = int(match.group(2))
    return bit // 2 if match.group(1) in DIBIT_BUSES else bit


def pad_sort_key(port_name):
    match = re.fullmatch(r"(rmii_\w+)\[(\d+)\]", port_name)
    return (PORT_ORDER.index(match.group(1)), int(match.group(2)))


def pad_ring(instances, settings):
    """Pad instance names of each side in row order, supply pads spread among the signal pads."""
    signal_pads = {}
    for name, (master, pins) in instances.items():
        if PAD_MASTER.fullmatch(master):
            signal_pads[pins["pad"]] = name
    supply_pads = {}
    for name, (master, _) in instances.items():
        if SUPPLY_MASTER.match(master):
            side = re.search(r"_(south|east|north|west)\d+$", name)
            if not side:
                sys.exit(f"floorplan: supply pad {name} names no side")
            supply_pads.setdefault(side.group(1), []).append(name)

    placed = set()
    ring = {}
    for side, groups in settings["pads"].items():
        signals = []
        for group in groups:
            if group.startswith("port "):
                number = int(group.split()[1])
                ports = sorted((p for p in signal_pads if port_of(p) == number), key=pad_sort_key)
            else:
                ports = settings["interfaces"][group]
            for port in ports:
                if port not in signal_pads:
                    sys.exit(f"floorplan: no pad drives port {port}")
                signals.append(signal_pads[port])
                placed.add(port)
        ring[side] = spread(signals, interleave(supply_pads.get(side, [])))
    missing = sorted(set(signal_pads) - placed)
    if missing:
        sys.exit(f"floorplan: pads of ports {missing} are on no side")
    return ring


def alternate(first, second):
    """Merges two lists, taking from the longer one first."""
    if len(second) > len(first):
        first, second = second, first
    merged = []
    for index, name in enumerate(first):
        merged.append(name)
        if index < len(second):
            merged.append(second[index])
    return merged


def interleave(names):
    """Supply pads in the order core, I/O, core, I/O, with VDD and VSS alternating in each kind."""
    kind = lambda tag: sorted(n for n in names if f"_{tag}_" in n)
    core = alternate(kind("vdd"), kind("vss"))
    io = alternate(kind("iovdd"), kind("iovss"))
    return alternate(core, io)


def spread(signals, supplies):
    """Puts the supply pads at even steps between the signal pads."""
    count = len(signals) + len(supplies)
    slots = {round((k + 0.5) * count / len(supplies)) for k in range(len(supplies))} if supplies else set()
    if len(slots) != len(supplies):
        sys.exit("floorplan: supply pads collide in the ring")
    order, signal_iter, supply_iter = [], iter(signals), iter(supplies)
    for index in range(count):
        order.append(next(supply_iter) if index in slots else next(signal_iter))
    return order


def find_macro(instances, pattern):
    names = [n for n, (m, _) in instances.items() if MACRO_MASTER.fullmatch(m) and re.fullmatch(pattern, n)]
    if len(names) != 1:
        sys.exit(f"floorplan: expected one macro named like {pattern}, found {names}")
    return names[0]


def place_macros(instances, lefs, settings, core):
    """Macro boxes in die coordinates: (name, master, x, y, orientation, pin side)."""
    x0, y0, width, height = core
    spine = settings["spine_um"]
    channel = settings["channel_um"]
    back = settings["back_gap_um"]
    grid_x, grid_y = settings["site_x_um"], settings["row_um"]
    placements = []

    def put(name, x, y, facing, down=False):
        master = instances[name][0]
        macro = lefs[master]
        placements.append({
            "name": name, "master": master,
            "x": snap(x, x0, grid_x), "y": snap(y, y0, grid_y, down),
            "width": macro["width"], "height": macro["height"],
            "orientation": orientation(macro, facing), "pins": facing,
        })

    # BANK BLOCK
    # Rows from the bottom: 6 7 pins up, 4 5 pins down, 2 3 pins up, 0 1 pins down.
    banks = [find_macro(instances, rf"u_core\.u_bank{k}\.u_macro") for k in range(8)]
    bank = lefs[instances[banks[0]][0]]
    block_width = 2 * bank["width"] + spine
    block_height = 4 * bank["height"] + 2 * channel + back
    left = x0 + (width - block_width) / 2
    right = left + bank["width"] + spine
    bottom = y0 + (height - block_height) / 2
    rows = [
        (bottom, "up", (6, 7)),
        (bottom + bank["height"] + channel, "down", (4, 5)),
        (bottom + 2 * bank["height"] + channel + back, "up", (2, 3)),
        (bottom + 3 * bank["height"] + 2 * channel + back, "down", (0, 1)),
    ]
    for y, facing, (first, second) in rows:
        put(banks[first], left, y, facing)
        put(banks[second], right, y, facing)

    # ADDRESS TABLE
    # The ways stand under the bank columns, so that the gap between them lines up with the spine and the clock pads.
    ways = [find_macro(instances, rf"u_core\.u_fdb_way{k}\.u_macro") for k in range(2)]
    put(ways[0], left, y0, "up")
    put(ways[1], right, y0, "up")

    # QUEUE MEMORIES
    north = [find_macro(instances, rf"u_core\.u_{n}\.u_macro") for n in ("link", "qent", "desc")]
    widths = [lefs[instances[n][0]]["width"] for n in north]
    gap = settings["north_gap_um"]
    x = x0 + (width - sum(widths) - gap * (len(north) - 1)) / 2
    for name, macro_width in zip(north, widths):
        macro_height = lefs[instances[name][0]]["height"]
        put(name, x, y0 + height - macro_height, "down", down=True)
        x += macro_width + gap

    return placements


def blockages(placements, settings, core):
    """Hard placement blockages around each macro and in the gap between the inner bank rows."""
    x0, y0, width, height = core
    keep = settings["keepout_um"]
    pin_keep = settings["pin_keepout_um"]
    boxes = []
    for p in placements:
        below = pin_keep if p["pins"] == "down" else keep
        above = pin_keep if p["pins"] == "up" else keep
        x1 = max(x0, p["x"] - keep)
        y1 = max(y0, p["y"] - below)
        x2 = min(x0 + width, p["x"] + p["width"] + keep)
        y2 = min(y0 + height, p["y"] + p["height"] + above)
        boxes.append((round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)))
    inner = sorted((p for p in placements if "u_bank" in p["name"]), key=lambda p: p["y"])
    lower = max(p["y"] + p["height"] for p in inner[2:4])
    upper = min(p["y"] for p in inner[4:6])
    xs = [p["x"] for p in inner] + [p["x"] + p["width"] for p in inner]
    boxes.append((round(min(xs), 3), round(lower, 3), round(max(xs), 3), round(upper, 3)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default=str(Path(__file__).with_name("floorplan.toml")))
    parser.add_argument("--die", required=True, help="the flow's DIE_AREA: x1 y1 x2 y2 in um")
    parser.add_argument("--core", required=True, help="the flow's CORE_AREA: x1 y1 x2 y2 in um")
    parser.add_argument("--out", required=True, help="folder for pads.tcl, macros.tcl and floorplan.json")
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    instances = read_netlist(args.netlist)
    lefs = read_lef_macros(args.lef)

    # OUTLINE
    die = [float(v) for v in args.die.split()]
    core_box = [float(v) for v in args.core.split()]
    width, height = core_box[2] - core_box[0], core_box[3] - core_box[1]
    core = (core_box[0], core_box[1], width, height)

    ring = pad_ring(instances, settings)
    placements = place_macros(instances, lefs, settings, core)
    boxes = blockages(placements, settings, core)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["# Written by flow/floorplan.py from the synthesized netlist"]
    for row, names in ring.items():
        lines.append(f"set pad_row_{row} {{{' '.join(names)}}}")
    (out / "pads.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Written by flow/floorplan.py from the synthesized netlist"]
    for p in placements:
        lines.append(f"place_macro -macro_name {{{p['name']}}} -location {{{p['x']} {p['y']}}} -orientation {p['orientation']} -exact")
    for x1, y1, x2, y2 in boxes:
        lines.append(f"create_blockage -region {{{x1} {y1} {x2} {y2}}}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    macro_area = sum(p["width"] * p["height"] for p in placements)
    summary = {
        "die_um": die,
        "core_um": core_box,
        "macro_area_um2": round(macro_area, 1),
        "pads": ring,
        "macros": placements,
        "blockages": boxes,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: die {die[2]:.1f} um, core {width:.1f} x {height:.1f} um, {len(placements)} macros of {macro_area / 1e6:.3f} mm2, "
          f"{sum(len(v) for v in ring.values())} pads")


if __name__ == "__main__":
    main()
