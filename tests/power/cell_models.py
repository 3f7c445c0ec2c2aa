#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys

THRESHOLDS = ("R", "L", "SL")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")


class Unreadable(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def groups(text, kind):
    """(name, body) of each top-level group of one kind, such as cell (NAME) { ... }."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth:
            raise Unreadable(f"group {kind} ({match.group(1)}) is not closed")
        found.append((match.group(1), text[match.end():position - 1], match.start()))
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function):
    """A Liberty function as a SystemVerilog expression."""
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", function):
        raise Unreadable(f"function {function!r} uses an operator that is not handled")
    if function in ("0", "1"):
        return "1'b" + function
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(function):
    """The event of an active-high Liberty condition, on the pin itself where it is one."""
    inverted = re.fullmatch(r"!\s*([A-Za-z0-9_]+)", function)
    if inverted:
        return f"negedge {inverted.group(1)}"
    if re.fullmatch(r"[A-Za-z0-9_]+", function):
        return f"posedge {function}"
    raise Unreadable(f"clock or reset {function!r} is not a single pin")


def read_cells(paths):
    """{base name: {"inputs": [...], "outputs": {pin: function}, "ff": {...} or None, "gate": bool}}."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for name, body, _ in groups(text, "cell"):
            base = CELL_NAME.fullmatch(name)
            if not base or base.group(2) != "R":
                continue
            inputs = []
            outputs = {}
            for pin, pin_body, _ in groups(body, "pin"):
                direction = attribute(pin_body, "direction")
                if direction == "input":
                    inputs.append(pin)
                elif direction == "output":
                    outputs[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            flops = groups(body, "ff")
            flop = None
            if flops:
                state, flop_body, _ = flops[0]
                flop = {
                    "state": state.split(",")[0].strip(),
                    "clock": attribute(flop_body, "clocked_on"),
                    "next": attribute(flop_body, "next_state"),
                    "clear": attribute(flop_body, "clear"),
                    "preset": attribute(flop_body, "preset"),
                }
            cells[base.group(1)] = {
                "inputs": inputs,
                "outputs": outputs,
                "ff": flop,
                "gate": "statetable" in body,
                "latch": bool(groups(body, "latch")),
            }
    return cells


def model(base, threshold, cell):
    name = f"{base}_ASAP7_75t_{threshold}"
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell["inputs"]]
    lines += [f"  output {pin};" for pin in cell["outputs"]]
    flop = cell["ff"]
    if cell["latch"]:
        raise Unreadable(f"{name}: latch cells are not modelled")
    if cell["gate"]:
        # Integrated clock gate: the enable is latched while the clock is low
        if set(cell["inputs"]) != {"CLK", "ENA", "SE"}:
            raise Unreadable(f"{name}: clock gate with pins {cell['inputs']}")
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    elif flop:
        state = flop["state"]
        lines.append(f"  reg {state};")
        events = [edge(flop["clock"])]
        body = []
        if flop["clear"]:
            events.append(edge(flop["clear"]))
            body.append(f"if ({expression(flop['clear'])}) {state} <= 1'b0;")
        if flop["preset"]:
            events.append(edge(flop["preset"]))
            body.append(f"if ({expression(flop['preset'])}) {state} <= 1'b1;")
        body.append(f"{state} <= {expression(flop['next'])};")
        lines.append(f"  always @({' or '.join(events)}) " + " else ".join(body))
        for pin, function in cell["outputs"].items():
            lines.append(f"  assign {pin} = {expression(function)};")
    else:
        for pin, function in cell["outputs"].items():
            if function is None:
                raise Unreadable(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="RVT Liberty files of the kit")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        used = set()
        for path in args.netlist:
            used |= {(match.group(1), match.group(2)) for match in CELL_NAME.finditer(open(path).read())}
        cells = read_cells(args.liberty)
        missing = sorted(f"{base}_{threshold}" for base, threshold in used if base not in cells)
        if missing:
            raise Unreadable(f"no Liberty cell for {', '.join(missing[:10])}")
        with open(args.out, "w") as out:
            out.write("// Cell models from Liberty\n\n")
            for base, threshold in sorted(used):
                out.write(model(base, threshold, cells[base]) + "\n\n")
    except (OSError, Unreadable) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 2
    print(f"cell_models: {len(used)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
