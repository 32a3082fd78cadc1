#!/usr/bin/env python3
"""Holds a placed pktbuf to its floorplan, scan and layer targets."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Checks:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, what, detail=""):
        (self.passes if condition else self.failures).append(f"{what}{': ' + detail if detail else ''}")
        return condition


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
        }
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", special.group(1))) if special else set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    signal_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", nets.group(1))) if nets else set()
    return die, components, special_layers, signal_layers


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            ys = []
            for pin_body in re.findall(r"^\s*PIN \S+\n(.*?)^\s*END ", body, re.M | re.S):
                if "USE SIGNAL" in pin_body:
                    ys += [float(r[1]) for r in re.findall(r"RECT ([\d.]+) ([\d.]+)", pin_body)]
            if ys:
                pins[name] = "bottom" if max(ys) < sizes[name][1] / 2 else "top"
    return sizes, pins


def make_value(config, name):
    """The value of a variable that flow/config.mk sets, after make's own expansion of what it names."""
    match = re.search(rf"^export {name}\s*[?:]?=\s*(.*)$", config, re.M)
    return match.group(1).strip() if match else None


def facing(orient, pin_edge):
    """Which way the pin edge of a macro points once it is placed."""
    down = pin_edge == "bottom"
    if orient in ("MX", "R180"):
        down = not down
    return "down" if down else "up"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the scan stitch")
    parser.add_argument("--config", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    checks = Checks()
    settings = tomllib.loads(Path(args.settings).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    config = Path(args.config).read_text()
    plan = json.loads(Path(args.floorplan).read_text())
    die, components, special_layers, signal_layers = read_def(args.def_file)
    platform = os.environ.get("PLATFORM_DIR", "")
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef"] + args.lef
    sizes, pin_edges = read_lef_sizes(lefs)
    x1, y1, x2, y2 = plan["core_um"]

    # OUTLINE AND UTILIZATION
    checks.expect(die == plan["die_um"], "die as planned", f"{die} against {plan['die_um']}")
    macros = {p["name"]: p for p in plan["macros"]}
    cell_area = 0.0
    unknown = set()
    for name, comp in components.items():
        if name in macros or comp["master"].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        if comp["master"] not in sizes:
            unknown.add(comp["master"])
            continue
        width, height = sizes[comp["master"]]
        cell_area += width * height
    checks.expect(not unknown, "every cell has a LEF size", ", ".join(sorted(unknown)))
    core_area = (x2 - x1) * (y2 - y1)
    utilization = (cell_area + plan["macro_area_um2"]) / core_area
    low, high = settings["utilization_band"]
    checks.expect(low <= utilization <= high, "utilization in its band",
                  f"{100 * utilization:.1f}% of the core, band {100 * low:.0f} to {100 * high:.0f}%")

    # MACROS
    for name, want in macros.items():
        comp = components.get(name)
        if not checks.expect(comp is not None, f"{name} is in the layout"):
            continue
        checks.expect(comp["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed", comp["status"])
        checks.expect(abs(comp["x"] - want["x"]) < 0.01 and abs(comp["y"] - want["y"]) < 0.01,
                      f"{name} where the floorplan puts it", f"({comp['x']}, {comp['y']}) against ({want['x']}, {want['y']})")
        checks.expect(comp["orient"] == want["orientation"], f"{name} orientation", f"{comp['orient']} against {want['orientation']}")
        edge = pin_edges.get(comp["master"])
        if not checks.expect(edge is not None, f"{name} pin edge known from the LEF"):
            continue
        width, height = sizes[comp["master"]]
        points = facing(comp["orient"], edge)
        room = comp["y"] - y1 if points == "down" else y2 - (comp["y"] + height)
        checks.expect(room >= settings["pin_room_um"], f"{name} pins face the core",
                      f"pins {points}, {room:.1f} um to the core edge, {settings['pin_room_um']} um needed")

    # KEEPOUTS
    intruders = []
    for name, comp in components.items():
        if name in macros or comp["x"] is None or comp["master"] not in sizes or comp["master"].startswith("sg13g2_IOPad"):
            continue
        width, height = sizes[comp["master"]]
        for bx1, by1, bx2, by2 in plan["blockages"]:
            if comp["x"] < bx2 - 1e-3 and bx1 < comp["x"] + width - 1e-3 and comp["y"] < by2 - 1e-3 and by1 < comp["y"] + height - 1e-3:
                intruders.append(name)
                break
    checks.expect(not intruders, "no cell in a keepout", f"{len(intruders)} cells, such as {', '.join(intruders[:3])}")

    # SCAN CHAINS
    with open(args.chains) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    chain_count = int(make_value(config, "SCAN_CHAINS"))
    balance = float(make_value(config, "SCAN_BALANCE"))
    checks.expect(sorted(chains) == list(range(chain_count)), "one chain per scan port",
                  f"chains {sorted(chains)}")
    flops = [len([r for r in chain if r["tree"] != "latch"]) for chain in chains.values()]
    if flops:
        checks.expect(max(flops) <= (1 + balance) * min(flops), "chains balanced",
                      f"{min(flops)} to {max(flops)} flops")
    scan_cells = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdfrbp")}
    stitched = [r["instance"] for r in rows if r["tree"] != "latch"]
    checks.expect(set(stitched) == scan_cells and len(stitched) == len(scan_cells), "every scan flop on one chain",
                  f"{len(stitched)} stitched, {len(scan_cells)} in the layout")
    for number, chain in sorted(chains.items()):
        checks.expect(not re.search(r"\.meta\$", chain[-1]["instance"]), f"chain {number} ends off a synchronizer",
                      chain[-1]["instance"])
        for before, after in zip(chain, chain[1:]):
            if before["tree"] in ("ref", "core") and after["tree"] in ("ref", "core") and before["tree"] != after["tree"]:
                checks.expect(False, f"chain {number} has a lock-up latch between trees",
                              f"{before['instance']} to {after['instance']}")

    # ROUTING LAYERS
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    checks.expect(make_value(config, "MAX_ROUTING_LAYER") == top, "signal layers end at the limit",
                  f"MAX_ROUTING_LAYER {make_value(config, 'MAX_ROUTING_LAYER')}, limit {top}")
    checks.expect(all(LAYERS.index(l) <= LAYERS.index(top) for l in signal_layers), "signal wires under the limit",
                  ", ".join(sorted(signal_layers)))
    checks.expect(all(LAYERS.index(l) <= LAYERS.index(top_supply) for l in special_layers), "supply wires under the limit",
                  ", ".join(sorted(special_layers)))
    checks.expect({"TopMetal1", "TopMetal2", "Metal5"} <= special_layers, "grid on TopMetal1, TopMetal2 and Metal5",
                  ", ".join(sorted(special_layers)))

    print(f"utilization {100 * utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells, {plan['macro_area_um2'] / 1e6:.3f} mm2 of macros), "
          f"{len(stitched)} scan flops in {len(chains)} chains of {min(flops)} to {max(flops)}")
    for line in checks.failures:
        print(f"FAIL {line}")
    print(f"check-floorplan: {len(checks.passes)} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
