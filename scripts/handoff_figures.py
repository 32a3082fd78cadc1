#!/usr/bin/env python3
"""Compare the RMII figures of the hand-off timing models with the timing of the sessions that wrote them."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def group_body(text, header):
    """Text inside the braces of the first group that starts with header."""
    start = text.find(header)
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    return None


def groups(text, name):
    """Bodies of every group called name at the top level of text."""
    bodies = []
    for match in re.finditer(r"\b" + name + r"\s*\([^)]*\)\s*\{", text):
        body = group_body(text[match.start():], match.group(0))
        if body is not None:
            bodies.append(body)
    return bodies


def numbers(quoted):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', quoted)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


class Library:
    def __init__(self, path):
        self.text = path.read_text()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", self.text):
            body = match.group(2)
            variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            indices = [numbers(index)[0] for index in re.findall(r"index_\d\s*\(([^)]*)\)", body)]
            self.templates[match.group(1)] = (variables, indices)

    def timing(self, pin, related, timing_type, late=True):
        body = group_body(self.text, 'pin("%s")' % pin)
        if body is None:
            raise ValueError("no pin %s" % pin)
        for arc in groups(body, "timing"):
            # The early arcs are the ones with an sdf_cond.
            if ('related_pin : "%s"' % related in arc and re.search(r"timing_type\s*:\s*%s;" % timing_type, arc)
                    and ("sdf_cond" not in arc) == late):
                return arc
        raise ValueError("no %s arc from %s to %s" % (timing_type, related, pin))

    def lookup(self, arc, table, point):
        match = re.search(table + r"\((\w+)\)\s*\{\s*values\s*\(([^)]*)\)", arc)
        if match is None:
            raise ValueError("no table %s" % table)
        variables, indices = self.templates[match.group(1)]
        rows = numbers(match.group(2))
        if len(variables) == 1:
            return interpolate(indices[0], rows[0], point[variables[0]])
        column = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
        return interpolate(indices[0], column, point[variables[0]])


def session_figures(log, tag):
    text = log.read_text()
    setup = re.search(tag + r" rmii_rxd\[0\] arrival (\S+) required (\S+) slack (\S+)", text)
    output = re.search(tag + r" rmii_txd\[0\] arrival (\S+)", text)
    if setup is None or output is None:
        raise ValueError("%s holds no %s figures" % (log, tag))
    return [float(value) for value in setup.groups()], float(output.group(1))


def sdc_figures(sdc):
    text = sdc.read_text()
    period = float(re.search(r"create_clock -name ref_clk -period (\S+)", text).group(1))
    uncertainty = float(re.search(r"set_clock_uncertainty -setup (\S+) ref_clk", text).group(1))
    input_delay = float(re.search(r"set_input_delay (\S+) -clock \[get_clocks \{ref_clk\}\] -max -add_delay "
                                  r"\[get_ports \{rmii_rxd\[0\]\}\]", text).group(1))
    return period, uncertainty, input_delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--load", type=float, required=True, help="board load of an RMII output, pF")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns between model and session setup")
    args = parser.parse_args()

    failed = False
    clock_to_output = {}
    setup = {}
    for corner in CORNERS:
        try:
            library = Library(args.dir / ("pktbuf_%s.lib" % corner))
            arc = library.timing("rmii_txd[0]", "ref_clk", "rising_edge")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": args.load}
            clock_to_output[corner] = max(library.lookup(arc, "cell_rise", point),
                                          library.lookup(arc, "cell_fall", point))
            arc = library.timing("rmii_rxd[0]", "ref_clk", "setup_rising")
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            setup[corner] = max(library.lookup(arc, "rise_constraint", point),
                                library.lookup(arc, "fall_constraint", point))
            print("     pktbuf_%s.lib  ref_clk to rmii_txd[0] at %.1f pF %.3f ns, rmii_rxd[0] setup %.3f ns"
                  % (corner, args.load, clock_to_output[corner], setup[corner]))
        except (OSError, ValueError, AttributeError) as error:
            print("FAIL pktbuf_%s.lib  %s" % (corner, error))
            failed = True

    if len(clock_to_output) == len(CORNERS):
        ordered = clock_to_output["slow"] > clock_to_output["typ"] > clock_to_output["fast"]
        print("%s clock to output falls from slow to typ to fast" % ("PASS" if ordered else "FAIL"))
        failed |= not ordered

    # The models hold no clock uncertainty, so it is taken off the sessions' setup requirement.
    try:
        period, uncertainty, input_delay = sdc_figures(args.dir / "pktbuf_func.sdc")
        (arrival, required, _), model_output = session_figures(args.dir / "run" / "liberty_slow.log", "model")
        (final_arrival, final_required, _), final_output = session_figures(args.dir / "run" / "sdc_func.log",
                                                                          "reference")
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL session figures  %s" % error)
        return 1
    session_setup = (arrival - input_delay) - (required - period) - uncertainty
    final_setup = (final_arrival - input_delay) - (final_required - period) - uncertainty
    print("     slow session without board driver  rmii_rxd[0] setup %.3f ns, rmii_txd[0] arrival %.3f ns"
          % (session_setup, model_output))
    print("     final timing with board driver      rmii_rxd[0] setup %.3f ns, rmii_txd[0] arrival %.3f ns"
          % (final_setup, final_output))
    if "slow" in setup:
        close = abs(setup["slow"] - session_setup) <= args.tolerance
        print("%s slow model setup within %.3f ns of its session (%.3f against %.3f)"
              % ("PASS" if close else "FAIL", args.tolerance, setup["slow"], session_setup))
        failed |= not close
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
