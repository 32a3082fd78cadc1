#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
MUX = re.compile(r"^sg13g2_mux2")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT", "COUT", "SUM"}
ESCAPED = r"\\\S+\s"
NAME = rf"(?:{ESCAPED}|[A-Za-z_][A-Za-z0-9_$]*)"


# NETLIST
class Netlist:
    def __init__(self, text):
        self.cells = {}                      # instance -> (cell, {pin: net})
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.driver = {}                     # net -> (instance, pin)
        self.parse(text)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        instance = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
        for statement in self.statements(text):
            words = statement.split(None, 1)
            head = words[0] if words else ""
            if head == "assign":
                raise ValueError("netlist holds an assign, which this reader does not follow: " + statement.strip()[:80])
            if head in ("", "module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                continue
            match = instance.match(statement)
            if not match:
                raise ValueError("unreadable statement: " + statement.strip()[:80])
            cell = match.group(1).strip()
            name = self.net_name(match.group(2))
            pins = {}
            for pin, net in self.connections(match.group(3)):
                # Buses of the macros are left out, since no chain passes through a macro.
                if net and not net.startswith("{"):
                    pins[pin] = self.net_name(net)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def connections(text):
        for match in re.finditer(r"\.(\w+)\s*\(", text):
            depth = 1
            index = match.end()
            start = index
            while index < len(text) and depth:
                char = text[index]
                if char == "\\":
                    while index < len(text) and not text[index].isspace():
                        index += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                index += 1
            yield match.group(1), text[start:index - 1].strip()

    @staticmethod
    def statements(text):
        # Escaped names end at white space and are kept whole, whatever they hold.
        buffer = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                buffer.append(text[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                yield "".join(buffer)
                buffer = []
            else:
                buffer.append(char)
            index += 1
        yield "".join(buffer)


# CHAINS
def chain_ends(netlist):
    ends = []
    for k in range(CHAINS):
        in_pad = netlist.cells.get(f"u_pad_rmii_rxd_{2 * k}")
        out_pad = netlist.cells.get(f"u_pad_rmii_txd_{2 * k}")
        if in_pad is None or out_pad is None:
            raise ValueError(f"no pads for chain {k}")
        start = in_pad[1].get("p2c")
        net = out_pad[1].get("c2p")
        # The scan mux is found behind any buffers in front of the pad.
        while net in netlist.driver:
            instance, _ = netlist.driver[net]
            cell, pins = netlist.cells[instance]
            if MUX.match(cell):
                ends.append((start, instance))
                break
            if not BUFFER.match(cell):
                raise ValueError(f"chain {k}: {instance} ({cell}) stands between the scan mux and its pad")
            net = pins.get("A")
        else:
            raise ValueError(f"chain {k}: no scan mux drives the pad of rmii_txd[{2 * k}]")
    return ends


def reaches_chain(netlist, buffer, end_mux):
    """Whether a chain pin lies behind this buffer or inverter, through buffers and inverters alone."""
    work = [buffer]
    seen = set()
    while work:
        instance = work.pop()
        if instance in seen:
            continue
        seen.add(instance)
        pins = netlist.cells[instance][1]
        for load, pin in netlist.loads.get(pins.get("Y", pins.get("X")), []):
            cell = netlist.cells[load][0]
            if (SCAN_FLOP.match(cell) and pin == "SCD") or (LOCKUP_LATCH.match(cell) and pin == "D") or \
                    (load == end_mux and pin == "A1"):
                return True
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                work.append(load)
    return False


def follow(netlist, k, start, end_mux):
    members = []
    latches = 0
    net = start
    inverted = False
    visited = set()
    while True:
        if net in visited:
            raise ValueError(f"chain {k} loops at net {net}")
        visited.add(net)
        steps = []
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                steps.append(("flop", instance))
            elif LOCKUP_LATCH.match(cell) and pin == "D":
                steps.append(("latch", instance))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                steps.append(("buffer", instance))
            elif instance == end_mux and pin == "A1":
                steps.append(("end", instance))
        chain_steps = [step for step in steps if step[0] != "buffer"]
        if len(chain_steps) > 1:
            raise ValueError(f"chain {k} branches at net {net}: " + ", ".join(s[1] for s in chain_steps))
        if not chain_steps:
            # Repair may split the chain's net into buffer and inverter branches that also feed logic: the chain
            # goes on along the one branch that reaches a chain pin.
            buffers = [step for step in steps if step[0] == "buffer"]
            if len(buffers) > 1:
                buffers = [step for step in buffers if reaches_chain(netlist, step[1], end_mux)]
            if len(buffers) != 1:
                raise ValueError(f"chain {k} stops at net {net} after {len(members)} flops")
            chain_steps = buffers
        kind, instance = chain_steps[0]
        cell, pins = netlist.cells[instance]
        if kind == "end":
            return members, inverted, latches
        if kind == "buffer":
            if INVERTER.match(cell):
                inverted = not inverted
            net = pins.get("Y", pins.get("X"))
            continue
        if kind == "flop":
            members.append(instance)
        else:
            latches += 1
        net = pins.get("Q")
        if net is None:
            raise ValueError(f"chain {k}: {instance} has no Q net")


# RESET FLOPS
# A reset flop is one whose Q reaches an asynchronous reset pin through logic alone.
def reset_flops(netlist):
    seen_nets = set()
    found = set()
    work = [pins["RESET_B"] for cell, pins in netlist.cells.values() if "RESET_B" in pins]
    while work:
        net = work.pop()
        if net in seen_nets or net not in netlist.driver:
            continue
        seen_nets.add(net)
        instance, _ = netlist.driver[net]
        cell, pins = netlist.cells[instance]
        if SCAN_FLOP.match(cell) or re.match(r"^sg13g2_df", cell):
            found.add(instance)
            continue
        if LOCKUP_LATCH.match(cell) or cell.startswith("RM_") or cell.startswith("sg13g2_IOPad"):
            continue
        work.extend(net_in for pin_in, net_in in pins.items() if pin_in not in OUTPUT_PINS)
    return found


# BENCH INCLUDE
def escaped(name):
    return "\\" + name + " "


def write_include(path, chains, resets):
    lines = ["// Generated by scripts/scan_chains.py from the netlist under test.",
             f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(len(members)) for members, _, _ in chains)}}};",
             f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(str(int(inverted)) for _, inverted, _ in chains)}}};",
             f"localparam int RESET_FLOPS = {max(len(resets), 1)};"]
    lines.append("logic reset_flop_q [RESET_FLOPS];")
    lines.append("string reset_flop_name [RESET_FLOPS];")
    for index, (instance, net) in enumerate(resets):
        lines.append(f"assign reset_flop_q[{index}] = dut.{escaped(net)};")
    lines.append("initial begin")
    for index, (instance, net) in enumerate(resets):
        lines.append(f'  reset_flop_name[{index}] = "{instance}";')
    lines.append("end")
    if not resets:
        lines.append("assign reset_flop_q[0] = 1'bx;")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--include", type=Path, required=True, help="bench include to write")
    parser.add_argument("--report", type=Path, help="chain order, one flop a line")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist.read_text())
        chains = [follow(netlist, k, start, mux) for k, (start, mux) in enumerate(chain_ends(netlist))]
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    in_chain = {flop for members, _, _ in chains for flop in members}
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    resets = sorted(flop for flop in reset_flops(netlist) if flop in in_chain)
    reset_nets = [(flop, netlist.cells[flop][1]["Q"]) for flop in resets]

    passed = 0
    failed = 0
    for k, (members, inverted, latches) in enumerate(chains):
        print(f"PASS chain {k}: {len(members)} flops, {latches} lock-up latches{', inverted' if inverted else ''}")
        passed += 1
    unchained = scan_flops - in_chain
    if unchained:
        print(f"FAIL {len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")
        failed += 1
    else:
        print(f"PASS every one of {len(scan_flops)} scan flops is in a chain")
        passed += 1
    if reset_nets:
        print(f"PASS {len(reset_nets)} chained flops drive asynchronous resets")
        passed += 1
    else:
        print("FAIL no chained flop drives an asynchronous reset, so DR3 has nothing to check")
        failed += 1

    write_include(args.include, chains, reset_nets)
    if args.report:
        with args.report.open("w") as report:
            report.write("chain\tposition\tinstance\treset\n")
            for k, (members, _, _) in enumerate(chains):
                for position, flop in enumerate(members):
                    report.write(f"{k}\t{position}\t{flop}\t{int(flop in resets)}\n")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
