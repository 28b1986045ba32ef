"""Spare cells of a placed or final database, against the plan
(specification, "Spare cells").

    openroad -python -no_splash -exit scripts/spare_report.py DB [--limit UM] [--span UM] [--used]

Reads the clusters from the cells named spare_NNN_*, and prints their
count, mix and area and the largest distance from a standard cell to the
centre of its nearest cluster. Fails (exit 1, a line starting with FAIL)
when a cluster lacks a cell of its kind's mix, a supply pin is on no net,
a gate or tie has lost
dont_touch, an unused spare's input is not on its cluster's tie net or its
output drives anything but a scan chain, a spare flop is not clocked from
a clock port through one of the spare clock gates, a spare clock gate is
not shut by its band's enable flop (data input on the band's tie-high
cell, QN on the gate's enable, through buffers at most), the flops of a
spare clock gate spread wider than the span, or a standard cell lies
farther than the limit from every cluster. With --used, a spare whose
inputs were moved onto signal nets (by a metal ECO), or a gate whose
enable was moved onto its band's tie-high net, is listed as used and not
failed.
"""

import argparse
import collections
import math
import re
import sys

import odb

# kind: function -> count; kept equal to flow/spares.tcl
FULL = {"inv": 2, "buf": 1, "bufp": 1, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1,
        "aoi22": 1, "oai22": 1, "xor2": 1, "xnor2": 1, "hb4": 1, "flop": 2, "tie": 1}
SMALL = {"inv": 1, "bufp": 1, "nand2": 1, "nor2": 1, "aoi21": 1, "xor2": 1, "hb4": 1,
         "flop": 1, "tie": 1}
CELLS = {"inv": "INVx2", "buf": "BUFx2", "bufp": "BUFx4f", "nand2": "NAND2x1", "nor2": "NOR2x1",
         "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
         "xor2": "XOR2x1", "xnor2": "XNOR2x1", "hb4": "HB4xp67", "flop": "SDFHx1", "tie": "TIELOx1"}
NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+?)(?:_(\d+))?$")
GATE = re.compile(r"^spare_gate_(b\d+|cfg)_(\d+|en|hi)$")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERx", "DECAP")


def clock_gate(net):
    """The clock gate that drives a clock net, through buffers and inverters."""
    for _ in range(40):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            return driver
        iterm = driver.findITerm("A")
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
    return None


def clock_port(net):
    """The input port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(40):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        iterm = driver.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
    return None


def clock_port_like(net):
    """The input port behind a net, through buffers (the scan enable's tree)."""
    for _ in range(40):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not driver.getMaster().getName().startswith(("BUF", "HB")):
            return None
        iterm = driver.findITerm("A")
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
    return None


def source_net(net):
    """The net behind a net, back through buffers and delay cells (an enable net's repair)."""
    for _ in range(40):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not driver.getMaster().getName().startswith(("BUF", "HB")):
            return net
        iterm = driver.findITerm("A")
        if iterm is None or iterm.getNet() is None:
            return net
        net = iterm.getNet()
    return net


def chain_loads(net, depth=0):
    """Loads of a net, seen through single-input buffers and delay cells."""
    loads = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB")) and depth < 20:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    loads += chain_loads(output.getNet(), depth + 1)
        else:
            loads.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=15.0, help="largest distance to a cluster, um")
    parser.add_argument("--span", type=float, default=30.0,
                        help="largest spread of one gate's flops in x or in y, um")
    parser.add_argument("--used", action="store_true", help="spares used by an ECO are listed, not failed")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = []

    clusters = collections.defaultdict(list)
    enables = collections.defaultdict(dict)
    gates = collections.defaultdict(list)
    others = []
    for inst in block.getInsts():
        name = inst.getName()
        match = GATE.match(name)
        if match:
            if match.group(2).isdigit():
                gates[match.group(1)].append(inst)
            else:
                enables[match.group(1)][match.group(2)] = inst
            continue
        match = NAME.match(name)
        if match:
            clusters[int(match.group(1))].append((match.group(2), inst))
            continue
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith(PHYSICAL):
            continue
        box = inst.getBBox()
        others.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

    if not clusters:
        print("FAIL no spare cells (no instance named spare_NNN_*)")
        return 1
    expected = set(range(max(clusters) + 1))
    for missing in sorted(expected - set(clusters)):
        failures.append(f"cluster spare_{missing:03d} missing (numbering has a gap)")

    mix = collections.Counter()
    gated = collections.defaultdict(list)
    area = 0.0
    kinds = collections.Counter()
    centres = []
    used = []
    for index in sorted(clusters):
        members = clusters[index]
        functions = collections.Counter(function for function, _ in members)
        kind = "full" if functions == collections.Counter(FULL) else (
            "small" if functions == collections.Counter(SMALL) else None)
        if kind is None:
            failures.append(f"cluster spare_{index:03d}: mix {dict(functions)} is neither plan mix")
        kinds[kind or "other"] += 1
        ties = [inst for function, inst in members if function == "tie"]
        tie_net = ties[0].findITerm("L").getNet() if ties else None
        xs, ys = [], []
        for function, inst in members:
            master = inst.getMaster()
            mix[master.getName()] += 1
            area += master.getWidth() * master.getHeight() / dbu / dbu
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / dbu)
            ys.append((box.yMin() + box.yMax()) / 2 / dbu)
            if not master.getName().startswith(CELLS.get(function, "?") + "_ASAP7_75t_"):
                failures.append(f"{inst.getName()} is a {master.getName()}, not a {CELLS.get(function)}")
            if not inst.isPlaced():
                failures.append(f"{inst.getName()} is not placed")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")
            if function != "flop" and not inst.isDoNotTouch():
                failures.append(f"{inst.getName()} has lost dont_touch")
            if function == "tie":
                continue
            signal_inputs = [iterm for iterm in inst.getITerms()
                             if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
            off_tie = [iterm.getMTerm().getName() for iterm in signal_inputs
                       if iterm.getNet() is None or iterm.getNet() != tie_net]
            driven = [iterm for iterm in inst.getITerms()
                      if iterm.isOutputSignal() and iterm.getNet() is not None]
            if function == "flop":
                clock_net = inst.findITerm("CLK").getNet()
                port = clock_port(clock_net) if clock_net else None
                if port not in ("core_clk", "cfg_clk"):
                    failures.append(f"{inst.getName()}: clock not from a clock port ({port})")
                gate = clock_gate(clock_net) if clock_net else None
                if gate is None or not GATE.match(gate.getName()):
                    failures.append(f"{inst.getName()}: clock not through a spare clock gate "
                                    f"({gate.getName() if gate else None})")
                else:
                    gated[gate.getName()].append(inst)
                # the scan output feeds the chain: through buffers and delay
                # cells to the next scan input or a scan_out port
                functional = [load for iterm in driven for load in chain_loads(iterm.getNet())
                              if not (load.endswith("/SI") or load.startswith("scan_out"))]
            else:
                functional = driven
            if off_tie or functional:
                if args.used:
                    used.append(inst.getName())
                else:
                    failures.append(f"{inst.getName()}: unused spare has inputs {off_tie} off its tie net "
                                    f"or drives a signal")
        centres.append((index, sum(xs) / len(xs), sum(ys) / len(ys)))

    # clock gates of the spare flops: each shut by its band's enable flop
    def check_cell(inst, cell):
        nonlocal area
        master = inst.getMaster()
        mix[master.getName()] += 1
        area += master.getWidth() * master.getHeight() / dbu / dbu
        if not master.getName().startswith(cell + "_ASAP7_75t_"):
            failures.append(f"{inst.getName()} is a {master.getName()}, not a {cell}")
        if not inst.isPlaced():
            failures.append(f"{inst.getName()} is not placed")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")

    def check_clock(inst):
        net = inst.findITerm("CLK").getNet()
        port = clock_port(net) if net else None
        if port not in ("core_clk", "cfg_clk"):
            failures.append(f"{inst.getName()}: clock not from a clock port ({port})")

    widest = (0.0, None)
    for band in sorted(set(gates) | set(enables)):
        parts = enables[band]
        if set(parts) != {"en", "hi"} or not gates[band]:
            failures.append(f"band {band}: has {sorted(parts)} and {len(gates[band])} gates, "
                            f"not gates, an enable flop and its tie")
            continue
        enable, tie = parts["en"], parts["hi"]
        check_cell(enable, "SDFHx1")
        check_cell(tie, "TIEHIx1")
        check_clock(enable)
        if not tie.isDoNotTouch():
            failures.append(f"{tie.getName()} has lost dont_touch")
        hi_net = tie.findITerm("H").getNet()
        if enable.findITerm("D").getNet() is None or enable.findITerm("D").getNet() != hi_net:
            failures.append(f"{enable.getName()}: data input not on {tie.getName()}")
        enable_net = enable.findITerm("QN").getNet()
        for gate in gates[band]:
            check_cell(gate, "ICGx1")
            check_clock(gate)
            ena = gate.findITerm("ENA").getNet()
            source = source_net(ena) if ena is not None else None
            if source is not None and source == hi_net and args.used:
                used.append(gate.getName())
            elif source is None or enable_net is None or source != enable_net:
                failures.append(f"{gate.getName()}: enable not from {enable.getName()}/QN, so the gate is "
                                f"not shut in function")
            scan_enable = gate.findITerm("SE").getNet()
            if scan_enable is None or clock_port_like(scan_enable) != "scan_en":
                failures.append(f"{gate.getName()}: scan enable not on scan_en")
            flops = gated[gate.getName()]
            if not flops:
                failures.append(f"{gate.getName()} clocks no spare flop")
                continue
            pins = [flop.findITerm("CLK").getAvgXY()[1:] for flop in flops]
            xs = [x for x, _ in pins]
            ys = [y for _, y in pins]
            spread = max(max(xs) - min(xs), max(ys) - min(ys)) / dbu
            if spread > widest[0]:
                widest = (spread, gate.getName())
            if spread > args.span:
                failures.append(f"{gate.getName()}: its flops spread over {spread:.1f} um, "
                                f"over {args.span:.1f} um")
    if not gates:
        failures.append("no spare clock gates (no instance named spare_gate_*)")

    # largest distance from a standard cell to the nearest cluster centre
    worst = (0.0, None, None)
    for x, y in others:
        nearest = min(centres, key=lambda item: (item[1] - x) ** 2 + (item[2] - y) ** 2)
        distance = math.hypot(nearest[1] - x, nearest[2] - y)
        if distance > worst[0]:
            worst = (distance, (x, y), nearest[0])
    total = sum(mix.values())
    print(f"spares: {len(clusters)} clusters ({kinds['full']} full, {kinds['small']} small), "
          f"{total} cells, {area:.1f} um2; {len(others)} other standard cells")
    for master, count in sorted(mix.items()):
        print(f"  {master:24s} {count:5d}")
    print(f"spare clock gates: {sum(len(band) for band in gates.values())} with "
          f"{len(enables)} enable flops, {sum(len(flops) for flops in gated.values())} spare flops behind them")
    for band, members in sorted(gates.items()):
        print(f"  {band}: " + ", ".join(f"{gate.getName()} {len(gated[gate.getName()])}"
                                       for gate in sorted(members, key=lambda inst: inst.getName())))
    if widest[1]:
        print(f"widest spread of one gate's flops: {widest[0]:.1f} um ({widest[1]}); limit {args.span:.1f}")
    print(f"largest distance from a standard cell to a cluster centre: {worst[0]:.1f} um "
          f"(cell at {worst[1][0]:.1f}, {worst[1][1]:.1f}; cluster spare_{worst[2]:03d}); limit {args.limit:.1f}")
    if used:
        print(f"used by an ECO: {len(used)}: {' '.join(used)}")
    if worst[0] > args.limit:
        failures.append(f"distance {worst[0]:.1f} um from the cell at {worst[1][0]:.1f}, {worst[1][1]:.1f} "
                        f"to the nearest cluster is over {args.limit:.1f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    print("spare report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
