#!/usr/bin/env python3
"""Follow the scan chains of a netlist from scan_in[i] through SI pins,
buffers, the kit's hold delay cells (HB*) and inverters to a scan_out port, and count flops and inversions."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")
CHAINS = 16


def read_directions(models):
    outputs = {}
    for module, body in re.findall(r"^module (\w+) \(.*?\);(.*?)^endmodule", models, re.M | re.S):
        outputs[module] = set(re.findall(r"^\s*output (\w+);", body, re.M))
    return outputs


def read_netlist(text, outputs):
    drivers = {}
    loads = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell not in outputs:
            continue
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def next_link(net, cells, loads, output_net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0, 0)]
    while pending:
        net, invert, depth = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, None, invert))
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append((net, name, invert))
            elif pin == "A" and depth < 64 and re.match(r"(BUF|INV)x|HB\dx", cell):
                pending.append((output_net[name], invert ^ cell.startswith("INV"), depth + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("table", help="chain lengths and inversions for the testbench")
    options = parser.parse_args()

    with open(options.models) as handle:
        outputs = read_directions(handle.read())
    with open(options.netlist) as handle:
        cells, drivers, loads = read_netlist(handle.read(), outputs)

    output_net = {name: net for net, (name, _) in drivers.items()}

    failures = 0
    visited = set()
    rows = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        end = "none"
        while True:
            links = next_link(net, cells, loads, output_net)
            if len(links) != 1:
                end = "fork" if links else "open"
                break
            _, flop, invert = links[0]
            inversions += invert
            if flop is None:
                end = links[0][0]
                break
            if flop in visited:
                end = "loop"
                break
            visited.add(flop)
            flops += 1
            inversions += 1
            net = output_net.get(flop, "")
        good = end == f"scan_out[{chain}]"
        failures += not good
        rows.append((chain, flops, inversions % 2))
        print(f"chain {chain:2d} flops {flops:5d} inversions {inversions:5d} ends at {end}"
              + ("" if good else "  FAIL"))

    stranded = sorted(name for name, cell in cells.items() if cell.startswith("SDF") and name not in visited)
    for name in stranded[:10]:
        print(f"scan flop off every chain: {name}")
    if stranded:
        print(f"{len(stranded)} scan flops are off the chains  FAIL")
        failures += 1
    print(f"{len(visited)} scan flops on {CHAINS} chains")

    with open(options.table, "w") as handle:
        for chain, flops, parity in rows:
            handle.write(f"{flops:x} {parity:x}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
