#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

# UNITS
# Module, copies in the chip, and the instance path of its registers in the chip's flat netlist.
UNITS = [
    ("rmii_mac", 8, r"u_core\.g_port\[\d+\]\.u_mac\."),
    ("tdm_wheel", 1, r"u_core\.u_wheel\."),
    ("ingress_parser", 1, r"u_core\.u_parser\."),
    ("fdb", 1, r"u_core\.u_fdb\."),
    ("queue_mgr", 1, r"u_core\.u_qm\."),
    ("egress_sched", 8, r"u_core\.g_sched\[\d+\]\.u_sched\."),
    ("tx_fetch", 1, r"u_core\.u_txf\."),
    ("csr", 1, r"u_core\.u_csr\."),
    ("spi_slave", 1, r"u_core\.u_spi\."),
    ("mdio_master", 1, r"u_core\.u_mdio\."),
    ("jtag_tap", 1, r"u_core\.u_tap\."),
    ("mbist_ctrl", 1, r"u_core\.u_mbist\."),
    ("sram_1p_512x64", 10, r"u_core\.u_(bank\d|fdb_way\d)\."),
    ("sram_2p_512x16", 1, r"u_core\.u_link\."),
    ("sram_2p_512x32", 1, r"u_core\.u_qent\."),
    ("sram_1p_512x32", 1, r"u_core\.u_desc\."),
    ("pktbuf_core", 1, r"u_core\."),
    ("pktbuf", 1, r""),
]

SUPPLY_PADS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if cell in SUPPLY_PADS:
        return "supply pad"
    if cell.startswith("sg13g2_IOPad"):
        return "signal pad"
    if cell.startswith("sg13g2_"):
        return "register" if re.match(r"sg13g2_(s?df|dl)", cell) else "logic"
    return "black box"


def tally_by_kind(counts):
    kinds = Counter()
    for cell, number in counts.items():
        kinds[kind(cell)] += number
    kinds["cells"] = kinds["logic"] + kinds["register"]
    return kinds


def read_unit(path):
    counts = Counter()
    for line in path.read_text().splitlines():
        cell, number = line.split()
        counts[cell] += int(number)
    return tally_by_kind(counts)


def read_chip_counts(path):
    counts = Counter()
    for line in path.read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if match and match.group(2) != "cells":
            counts[match.group(2)] += int(match.group(1))
    return tally_by_kind(counts)


def chip_registers_by_unit(netlist):
    names = []
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s+(sg13g2_\w+)\s+\\?(\S+)\s*\($", line)
        if match and kind(match.group(1)) == "register":
            names.append(match.group(2))
    by_unit = Counter()
    for name in names:
        for module, _, path in UNITS:
            if re.match(path, name):
                by_unit[module] += 1
                break
    return by_unit, len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--chip-counts", type=Path, required=True)
    parser.add_argument("--chip-netlist", type=Path, required=True)
    parser.add_argument("--num-classes", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    missing = [module for module, _, _ in UNITS if not (args.dir / f"{module}.cells").is_file()]
    if missing:
        sys.exit("no cell count for " + ", ".join(missing))

    chip = read_chip_counts(args.chip_counts)
    chip_registers, named_registers = chip_registers_by_unit(args.chip_netlist)
    if named_registers != chip["register"]:
        sys.exit(f"chip netlist holds {named_registers} registers by name, its counts {chip['register']}")

    rows = []
    total = Counter()
    for module, copies, _ in UNITS:
        alone = read_unit(args.dir / f"{module}.cells")
        if alone["black box"] and module not in ("pktbuf_core", "pktbuf"):
            sys.exit(f"{module} holds a black box")
        row = {
            "unit": module,
            "copies": copies,
            "cells_each": alone["cells"],
            "cells": alone["cells"] * copies,
            "registers": alone["register"] * copies,
            "registers_in_chip": chip_registers[module],
            "signal_pads": alone["signal pad"] * copies,
        }
        for key in ("cells", "registers", "registers_in_chip", "signal_pads"):
            total[key] += row[key]
        rows.append(row)

    rows.append({"unit": "sum of units", "copies": "", "cells_each": "", **total})
    rows.append({
        "unit": f"chip (NUM_CLASSES = {args.num_classes})",
        "copies": 1,
        "cells_each": "",
        "cells": chip["cells"],
        "registers": chip["register"],
        "registers_in_chip": chip["register"],
        "signal_pads": chip["signal pad"],
    })
    rows.append({
        "unit": "sum less chip",
        "copies": "",
        "cells_each": "",
        "cells": total["cells"] - chip["cells"],
        "registers": total["registers"] - chip["register"],
        "registers_in_chip": total["registers_in_chip"] - chip["register"],
        "signal_pads": total["signal_pads"] - chip["signal pad"],
    })

    with args.out.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    print(f"units {total['cells']} cells, chip {chip['cells']} cells and {chip['signal pad']} signal pads, "
          f"{chip['supply pad']} supply pads, {chip['sram']} SRAMs")
    print(f"difference {total['cells'] - chip['cells']:+d} cells "
          f"({100.0 * (total['cells'] - chip['cells']) / chip['cells']:+.1f}%)")


if __name__ == "__main__":
    main()
