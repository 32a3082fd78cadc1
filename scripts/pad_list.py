#!/usr/bin/env python3
import argparse
import sys

FINAL_DEF = "build/flow/orfs/results/ihp-sg13g2/pktbuf/eco/6_final.def"
PAD_CELL = "sg13g2_IOPad"
BOND_PREFIX = "IO_BOND_"
SUPPLY_KINDS = {"VDD": "core", "VSS": "core", "IOVDD": "io", "IOVSS": "io"}
EDGES = ("south", "east", "north", "west")


class DefError(Exception):
    pass


# DEF READING
def statements(lines, header):
    section = header[0]
    declared = number(header[1] if len(header) > 1 else "", section)
    tokens = []
    count = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise DefError(f"{section}: statement not ended before END {section}")
            if count != declared:
                raise DefError(f"{section}: {count} statements, {declared} declared")
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            if tokens[0] != "-" or len(tokens) < 4:
                raise DefError(f"{section}: bad statement: {' '.join(tokens[:6])}")
            count += 1
            yield tokens[:-1]
            tokens = []
    raise DefError(f"{section}: file ends before END {section}")


def number(text, context):
    try:
        return int(text)
    except ValueError:
        raise DefError(f"{context}: '{text}' is not a number") from None


def placement(tokens, context):
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            point = tokens[index + 1:index + 6]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise DefError(f"{context}: bad placement")
            return number(point[1], context), number(point[2], context), point[4]
    return None


def rotate(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turns:
        raise DefError(f"unknown orientation {orient}")
    return turns[orient]


def pin_ports(tokens, context):
    ports = []
    chunks = " ".join(tokens).split("+ PORT")
    for chunk in chunks[1:] or chunks:
        words = chunk.split()
        if "LAYER" not in words:
            raise DefError(f"{context}: port without a layer shape")
        at = words.index("LAYER")
        shape = words[at + 2:at + 10]
        if len(shape) < 8 or shape[0] != "(" or shape[3] != ")" or shape[4] != "(" or shape[7] != ")":
            raise DefError(f"{context}: bad port shape")
        corners = [number(text, context) for text in (shape[1], shape[2], shape[5], shape[6])]
        place = placement(words, context)
        if place is None:
            raise DefError(f"{context}: port not placed")
        x, y, orient = place
        first = rotate(corners[0], corners[1], orient)
        second = rotate(corners[2], corners[3], orient)
        ports.append((words[at + 1],
                      x + min(first[0], second[0]), y + min(first[1], second[1]),
                      x + max(first[0], second[0]), y + max(first[1], second[1])))
    if not ports:
        raise DefError(f"{context}: no port")
    return ports


def read_def(path):
    units = None
    die = None
    pads = {}
    bonds = {}
    pins = []
    ended = False
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = number(words[3], "UNITS")
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 10:
                    raise DefError("DIEAREA is not a rectangle")
                die = [number(words[index], "DIEAREA") for index in (2, 3, 6, 7)]
            elif words[:1] == ["COMPONENTS"]:
                for tokens in statements(lines, words):
                    name, master = tokens[1], tokens[2]
                    if master.startswith(PAD_CELL) or name.startswith(BOND_PREFIX):
                        place = placement(tokens, name)
                        if place is None:
                            raise DefError(f"{name}: not placed")
                        (pads if master.startswith(PAD_CELL) else bonds)[name] = (master, *place)
            elif words[:1] == ["PINS"]:
                for tokens in statements(lines, words):
                    pins.append((tokens[1], pin_ports(tokens, tokens[1])))
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    # A cut after the pins would still give a whole pad list, but the file is not the final DEF.
    if not ended:
        raise DefError("file ends before END DESIGN")
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA")
    if not pads or not pins:
        raise DefError("no I/O pads or no pins")
    return units, die, pads, bonds, pins


# PADS BY EDGE
def pad_rows(units, die, pads, bonds, pins):
    ports_at = {}
    for pin, ports in pins:
        for _, left, bottom, right, top in ports:
            ports_at[(left, bottom)] = (pin, (left + right) / 2, (bottom + top) / 2)

    rows = {edge: [] for edge in EDGES}
    for name, (master, _, _, _) in pads.items():
        bond = bonds.get(BOND_PREFIX + name)
        if bond is None:
            raise DefError(f"{name}: no bond pad")
        port = ports_at.get((bond[1], bond[2]))
        if port is None:
            raise DefError(f"{name}: no pin on its bond pad")
        pin, x, y = port
        distances = {"south": y - die[1], "east": die[2] - x, "north": die[3] - y, "west": x - die[0]}
        edge = min(distances, key=distances.get)
        rows[edge].append((pin, name, master, x / units, y / units))

    # Counter-clockwise from the south-west corner
    rows["south"].sort(key=lambda row: row[3])
    rows["east"].sort(key=lambda row: row[4])
    rows["north"].sort(key=lambda row: -row[3])
    rows["west"].sort(key=lambda row: -row[4])
    return rows


# TABLES
def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def smallest_pitch(edge_rows, edge):
    along = 3 if edge in ("south", "north") else 4
    spots = sorted(row[along] for row in edge_rows)
    return min((second - first for first, second in zip(spots, spots[1:])), default=0.0)


def write_tables(rows, out):
    summary = []
    for edge in EDGES:
        kinds = [SUPPLY_KINDS.get(row[0], "signal") for row in rows[edge]]
        summary.append((edge, len(kinds), kinds.count("signal"), kinds.count("core"), kinds.count("io"),
                        f"{smallest_pitch(rows[edge], edge):.0f}"))
    out.write(table(("edge", "pads", "signal", "core supply", "I/O supply", "smallest pitch (um)"), summary) + "\n")

    count = 0
    for edge in EDGES:
        body = []
        for pin, name, master, x, y in rows[edge]:
            count += 1
            body.append((count, pin, name, master, f"{x:.0f}", f"{y:.0f}"))
        title = f"{edge.capitalize()} edge"
        out.write(f"\n{title}\n{'~' * len(title)}\n\n")
        out.write(table(("no.", "pin", "pad", "cell", "x (um)", "y (um)"), body) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the pads of the final layout by edge.")
    parser.add_argument("def_file", nargs="?", default=FINAL_DEF)
    args = parser.parse_args()
    try:
        rows = pad_rows(*read_def(args.def_file))
    except (DefError, OSError) as error:
        sys.exit(f"pad_list: {args.def_file}: {error}")
    write_tables(rows, sys.stdout)


if __name__ == "__main__":
    main()
