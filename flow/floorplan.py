#!/usr/bin/env python3
"""Floorplan generator"""

import argparse
import json
import math
import os
import re
import sys

UTILIZATION = 0.52
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_DISTANCE = 25.0

# Outline grids: 8 sites across, 8 rows up
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16

# Lane: logic between the facing context macros, halo around every macro
CONTEXT_CHANNEL = 20.0
HALO = 2.0
LANE_ASPECT = 1.5
# Outline of the lane (within the 21,000 um2 goal, and with the top within 99,800 um2), and the
# tolerance of the layout check
LANE_DIE = (117.936, 177.12)
UTILIZATION_TOLERANCE = 0.05
LANE_MARGIN_X = 0.864
LANE_MARGIN_Y = 1.08

# Top: die margin, bank pairs with rows above and below them, bump array
TOP_MARGIN = 1.08
BANK_CHANNEL = 16.0
# Banks that stand back to back keep their blocked M4 apart by more than its spacing
BANK_GAP = 0.216
# Rows above and below the banks carry the wires that pass them on M2 and M4, since the banks leave only
# M6 free over them (about 720 wires cross a bank: the east lanes' ingress, requests and verdicts)
BANK_ROWS = 8.1
SOUTH_PINS = 90.0
BUMP_PITCH = 50.0
BUMP_PAD = 20.0
STRAP_PITCH = 5.0
STRAP_WIDTH = 1.5

PIN_PITCH = 0.24


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes


def read_instances(netlist, top):
    """Count instances of each master in the top module of a flat netlist."""
    counts = {}
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = pattern.match(line) if inside else None
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"floorplan: no instances of module {top} in {netlist}")
    return counts


def cell_area(counts, sizes, skip):
    """Standard-cell area, with each flop priced as the scan flop it becomes."""
    area = 0.0
    flops = 0
    for master, count in counts.items():
        if master in skip:
            continue
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        scan = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if scan:
            flops += count
            width, height = sizes[f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"]
        area += count * width * height
    return area, flops


def tap_area(width, height, sizes):
    rows = height / ROW_HEIGHT
    taps = rows * (2 + width / TAP_DISTANCE)
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_R"]
    return taps * tap_width * tap_height


def spread_pins(names, start, stop):
    """Even positions for names between start and stop, on the pin pitch when there is room."""
    if not names:
        return []
    pitch = (stop - start) / len(names)
    if pitch > PIN_PITCH:
        pitch = PIN_PITCH * math.floor(pitch / PIN_PITCH)
    offset = start + ((stop - start) - pitch * (len(names) - 1)) / 2
    return [[name, round(offset + pitch * index, 3)] for index, name in enumerate(names)]


def lane_plan(args, sizes):
    counts = read_instances(args.netlist, "hfc_lane")
    macros = {name: count for name, count in counts.items() if name.startswith("fakeram")}
    std_area, flops = cell_area(counts, sizes, macros)
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())

    # Size the core for the utilization target
    core_area = (std_area + macro_area) / UTILIZATION
    for _ in range(3):
        core_width = math.sqrt(core_area / LANE_ASPECT)
        core_height = core_area / core_width
        core_area = (std_area + macro_area + tap_area(core_width, core_height, sizes)) / UTILIZATION
    core_width = math.sqrt(core_area / LANE_ASPECT)
    core_height = core_area / core_width
    die_width = snap_up(core_width + 2 * LANE_MARGIN_X, WIDTH_GRID)
    die_height = snap_up(core_height + 2 * LANE_MARGIN_Y, HEIGHT_GRID)

    # Keep the outline of the frozen RTL, which the outline goal holds, while the cells fit it
    if die_width * die_height > LANE_DIE[0] * LANE_DIE[1]:
        die_width, die_height = LANE_DIE
    core = [LANE_MARGIN_X, LANE_MARGIN_Y, die_width - LANE_MARGIN_X, die_height - LANE_MARGIN_Y]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    filled = (std_area + macro_area + tap_area(core_width, core_height, sizes)) / (core_width * core_height)
    if filled > UTILIZATION + UTILIZATION_TOLERANCE:
        sys.exit(f"floorplan: the lane's cells fill {100 * filled:.1f}% of its {die_width} x {die_height} um outline")

    # Context macros face each other across their logic, north-west
    context_width, context_height = sizes["fakeram_256x128"]
    counter_width, counter_height = sizes["fakeram_256x64"]
    top_edge = core[3]
    slots = {
        "context": [
            {"x": core[0], "y": top_edge - context_height, "orient": "MY", "pins": "east"},
            {"x": core[0] + context_width + CONTEXT_CHANNEL, "y": top_edge - context_height,
             "orient": "R0", "pins": "west"},
        ],
        # Counter macros stacked on the east edge, facing the client counter
        "counter": [
            {"x": core[2] - counter_width, "y": top_edge - 2 * counter_height, "orient": "R0", "pins": "west"},
            {"x": core[2] - counter_width, "y": top_edge - counter_height, "orient": "R0", "pins": "west"},
        ],
    }
    # Snap onto sites and rows, inwards from the core edge each macro stands against
    for group in slots.values():
        for slot in group:
            sites = (slot["x"] - core[0]) / SITE_WIDTH
            sites = math.ceil(sites - 1e-6) if slot["pins"] == "east" or slot["x"] < core[2] / 2 else \
                math.floor(sites + 1e-6)
            slot["x"] = round(core[0] + sites * SITE_WIDTH, 3)
            rows = math.floor((slot["y"] - core[1]) / ROW_HEIGHT + 1e-6)
            slot["y"] = round(core[1] + rows * ROW_HEIGHT, 3)

    # Parser region, under the context macros, for the denser grid
    parser = [core[0], core[1], slots["context"][1]["x"] + context_width, top_edge - context_height - HALO]

    # Pins on the south edge: ingress west, requests east, the rest between
    ingress = ["in_valid", "in_ready", "in_sos", "in_eos", "in_new"] + \
        [f"in_bytes[{i}]" for i in range(5)] + [f"in_flow[{i}]" for i in range(9)] + \
        [f"in_src[{i}]" for i in range(32)] + [f"in_data[{i}]" for i in range(128)]
    middle = ["clk", "rst_n"] + [f"cfg_half_life[{i}]" for i in range(6)] + \
        [f"tm_time[{i}]" for i in range(32)] + \
        ["mbist_en", "mbist_start", "mbist_done"] + [f"mbist_fail[{i}]" for i in range(4)] + \
        ["test_mode", "scan_en"] + [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]
    requests = ["rq_uri_valid", "rq_uri_ready", "rq_cl_valid", "rq_done"] + \
        [f"rq_uri_hash[{i}]" for i in range(32)] + [f"rq_cl_flow[{i}]" for i in range(9)] + \
        [f"rq_cl_seq[{i}]" for i in range(5)] + [f"rq_cl_ua[{i}]" for i in range(16)] + \
        [f"rq_cl_rate[{i}]" for i in range(16)]
    width = die_width
    pins = {
        "edge": "south",
        "layer": "M5",
        "ingress": spread_pins(ingress, 0.02 * width, 0.47 * width),
        "middle": spread_pins(middle, 0.49 * width, 0.67 * width),
        "requests": spread_pins(requests, 0.69 * width, 0.98 * width),
    }

    return {
        "level": "hfc_lane",
        "utilization": UTILIZATION,
        "cells": sum(counts.values()),
        "cell_area": round(std_area, 1),
        "flops": flops,
        "macro_area": round(macro_area, 1),
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "halo": HALO,
        "macros": slots,
        "parser": [round(value, 3) for value in parser],
        "pins": pins,
        "routing_layers": ["M1", "M6"],
        "chains": [["clk", 8, 0]],
    }


def top_plan(args, sizes):
    counts = read_instances(args.netlist, "hfc_top")
    with open(args.lane_plan) as text:
        lane = json.load(text)
    lane_width = lane["die"][2]
    lane_height = lane["die"][3]
    banks = {name: count for name, count in counts.items() if name.startswith("fakeram")}
    std_area, flops = cell_area(counts, sizes, set(banks) | {"hfc_lane"})
    bank_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in banks.items())
    bank_count = sum(banks.values())
    bank_master = next(iter(banks))
    bank_width, bank_height = sizes[bank_master]

    # Lanes abut in each row; the spine takes the top's own logic and the banks
    core_width = 2 * lane_width
    needed = (std_area + bank_area) / UTILIZATION
    for _ in range(3):
        spine = max(bank_height + 2 * HALO + 2 * BANK_ROWS, needed / core_width)
        needed = (std_area + bank_area + tap_area(core_width, spine, sizes)) / UTILIZATION
    spine = snap_up(max(bank_height + 2 * HALO + 2 * BANK_ROWS, needed / core_width), HEIGHT_GRID)
    die_width = round(core_width + 2 * TOP_MARGIN, 3)
    die_height = round(2 * lane_height + spine + 2 * TOP_MARGIN, 3)
    core = [TOP_MARGIN, TOP_MARGIN, die_width - TOP_MARGIN, die_height - TOP_MARGIN]
    spine_box = [core[0], core[1] + lane_height, core[2], core[1] + lane_height + spine]

    # Lanes at the corners, lower row mirrored so every lane faces the spine
    lanes = {
        "u_lane0": {"x": core[0], "y": spine_box[3], "orient": "R0"},
        "u_lane1": {"x": core[0] + lane_width, "y": spine_box[3], "orient": "R0"},
        "u_lane2": {"x": core[0], "y": core[1], "orient": "MX"},
        "u_lane3": {"x": core[0] + lane_width, "y": core[1], "orient": "MX"},
    }

    # Banks in facing pairs at the centre of the spine
    pairs = math.ceil(bank_count / 2)
    pair_width = 2 * bank_width + BANK_CHANNEL
    row_x = die_width / 2 - pairs * pair_width / 2
    bank_y = core[1] + math.floor(((spine_box[1] + spine_box[3]) / 2 - bank_height / 2 - core[1]) / ROW_HEIGHT) * ROW_HEIGHT
    bank_slots = []
    cursor = row_x
    for bank in range(bank_count):
        facing_east = bank % 2 == 0
        x = core[0] + snap_up(cursor - core[0], SITE_WIDTH)
        bank_slots.append({"x": round(x, 3), "y": round(bank_y, 3), "orient": "MY" if facing_east else "R0",
                           "pins": "east" if facing_east else "west"})
        cursor = x + bank_width + (BANK_CHANNEL if facing_east else BANK_GAP)

    # Ingress west and verdicts east, both inside the spine; lanes of the north row above
    def lane_ingress(lane_index):
        names = [f"in_valid[{lane_index}]", f"in_ready[{lane_index}]", f"in_sos[{lane_index}]",
                 f"in_eos[{lane_index}]", f"in_new[{lane_index}]"]
        names += [f"in_bytes[{5 * lane_index + i}]" for i in range(5)]
        names += [f"in_flow[{9 * lane_index + i}]" for i in range(9)]
        names += [f"in_src[{32 * lane_index + i}]" for i in range(32)]
        names += [f"in_data[{128 * lane_index + i}]" for i in range(128)]
        return names

    west = lane_ingress(0) + lane_ingress(1) + ["clk", "rst_n"] + lane_ingress(3) + lane_ingress(2)
    east = []
    for lane_index in (0, 1, 3, 2):
        east += [f"vd_valid[{lane_index}]", f"vd_ready[{lane_index}]"]
        east += [f"vd_data[{48 * lane_index + i}]" for i in range(48)]
    south = ["reg_clk", "reg_rst_n", "reg_req", "reg_we", "reg_ack"] + \
        [f"reg_addr[{i}]" for i in range(8)] + [f"reg_wdata[{i}]" for i in range(32)] + \
        [f"reg_rdata[{i}]" for i in range(32)] + ["tck", "trst_n", "tms", "tdi", "tdo", "test_mode", "scan_en"] + \
        [f"scan_in[{i}]" for i in range(40)] + [f"scan_out[{i}]" for i in range(40)]
    margin = 1.0
    pins = {
        # Horizontal edges of the spine take pins on M4 and M6 in turn
        "west": {"layers": ["M4", "M6"], "pins": spread_pins(west, spine_box[1] + margin, spine_box[3] - margin)},
        "east": {"layers": ["M4", "M6"], "pins": spread_pins(east, spine_box[1] + margin, spine_box[3] - margin)},
        "south": {"layers": ["M7"],
                  "pins": spread_pins(south, die_width / 2 - SOUTH_PINS / 2, die_width / 2 + SOUTH_PINS / 2)},
    }

    # Bumps in a checkerboard on a 50 um pitch, landing on M9, each pad wholly over the grid of the core
    bumps = []
    columns = int((core[2] - BUMP_PITCH / 2 - BUMP_PAD / 2) // BUMP_PITCH) + 1
    rows = int((core[3] - BUMP_PITCH / 2 - BUMP_PAD / 2) // BUMP_PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": BUMP_PITCH / 2 + column * BUMP_PITCH,
                          "y": BUMP_PITCH / 2 + row * BUMP_PITCH})

    # Feed points on the M9 straps under each pad, four straps of the bump's own net
    sources = {"VDD": [], "VSS": []}
    for bump in bumps:
        first = -STRAP_PITCH / 4 if bump["net"] == "VDD" else STRAP_PITCH / 4
        for strap in range(-1, 3):
            x = bump["x"] + first + STRAP_PITCH * strap
            if abs(x - bump["x"]) > BUMP_PAD / 2 - STRAP_WIDTH / 2:
                x -= 4 * STRAP_PITCH
            for dy in (-STRAP_PITCH, 0.0, STRAP_PITCH):
                sources[bump["net"]].append(["M9", round(x, 3), round(bump["y"] + dy, 3)])

    return {
        "level": "hfc_top",
        "utilization": UTILIZATION,
        "cells": sum(count for name, count in counts.items() if name != "hfc_lane"),
        "cell_area": round(std_area, 1),
        "flops": flops,
        "macro_area": round(bank_area, 1),
        "die": [0, 0, die_width, die_height],
        "core": [round(value, 3) for value in core],
        "spine": [round(value, 3) for value in spine_box],
        "halo": HALO,
        "lanes": lanes,
        "lane_size": [lane_width, lane_height],
        "bank_master": bank_master,
        "macros": {"bank": bank_slots},
        "pins": pins,
        "bumps": bumps,
        "bump_pad": BUMP_PAD,
        "sources": sources,
        "bump_straps": {"pitch": STRAP_PITCH, "width": STRAP_WIDTH},
        "routing_layers": ["M1", "M7"],
        "chains": [["clk", 7, 32], ["reg_clk", 1, 39]],
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return str(value).replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["hfc_lane", "hfc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-plan", help="the lane's plan, for the top")
    parser.add_argument("--out", required=True, help="folder for floorplan.json, .tcl and .mk")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    if args.level == "hfc_lane":
        plan = lane_plan(args, sizes)
    else:
        if not args.lane_plan:
            sys.exit("floorplan: the top needs --lane-plan")
        plan = top_plan(args, sizes)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        out.write(f"set ::floorplan {tcl_value(plan)}\n")
    if "sources" in plan:
        with open(os.path.join(args.out, "power_sources.toml"), "w") as out:
            out.write("# Bump feed points on the M9 straps\n# Written by flow/floorplan.py from the top's floorplan, and committed as signoff/hfc_top_sources.toml\n[power]\n")
            for net, points in plan["sources"].items():
                text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
                out.write(f"sources.{net} = [{text}]\n")
    die = " ".join(str(value) for value in plan["die"])
    core = " ".join(str(value) for value in plan["core"])
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")

    print(f"floorplan: {plan['level']} die {plan['die'][2]} x {plan['die'][3]} um, "
          f"core {core}, {plan['cells']} cells of {plan['cell_area']} um2 with scan, "
          f"macros {plan['macro_area']} um2")


if __name__ == "__main__":
    main()
