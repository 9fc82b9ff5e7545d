#!/usr/bin/env python3
"""Writes a copy of a final netlist with one test-mode fault that the scan shift must catch."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from netlist_graph import CONNECTION, Netlist, library_for


def connection_span(text, instance, pin):
    start, end = instance.span
    for match in CONNECTION.finditer(text, start, end):
        if match.group(1) == pin:
            return match.span(2)
    raise SystemExit(f"{instance.name} has no pin {pin}")


def partition_clock_mux(netlist, partition):
    instance = netlist.instances.get(partition)
    if instance is None or "clk" not in instance.pins:
        raise SystemExit(f"no partition {partition} with a clk pin")
    mux, pin, _ = netlist.source(instance.pins["clk"])
    if mux is None or not mux.cell.startswith("sg13g2_mux2_") or pin != "X":
        raise SystemExit(f"the clock of {partition} comes from no multiplexer")
    return mux


# the clock multiplexer of u_part2 selects the shift phase of u_part1, one pulse early, so that its
# chains still shift the right bits and only their timing is wrong
def phase_shared(text, netlist):
    donor = partition_clock_mux(netlist, "u_part1")
    mux = partition_clock_mux(netlist, "u_part2")
    start, end = connection_span(text, donor, "A1")
    phase = text[start:end]
    if mux.pins["A1"] == donor.pins["A1"]:
        raise SystemExit("u_part1 and u_part2 already share a shift phase")
    print(f"{mux.name} selects the shift phase of u_part1")
    return [(connection_span(text, mux, "A1"), phase)]


# the phase gate behind u_part1 passes every test_clk pulse
def gate_open(text, netlist):
    mux = partition_clock_mux(netlist, "u_part1")
    gate, pin, _ = netlist.source(mux.pins["A1"])
    if gate is None or not gate.cell.startswith("sg13g2_lgcp_") or pin != "GCLK":
        raise SystemExit("the shift phase of u_part1 comes from no phase gate")
    print(f"enable of {gate.name} tied high")
    return [(connection_span(text, gate, "GATE"), "1'b1")]


# the flops behind the scan_en buffer with the most flops take test_mode as their scan enable; flops
# whose scan input is their data input, as in a stitched shift register, are not counted, since they
# capture the same either way
def enable_moved(text, netlist):
    loads = {}
    for net in netlist.fanout("scan_en"):
        flops = [instance for instance, pin in netlist.loads.get(net, [])
                 if pin == "SCE" and instance.pins.get("D") != instance.pins.get("SCD")]
        if flops and net != "scan_en":
            loads[net] = flops
    if not loads:
        raise SystemExit("no scan enable pin on the scan_en tree")
    net = min(loads, key=lambda name: (-len(loads[name]), name))
    print(f"scan enable of {len(loads[net])} flops moved from {net} to test_mode")
    return [(connection_span(text, flop, "SCE"), "test_mode") for flop in loads[net]]


FAULTS = {"phase_shared": phase_shared, "gate_open": gate_open, "enable_moved": enable_moved}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lower", action="append", default=[], help="netlist of a lower level that it instantiates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    texts = [text]
    for path in args.lower:
        with open(path) as netlist:
            texts.append(netlist.read())
    netlist = Netlist(text, args.top, library_for(texts))

    edits = FAULTS[args.fault](text, netlist)
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
