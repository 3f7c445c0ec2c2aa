#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import json
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.05
CHANNEL_LIMIT = 12.0
PIN_FRONT = 10.0
PARTITION_FRONT = 4.0
# Pins snap to their layer's tracks, which moves a crowded edge's last pins by up to 2 um
PIN_SLIP = 2.0
UPRIGHT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Unreadable(Exception):
    pass


def read_settings(path):
    """Variables of a make include, with $(NAME) expanded from earlier lines and the environment."""
    values = dict(os.environ)
    values["PLATFORM_DIR"] = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = {}
    files = [path]
    while files:
        with open(files.pop(0)) as text:
            for line in text:
                line = re.sub(r"\$\((\w+)\)", lambda word: values.get(word.group(1), ""), line.strip())
                included = re.match(r"-?include\s+(\S+)$", line)
                if included:
                    files.append(included.group(1))
                    continue
                match = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
                if match:
                    values[match.group(1)] = match.group(2)
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size and pin sides (in R0) of each macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] == "PROPERTYDEFINITIONS"
                    continue
                if properties:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "signal": True, "rects": []}
                elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pin["signal"] = False
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
                    macros[name]["pins"].append(pin)
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    return macros


def pin_sides(macro):
    """Edges of the macro, in R0, that carry signal pins."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"]:
        if not pin["signal"]:
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.005:
                sides.add("west")
            if x1 >= width - 0.005:
                sides.add("east")
            if y0 <= 0.005:
                sides.add("south")
            if y1 >= height - 0.005:
                sides.add("north")
    return sides


def turn(side, orient):
    mirror_x = {"east": "west", "west": "east"}
    mirror_y = {"north": "south", "south": "north"}
    if orient in ("FN", "S"):
        side = mirror_x.get(side, side)
    if orient in ("FS", "S"):
        side = mirror_y.get(side, side)
    return side


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    if not units or not die:
        raise Unreadable("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      content, re.M)
    if not rows:
        raise Unreadable("DEF has no ROW")
    row_height = 0.27
    boxes = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, int(y) / scale + row_height)
             for x, y, count, _, step, _ in rows]
    layout["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise Unreadable("DEF has no COMPONENTS")
    layout["components"] = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            raise Unreadable(f"component {match.group(1)} is not placed")
        layout["components"].append({"name": match.group(1), "master": match.group(2),
                                     "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                                     "orient": place.group(4)})

    layout["pins"] = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", content, re.M | re.S)
    if not section:
        raise Unreadable("DEF has no PINS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        if "+ SPECIAL" in entry or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            raise Unreadable(f"pin {match.group(1)} is not placed")
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        layout["pins"].append({"name": match.group(1).replace("\\", ""), "layer": layer.group(1), "x": x, "y": y})

    layout["blockages"] = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", content, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if rect:
                layout["blockages"].append(tuple(int(value) / scale for value in rect.groups()))
    return layout


def box_of(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hfc_lane", "hfc_top"])
    parser.add_argument("--def", dest="def_file", help="placed layout (default build/LEVEL/placed.def)")
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--plan", help="floorplan plan (default build/LEVEL/floorplan.json)")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEF files, such as a hardened block's")
    args = parser.parse_args()
    args.def_file = args.def_file or f"build/{args.level}/placed.def"
    args.config = args.config or f"flow/{args.level}/config.mk"
    args.plan = args.plan or f"build/{args.level}/floorplan.json"

    misses = []

    def figure(name, value, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {value}{(' (' + detail + ')') if detail else ''}")
        if not passed:
            misses.append(name)

    try:
        print(f"Reading {args.config}, {args.plan} and {args.def_file}")
        settings = read_settings(args.config)
        with open(args.plan) as text:
            plan = json.load(text)
        if plan["level"] != args.level:
            raise Unreadable(f"{args.plan} is the plan of {plan['level']}")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", settings["PLATFORM"])
        lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += settings.get("ADDITIONAL_LEFS", "").split() + args.lef
        macros = read_lef(lefs)
        layout = read_def(args.def_file)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2

    core = tuple(plan["core"])
    figure("core", f"({core[0]}, {core[1]}) to ({core[2]}, {core[3]})",
           all(abs(a - b) < 0.3 for a, b in zip(core, layout["core"])) or plan["level"] == "hfc_top",
           "plan against the rows")
    blocks = []
    cell_area = 0.0
    for component in layout["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            print(f"FAIL input: no LEF for {component['master']}")
            return 2
        if macro["class"] == "BLOCK":
            blocks.append((component, macro, box_of(component, macro)))
        else:
            width, height = macro["size"]
            cell_area += width * height
    print(f"Read {len(layout['components'])} components, {len(blocks)} blocks, {len(layout['pins'])} pins")

    # Utilization over the core, without hardened partitions
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = cell_area
    for component, macro, box in blocks:
        area = (box[2] - box[0]) * (box[3] - box[1])
        if component["master"] == "hfc_lane":
            core_area -= area
        else:
            used += area
    utilization = used / core_area
    target = plan["utilization"]
    figure("utilization", f"{100 * utilization:.1f}%",
           abs(utilization - target) <= UTILIZATION_TOLERANCE, f"target {100 * target:.0f}% within 5 points")

    # Orientation and pin edge of each macro, against the plan
    planned = {}
    if plan["level"] == "hfc_lane":
        for group, master in (("context", "fakeram_256x128"), ("counter", "fakeram_256x64")):
            planned[master] = plan["macros"][group]
    else:
        planned[plan["bank_master"]] = plan["macros"]["bank"]
        planned["hfc_lane"] = [dict(slot, name=name) for name, slot in plan["lanes"].items()]
    for component, macro, box in blocks:
        name = component["name"]
        orient = component["orient"]
        figure(f"upright {name}", UPRIGHT.get(orient, orient), orient in UPRIGHT)
        slots = planned.get(component["master"], [])
        if component["master"] == "hfc_lane":
            slots = [slot for slot in slots if slot["name"] == name.replace("\\", "")]
        match = [slot for slot in slots if abs(slot["x"] - box[0]) < 0.06 and abs(slot["y"] - box[1]) < 0.3]
        expected = match[0]["orient"] if match else "no slot here"
        figure(f"planned {name}", f"{UPRIGHT.get(orient, orient)} at ({box[0]:.2f}, {box[1]:.2f})",
               bool(match) and UPRIGHT.get(orient) == expected, f"plan {expected}")

        # Pins face open logic, not a core edge or another block's back
        sides = {turn(side, orient) for side in pin_sides(macro)}
        if component["master"] != "hfc_lane" and match:
            figure(f"pin edge {name}", "/".join(sorted(sides)), match[0]["pins"] in sides and len(sides) == 1,
                   f"plan {match[0]['pins']}")
        need = PIN_FRONT if component["master"] != "hfc_lane" else PARTITION_FRONT
        for side in sides:
            front = open_space(box, side, core, [other[2] for other in blocks if other[2] != box])
            figure(f"pin front {name} {side}", f"{front:.1f} um", front >= need, f"at least {need:.0f} um of logic")
        if component["master"] == "hfc_lane":
            spine = plan["spine"]
            toward = "south" if box[1] >= spine[3] - 0.01 else "north"
            figure(f"pin edge {name}", "/".join(sorted(sides)), sides == {toward}, f"facing the spine, {toward}")

    # Halo of placement blockage round every macro but the hardened partitions
    halo = plan["halo"]
    for component, macro, box in blocks:
        want = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(b[0] <= want[0] + 0.01 and b[1] <= want[1] + 0.01 and b[2] >= want[2] - 0.01
                      and b[3] >= want[3] - 0.01 for b in layout["blockages"])
        intruders = 0
        for other in layout["components"]:
            cell = macros[other["master"]]
            if cell["class"] == "BLOCK" or cell["size"][0] * cell["size"][1] <= 0:
                continue
            x1 = other["x"] + cell["size"][0]
            y1 = other["y"] + cell["size"][1]
            if other["x"] < want[2] - 0.01 and x1 > want[0] + 0.01 and other["y"] < want[3] - 0.01 and y1 > want[1] + 0.01:
                intruders += 1
        figure(f"halo {component['name']}", f"{halo} um, {intruders} cells inside", covered and intruders == 0)

    # Plain channels, between blocks whose facing sides have no pins
    widest = 0.0
    for component, macro, box in blocks:
        sides = {turn(side, component["orient"]) for side in pin_sides(macro)}
        for side in ("west", "east", "south", "north"):
            if side in sides:
                continue
            others = [(other[2], {turn(s, other[0]["orient"]) for s in pin_sides(other[1])}) for other in blocks
                      if other[2] != box]
            gap, facing = nearest(box, side, core, others)
            opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[side]
            if facing is not None and opposite not in facing:
                widest = max(widest, gap)
    figure("widest plain channel", f"{widest:.1f} um", widest <= CHANNEL_LIMIT, f"at most {CHANNEL_LIMIT:.0f} um")

    # Pins on their planned edges and layers
    die = layout["die"]
    wanted = {}
    if plan["level"] == "hfc_lane":
        for group in ("ingress", "middle", "requests"):
            for name, place in plan["pins"][group]:
                wanted[name] = ("south", [plan["pins"]["layer"]], place)
    else:
        for edge in ("west", "east", "south"):
            for name, place in plan["pins"][edge]["pins"]:
                wanted[name] = (edge, plan["pins"][edge]["layers"], place)
    wrong = []
    moved = []
    for pin in layout["pins"]:
        edge = min((("west", pin["x"] - die[0]), ("east", die[2] - pin["x"]),
                    ("south", pin["y"] - die[1]), ("north", die[3] - pin["y"])), key=lambda item: item[1])[0]
        plan_edge, layers, place = wanted.get(pin["name"], ("unplanned", [], None))
        if edge != plan_edge or pin["layer"] not in layers:
            wrong.append(f"{pin['name']} on {edge} {pin['layer']}")
        elif abs((pin["x"] if edge in ("south", "north") else pin["y"]) - place) > PIN_SLIP:
            moved.append(pin["name"])
    missing = set(wanted) - {pin["name"] for pin in layout["pins"]}
    figure("pins on planned edges", f"{len(layout['pins']) - len(wrong)} of {len(layout['pins'])}",
           not wrong and not missing, "; ".join(wrong[:5] + sorted(missing)[:5]))
    figure("pins in their interface's place", f"{len(layout['pins']) - len(wrong) - len(moved)} of "
           f"{len(layout['pins'])}", not moved, " ".join([f"within {PIN_SLIP} um of the plan"] + moved[:5]))

    # Routing layers of the flow
    low, high = plan["routing_layers"]
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    bottom_layer = settings.get("MIN_ROUTING_LAYER", "")
    figure("routing layers", f"{bottom_layer}..{top_layer}",
           top_layer == high and bottom_layer in LAYER_ORDER
           and LAYER_ORDER.index(bottom_layer) >= LAYER_ORDER.index(low), f"plan {low}..{high}")
    above = [pin["name"] for pin in layout["pins"]
             if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(high)]
    figure("pins within the routing layers", f"{len(above)} above {high}", not above)

    print(f"{len(misses)} misses" if misses else "Floorplan meets its plan")
    return 1 if misses else 0


def open_space(box, side, core, others):
    gap, _ = nearest(box, side, core, [(other, None) for other in others])
    return gap


def nearest(box, side, core, others):
    """Distance from one side of a box to the core edge or the next block, and that block's pin sides."""
    x0, y0, x1, y1 = box
    if side == "west":
        gap, facing = x0 - core[0], None
        for other, sides in others:
            if other[2] <= x0 + 0.01 and other[1] < y1 and other[3] > y0 and x0 - other[2] < gap:
                gap, facing = x0 - other[2], sides
    elif side == "east":
        gap, facing = core[2] - x1, None
        for other, sides in others:
            if other[0] >= x1 - 0.01 and other[1] < y1 and other[3] > y0 and other[0] - x1 < gap:
                gap, facing = other[0] - x1, sides
    elif side == "south":
        gap, facing = y0 - core[1], None
        for other, sides in others:
            if other[3] <= y0 + 0.01 and other[0] < x1 and other[2] > x0 and y0 - other[3] < gap:
                gap, facing = y0 - other[3], sides
    else:
        gap, facing = core[3] - y1, None
        for other, sides in others:
            if other[1] >= y1 - 0.01 and other[0] < x1 and other[2] > x0 and other[1] - y1 < gap:
                gap, facing = other[1] - y1, sides
    return max(gap, 0.0), facing


if __name__ == "__main__":
    sys.exit(main())
