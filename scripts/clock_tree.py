import argparse
import statistics
import sys
from pathlib import Path

from openroad import Design, Tech, Timing

INSERTION_MAX_NS = 3.5
SKEW_MAX_NS = 0.6
LEAD_NS = (0.2, 0.4)
SRAM_CLOCK_PINS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")
CORNER_LIBS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

passed = 0
failed = 0


def judge(ok, item):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'} {item}")
    if ok:
        passed += 1
    else:
        failed += 1


def plain(name):
    return name.replace("\\", "")


def finish():
    print("DONE")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# REGISTERS AT AN SRAM
# Buffers between a register and the macro's pins are passed through, and nothing else is.
def is_register(inst):
    return inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_sdf"))


def driving_register(iterm):
    net = iterm.getNet()
    while net is not None:
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if is_register(inst):
            return inst
        if not inst.getMaster().getName().startswith(BUFFERS):
            return None
        net = inst.findITerm("A").getNet()
    return None


def loaded_registers(iterm):
    found = []
    work = [iterm.getNet()]
    while work:
        net = work.pop()
        if net is None:
            continue
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            if is_register(inst):
                found.append(inst)
            elif inst.getMaster().getName().startswith(BUFFERS):
                work.append(inst.findITerm("X").getNet())
    return found


def clock_pin(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "GATE_N"):
            return iterm
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="parasitics of the routed layout")
    parser.add_argument("--estimate", action="store_true", help="placement parasitics, for a layout not yet routed")
    parser.add_argument("--corner", choices=sorted(CORNER_LIBS), required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--platform", required=True, help="the flow's platform folder, for LEF and Liberty")
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--srams", required=True, help="macro names, separated by spaces")
    args = parser.parse_args()

    platform = Path(args.platform)
    sram_dir = Path(args.sram_dir)
    srams = args.srams.split()
    for path in [args.def_file, args.sdc] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            judge(False, f"missing input {path}")
            finish()
    if not args.spef and not args.estimate:
        judge(False, "no parasitics given (--spef)")
        finish()

    # DESIGN
    tech = Tech()
    tech.readLef(str(platform / "lef/sg13g2_tech.lef"))
    tech.readLef(str(platform / "lef/sg13g2_stdcell.lef"))
    tech.readLef(str(platform / "lef/sg13g2_io.lef"))
    tech.readLef(str(platform / "lef/bondpad_70x70.lef"))
    for sram in srams:
        tech.readLef(str(sram_dir / f"lef/{sram}.lef"))
    cells, pads, suffix = CORNER_LIBS[args.corner]
    tech.readLiberty(str(platform / f"lib/{cells}.lib"))
    tech.readLiberty(str(platform / f"lib/{pads}.lib"))
    for sram in srams:
        tech.readLiberty(str(sram_dir / f"lib/{sram}_{suffix}.lib"))
    design = Design(tech)
    design.readDef(args.def_file)
    design.evalTclString(f"read_sdc {args.sdc}")
    design.evalTclString(f"source {platform / 'setRC.tcl'}")
    if args.spef:
        design.evalTclString(f"read_spef {args.spef}")
    else:
        design.evalTclString("estimate_parasitics -placement")
    design.evalTclString("set_propagated_clock [all_clocks]")
    timing = Timing(design)
    block = design.getBlock()

    # SINKS
    # The database keeps escaped names, so the timer's pins are named through it.
    names = design.evalTclString(
        f"join [lmap pin [all_registers -clock {args.clock} -clock_pins] {{[sta::sta_to_db_pin $pin] getName}}] \\n"
    ).split("\n")
    sinks = {}
    unresolved = []
    for name in filter(None, names):
        inst_name, _, pin = name.rpartition("/")
        inst = block.findInst(inst_name)
        if inst is None or inst.findITerm(pin) is None:
            unresolved.append(name)
        elif not inst.getMaster().getName().startswith("RM_"):
            sinks[name] = inst.findITerm(pin)
    if unresolved:
        judge(False, f"{len(unresolved)} clock pins not found in the layout, such as {plain(unresolved[0])}")
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in srams]
    for inst in macros:
        for pin in SRAM_CLOCK_PINS:
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                sinks[f"{inst.getName()}/{pin}"] = iterm
    if len(sinks) < 100 or not macros:
        judge(False, f"clock {args.clock} reaches only {len(sinks)} sinks and {len(macros)} memories")
        finish()

    arrival = {}
    for name, iterm in sinks.items():
        value = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(value):
            judge(False, f"{plain(name)} has no clock arrival")
            continue
        arrival[name] = value * 1e9
    label = f"{args.corner} corner, {'placement parasitics' if args.estimate else 'extracted parasitics'}"

    # INSERTION AND SKEW
    latest = max(arrival, key=arrival.get)
    earliest = min(arrival, key=arrival.get)
    skew = arrival[latest] - arrival[earliest]
    judge(arrival[latest] <= INSERTION_MAX_NS,
          f"insertion {arrival[latest]:.3f} ns at {plain(latest)}, limit {INSERTION_MAX_NS} ns ({label})")
    judge(skew <= SKEW_MAX_NS,
          f"skew {skew:.3f} ns over {len(arrival)} sinks, {plain(earliest)} to {plain(latest)}, "
          f"limit {SKEW_MAX_NS} ns ({label})")
    print(f"FIGURE clock_insertion_{args.corner}_ns {arrival[latest]:.3f}")
    print(f"FIGURE clock_skew_{args.corner}_ns {skew:.3f}")

    # SRAM CLOCK LEAD
    for inst in sorted(macros, key=lambda i: i.getName()):
        registers = set()
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getMTerm().getName() in SRAM_CLOCK_PINS:
                continue
            if iterm.isInputSignal():
                register = driving_register(iterm)
                if register is not None:
                    registers.add(register)
            elif iterm.isOutputSignal():
                registers.update(loaded_registers(iterm))
        times = []
        for register in registers:
            pin = clock_pin(register)
            name = f"{register.getName()}/{pin.getMTerm().getName()}" if pin else None
            if name in arrival:
                times.append(arrival[name])
        memory_pin = f"{inst.getName()}/A_CLK"
        if not times or memory_pin not in arrival:
            judge(False, f"{plain(inst.getName())}: no interface registers or no clock arrival found")
            continue
        leads = [t - arrival[memory_pin] for t in times]
        lead = statistics.mean(leads)
        # The lead is the slow corner's read budget (design review, DR8), and the tree's delays shrink by about
        # half at the fast corner: there the SRAM must still lead, by no more than the upper limit.
        low = LEAD_NS[0] if args.corner == "slow" else 0.0
        judge(low < lead <= LEAD_NS[1] if low == 0.0 else low <= lead <= LEAD_NS[1],
              f"{plain(inst.getName())}: clock leads its {len(times)} interface registers by {lead:.3f} ns "
              f"(from {min(leads):.3f} to {max(leads):.3f}), limits {low} to {LEAD_NS[1]} ns ({args.corner})")
        print(f"FIGURE sram_lead_{args.corner}_{plain(inst.getName())}_ns {lead:.3f}")

    finish()


main()
