#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUFx|HB[1-4]x)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"ICGx")
TB_CLOCKS = ["clk", "reg_clk"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")


class Unreadable(Exception):
    pass


def tokens_of(path):
    with open(path) as text:
        content = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
    return TOKEN.findall(content)


def read_netlist(paths):
    """Modules of flat netlists: ports with widths, instances with pin to net bits, assignments."""
    modules = {}
    for path in paths:
        words = tokens_of(path)
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            position, module = read_module(words, position + 1, path)
            modules[module["name"]] = module
    if not modules:
        raise Unreadable(f"no module in {' '.join(paths)}")
    return modules


def read_module(words, position, path):
    module = {"name": words[position], "ports": {}, "widths": {}, "instances": [], "assigns": []}
    while words[position] != ";":
        position += 1
    position += 1
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            return position + 1, module
        statement_end = position
        while words[statement_end] != ";":
            statement_end += 1
        statement = words[position:statement_end]
        position = statement_end + 1
        if word in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                module["widths"][name] = width
                if word != "wire":
                    module["ports"][name] = word
        elif word == "assign":
            equal = statement.index("=")
            left = net_bits(statement[1:equal], module)
            right = net_bits(statement[equal + 1:], module)
            if len(left) != len(right):
                raise Unreadable(f"{path}: assign of {len(right)} bits to {len(left)}")
            module["assigns"].extend(zip(left, right))
        else:
            module["instances"].append(read_instance(statement, module, path))
    raise Unreadable(f"{path}: module {module['name']} has no endmodule")


def read_instance(statement, module, path):
    if len(statement) < 3 or statement[2] != "(":
        raise Unreadable(f"{path}: unread statement '{' '.join(statement[:6])}'")
    instance = {"master": statement[0], "name": statement[1], "pins": {}}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise Unreadable(f"{path}: instance {instance['name']} has an unread connection")
        pin = statement[position + 1]
        depth = 0
        close = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(statement[close], 0)
            if depth == 0:
                break
            close += 1
        instance["pins"][pin] = net_bits(statement[position + 3:close], module)
        position = close + 1
    return instance


def net_bits(words, module):
    """Net bits of an expression, most significant first: names, bit and part selects, concatenations."""
    if words and words[0] == "{":
        bits = []
        for part in split_list(words[1:-1]):
            bits.extend(net_bits(part, module))
        return bits
    if not words:
        return []
    if re.match(r"\d+'", words[0]):
        size, value = words[0].split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            return [f"1'b{digit}" for digit in digits.rjust(int(size), "0")[-int(size):]]
        number = int(digits, 16 if value[0] in "hH" else 10)
        return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return [f"{name}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(words) == 1:
        width = module["widths"].get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise Unreadable(f"unread net expression '{' '.join(words)}'")


def split_list(words):
    parts = [[]]
    depth = 0
    for word in words:
        depth += {"{": 1, "}": -1, "(": 1, ")": -1}.get(word, 0)
        if word == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


def drivers_of(module, modules):
    """Net bit to the (instance, pin, bit) that drives it, with assignments followed to their source."""
    drivers = {}
    for instance in module["instances"]:
        block = modules.get(instance["master"])
        for pin, bits in instance["pins"].items():
            output = block["ports"].get(pin) == "output" if block else pin in OUTPUT_PINS
            if not output:
                continue
            for index, bit in enumerate(bits):
                drivers[bit] = (instance, pin, len(bits) - 1 - index)
    aliases = dict(module["assigns"])
    return drivers, aliases


def clock_port(drivers, aliases, net, memo):
    """Input port that clocks a net, through buffers, inverters and clock gates, marked when inverted."""
    path = []
    port = None
    parity = 0
    for _ in range(256):
        net = aliases.get(net, net)
        if net in memo:
            port, parity = memo[net]
            break
        driver = drivers.get(net)
        if driver is None:
            port = net
            break
        instance, pin, _ = driver
        master = instance["master"]
        path.append((net, INVERTER.match(master) is not None))
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            net = instance["pins"]["A"][0]
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = instance["pins"]["CLK"][0]
        else:
            port = f"{master} {instance['name']} pin {pin}"
            break
    memo[net] = (port, parity)
    for step, inverts in reversed(path):
        parity ^= inverts
        memo[step] = (port, parity)
    port, parity = memo[path[0][0]] if path else memo[net]
    return f"inverted {port}" if parity else port


def trace(module, modules, chain, lane_chains, memo=None):
    """Walk one chain back from scan_out to scan_in: flops, inversions and the clocks of the flops passed."""
    drivers, aliases = drivers_of(module, modules)
    memo = {} if memo is None else memo
    net = f"scan_out[{chain}]"
    flops = []
    clocks = set()
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise Unreadable(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net == f"scan_in[{chain}]":
            return flops[::-1], inversions, clocks
        if net.startswith("scan_in["):
            raise Unreadable(f"chain {chain} starts at {net}")
        if net not in drivers:
            raise Unreadable(f"chain {chain} is cut at net {net}, which nothing drives"
                             + (f" (before {flops[-1]})" if flops else ""))
        instance, pin, bit = drivers[net]
        master = instance["master"]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance["name"])
            clocks.add(clock_port(drivers, aliases, instance["pins"]["CLK"][0], memo))
            inversions += 1
            net = instance["pins"]["SI"][0]
        elif BUFFER.match(master) and pin == "Y":
            net = instance["pins"]["A"][0]
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = instance["pins"]["A"][0]
        elif master in modules and pin == "scan_out":
            inner_flops, inner_inversions, inner_clocks = lane_chains[master][bit]
            flops.extend(f"{instance['name']}/{name}" for name in inner_flops[::-1])
            inversions += inner_inversions
            for inner in inner_clocks:
                if inner not in instance["pins"]:
                    raise Unreadable(f"chain {chain} passes {instance['name']}, whose chain is clocked by {inner}")
                clocks.add(clock_port(drivers, aliases, instance["pins"][inner][0], memo))
            inputs = instance["pins"]["scan_in"]
            net = inputs[len(inputs) - 1 - bit]
        else:
            raise Unreadable(f"chain {chain} is cut at net {net}, driven by {master} {instance['name']} pin {pin}"
                             + (f" (before {flops[-1]})" if flops else ""))


def enable_reaches(drivers, aliases, net):
    """Whether a scan enable net comes from the scan_en port through buffers and pairs of inverters."""
    inversions = 0
    for _ in range(64):
        net = aliases.get(net, net)
        if net == "scan_en":
            return inversions % 2 == 0
        driver = drivers.get(net)
        if driver is None or driver[1] != "Y":
            return False
        if INVERTER.match(driver[0]["master"]):
            inversions += 1
        elif not BUFFER.match(driver[0]["master"]):
            return False
        net = driver[0]["pins"]["A"][0]
    return False


def expected_clocks(entries):
    """Chain number to clock port, from entries such as 0-38=clk."""
    expected = {}
    for entry in entries:
        match = re.fullmatch(r"(\d+)(?:-(\d+))?=(\w+)", entry)
        if not match:
            raise Unreadable(f"unread chain clock '{entry}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for chain in range(first, last + 1):
            expected[chain] = match.group(3)
    return expected


def testbench_clock(chain, clocks, expected):
    """Clock that the testbench pulses for a chain: the expected one, else the traced one, else none (-1)."""
    clock = expected.get(chain, next(iter(clocks)) if len(clocks) == 1 else None)
    return TB_CLOCKS.index(clock) if clock in TB_CLOCKS else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's and its blocks'")
    parser.add_argument("--clocks", nargs="+", required=True,
                        help="expected clock port of every chain, as FIRST-LAST=PORT or CHAIN=PORT")
    parser.add_argument("--header", help="SystemVerilog include with each chain's length, polarity and clock")
    args = parser.parse_args()

    try:
        expected = expected_clocks(args.clocks)
        print(f"Reading {' '.join(args.netlist)}")
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise Unreadable(f"no module {args.top}")
        top = modules[args.top]
        width = top["widths"].get("scan_out")
        if width is None or top["ports"].get("scan_in") != "input":
            raise Unreadable(f"{args.top} has no scan_in and scan_out buses")

        # Trace each block's chains first, then the top's through them
        lane_chains = {}
        for name, module in modules.items():
            if name == args.top or module["widths"].get("scan_out") is None:
                continue
            bits = module["widths"]["scan_out"]
            memo = {}
            lane_chains[name] = {chain: trace(module, modules, chain, {}, memo)
                                 for chain in range(min(bits), max(bits) + 1)}
            print(f"Traced {len(lane_chains[name])} chains of {name}")
        memo = {}
        chains = {chain: trace(top, modules, chain, lane_chains, memo) for chain in range(min(width), max(width) + 1)}
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2

    misses = []
    if sorted(expected) != sorted(chains):
        misses.append(f"{len(chains)} chains traced, {len(expected)} expected")
    for chain, (flops, inversions, clocks) in chains.items():
        inverters = inversions - len(flops)
        clock_text = ", ".join(sorted(clocks)) or "no clock"
        print(f"chain {chain}: {len(flops)} flops, {inverters} {'inverter' if inverters == 1 else 'inverters'}, "
              f"on {clock_text}, scan_out {'inverts' if inversions % 2 else 'follows'} scan_in")
        if not flops:
            misses.append(f"chain {chain} holds no flop")
        if len(clocks) != 1:
            misses.append(f"chain {chain} is clocked by {clock_text}")
        elif chain in expected and clocks != {expected[chain]}:
            misses.append(f"chain {chain} is on {clock_text}, expected on {expected[chain]}")
    counts = {}
    for flops, _, clocks in chains.values():
        clock = next(iter(clocks)) if len(clocks) == 1 else "more than one clock"
        counts[clock] = counts.get(clock, 0) + 1
    print("chains by clock: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items())))

    # Check that each scan flop is on exactly one chain and enabled by scan_en
    for name, module in modules.items():
        own = lane_chains.get(name, chains if name == args.top else None)
        if own is None:
            continue
        drivers, aliases = drivers_of(module, modules)
        scan_flops = [instance for instance in module["instances"] if SCAN_FLOP.match(instance["master"])]
        placed = {}
        for chain, (flops, _, _) in own.items():
            for flop in flops:
                if "/" not in flop:
                    placed.setdefault(flop, []).append(chain)
        off = [flop["name"] for flop in scan_flops if flop["name"] not in placed]
        twice = [flop for flop, chains_of_flop in placed.items() if len(chains_of_flop) > 1]
        unenabled = [flop["name"] for flop in scan_flops
                     if not enable_reaches(drivers, aliases, flop["pins"]["SE"][0])]
        print(f"{name}: {len(scan_flops)} scan flops, {len(placed)} on chains, {len(off)} off them, "
              f"{len(unenabled)} without scan_en")
        if off:
            misses.append(f"{name}: {len(off)} scan flops on no chain, such as {off[0]}")
        if twice:
            misses.append(f"{name}: {len(twice)} scan flops on two chains, such as {twice[0]}")
        if unenabled:
            misses.append(f"{name}: {len(unenabled)} scan flops whose SE is not scan_en, such as {unenabled[0]}")

    # Write the chains for the shift testbench, which pulses clk and reg_clk one at a time
    if args.header:
        order = sorted(chains)
        lengths = ", ".join(str(len(chains[chain][0])) for chain in order)
        inverts = ", ".join(str(chains[chain][1] % 2) for chain in order)
        clock_numbers = ", ".join(str(testbench_clock(chain, chains[chain][2], expected)) for chain in order)
        with open(args.header, "w") as header:
            header.write(f"localparam int CHAINS = {len(chains)};\n")
            header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
            header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
            header.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{clock_numbers}}};\n")
        print(f"Wrote {args.header}")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"{len(misses)} misses" if misses else f"{len(chains)} chains traced")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
