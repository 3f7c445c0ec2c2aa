#!/usr/bin/env python3
"""Faulty copies of the routed netlists"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def statement_of(text, instance):
    start = text.index(f" {instance} ")
    return start, text.index(";", start)


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    start, end = statement_of(text, instance)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def connection(text, instance, pin):
    start, end = statement_of(text, instance)
    return re.search(rf"\.{pin}\(([^()]*)\)", text[start:end]).group(1)


def lane_faults(path, out):
    modules = scan_chains.read_netlist([path])
    lane = modules["hfc_lane"]
    chains = {chain: scan_chains.trace(lane, modules, chain, {})[0] for chain in (2, 3, 5, 6)}
    with open(path) as source:
        text = source.read()
    faults = {}

    # Cut chain 2 by tying one scan input low
    cut = chains[2][100]
    faults["cut"] = rewire(text, cut, "SI", "1'b0")
    print(f"cut.v: {cut} SI tied low, chain 2")

    # Swap the scan inputs of two flops of chain 5, which closes a loop off the chain
    first, second = chains[5][100], chains[5][300]
    swapped = rewire(text, first, "SI", connection(text, second, "SI"))
    faults["swapped"] = rewire(swapped, second, "SI", connection(text, first, "SI"))
    print(f"swapped.v: scan inputs of {first} and {second} exchanged, chain 5")

    # Stop the clock of one flop of chain 6
    stopped = chains[6][200]
    faults["stopped_clock"] = rewire(text, stopped, "CLK", "1'b0")
    print(f"stopped_clock.v: {stopped} clock tied low, chain 6")

    # Hold one flop of chain 3 in capture
    captured = chains[3][50]
    faults["unenabled"] = rewire(text, captured, "SE", "1'b0")
    print(f"unenabled.v: {captured} scan enable tied low, chain 3")

    # Close the root clock gate in every mode, which the trace passes through
    gates = [instance["name"] for instance in lane["instances"] if scan_chains.CLOCK_GATE.match(instance["master"])]
    if not gates:
        raise ValueError(f"{path} has no clock gate")
    closed = rewire(rewire(text, gates[0], "ENA", "1'b0"), gates[0], "SE", "1'b0")
    faults["closed_gate"] = closed
    print(f"closed_gate.v: {gates[0]} enable and test enable tied low")

    # Feed an unknown into the flop behind in_ready
    drivers, aliases = scan_chains.drivers_of(lane, modules)
    net = "in_ready"
    while True:
        net = aliases.get(net, net)
        instance, pin, _ = drivers[net]
        if scan_chains.SCAN_FLOP.match(instance["master"]):
            break
        net = instance["pins"]["A"][0]
    faults["unknown_ready"] = rewire(text, instance["name"], "D", "1'bx")
    print(f"unknown_ready.v: {instance['name']} D tied to x, drives in_ready")

    for name, netlist in faults.items():
        with open(os.path.join(out, f"{name}.v"), "w") as copy:
            copy.write(netlist)


def top_faults(path, lane_path, out):
    modules = scan_chains.read_netlist([path, lane_path])
    top = modules["hfc_top"]
    with open(path) as source:
        text = source.read()

    # Clock one flop of the register port's chain from clk
    register_chain = scan_chains.trace(top, modules, 39, {})[0]
    moved = register_chain[30]
    with open(os.path.join(out, "mixed_clock.v"), "w") as copy:
        copy.write(rewire(text, moved, "CLK", "clk"))
    print(f"mixed_clock.v: {moved} clocked by clk, chain 39")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lane_faults(args.lane_netlist, args.out)
    if args.top_netlist:
        top_faults(args.top_netlist, args.lane_netlist, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
