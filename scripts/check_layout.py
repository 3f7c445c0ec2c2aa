#!/usr/bin/env python3
"""Layout target check"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION_TOLERANCE, Unreadable, box_of, read_def, read_lef  # noqa: E402

UTILIZATION_TARGET = 0.52
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 0.35
LANES = 4
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SITES = {"asap7sc7p5t": (0.054, 0.27)}


def layout_of(path, macros):
    """Placed layout with each component's box and kind (cell, tap, fill, macro, partition)."""
    print(f"Reading {path}")
    layout = read_def(path)
    with open(path) as text:
        content = text.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      content, re.M)
    if len(rows) != len(re.findall(r"^ROW\s", content, re.M)):
        raise Unreadable(f"{path} has ROW lines that cannot be read")
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", content, re.M)
    if not declared or int(declared.group(1)) != len(layout["components"]):
        raise Unreadable(f"{path} declares {declared.group(1) if declared else 'no'} components, "
                         f"{len(layout['components'])} read")
    layout["rows"] = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in SITES:
            raise Unreadable(f"unknown row site {site}")
        width, height = SITES[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(across) - 1) * int(step_x) / scale + width
        y1 = y0 + (int(up) - 1) * int(step_y) / scale + height
        layout["rows"].append((x0, y0, x1, y1))
    for component in layout["components"]:
        master = component["master"]
        if master == "hfc_lane":
            component["kind"] = "partition"
            continue
        if master not in macros:
            raise Unreadable(f"no LEF for {master}")
        macro = macros[master]
        component["box"] = box_of(component, macro)
        if macro["class"] == "BLOCK":
            component["kind"] = "macro"
        elif FILL.match(master):
            component["kind"] = "fill"
        elif TAP.match(master):
            component["kind"] = "tap"
        else:
            component["kind"] = "cell"
    return layout


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def slvt_share(layout):
    cells = [component["master"] for component in layout["components"] if component["kind"] == "cell"]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt, len(cells)


def widest_channel(layout, lane_size):
    """Side of the largest square of the die that no lane, row or macro covers.

    The die is cut into cells at every edge of every obstacle, so each cell is wholly free or wholly
    covered, and a largest square can be pushed left and down until it rests on cell corners.
    """
    die = layout["die"]
    obstacles = layout["rows"] + [component["box"] for component in layout["components"]
                                  if component["kind"] == "macro"]
    for component in layout["components"]:
        if component["kind"] == "partition":
            width, height = lane_size
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            obstacles.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    obstacles = [(max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3]))
                 for x0, y0, x1, y1 in obstacles]
    xs = numpy.array(sorted({round(value, 4) for box in obstacles for value in (box[0], box[2])}
                            | {die[0], die[2]}))
    ys = numpy.array(sorted({round(value, 4) for box in obstacles for value in (box[1], box[3])}
                            | {die[1], die[3]}))
    covered = numpy.zeros((len(ys), len(xs)), dtype=numpy.int64)
    for x0, y0, x1, y1 in obstacles:
        columns = numpy.searchsorted(xs, [round(x0, 4), round(x1, 4)])
        lines = numpy.searchsorted(ys, [round(y0, 4), round(y1, 4)])
        covered[lines[0]:lines[1], columns[0]:columns[1]] = 1
    total = numpy.zeros((len(ys) + 1, len(xs) + 1), dtype=numpy.int64)
    total[1:, 1:] = covered.cumsum(axis=0).cumsum(axis=1)

    def free_corners(side):
        """Cell corners from which a square of this side covers no obstacle."""
        column_end = numpy.searchsorted(xs, xs + side - 0.0001)
        line_end = numpy.searchsorted(ys, ys + side - 0.0001)
        inside = (xs + side <= die[2] + 0.0001)[None, :] & (ys + side <= die[3] + 0.0001)[:, None]
        start_column = numpy.arange(len(xs))[None, :]
        start_line = numpy.arange(len(ys))[:, None]
        count = (total[line_end[:, None], column_end[None, :]] - total[start_line, column_end[None, :]]
                 - total[line_end[:, None], start_column] + total[start_line, start_column])
        return inside & (count == 0)

    low, high = 0.0, min(die[2] - die[0], die[3] - die[1])
    while high - low > 0.001:
        middle = (low + high) / 2
        if free_corners(middle).any():
            low = middle
        else:
            high = middle
    if low < 0.001:
        return 0.0, "no free space"
    line, column = numpy.argwhere(free_corners(low))[0]
    return low, f"the largest square with no row, macro or lane starts at ({xs[column]:.2f}, {ys[line]:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hfc_lane", "hfc_top"])
    parser.add_argument("--def", dest="def_file", help="routed layout (default build/LEVEL/final.def)")
    parser.add_argument("--lane-def", help="the lane's routed layout, for the top (default build/hfc_lane/final.def)")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEF files")
    args = parser.parse_args()

    args.def_file = args.def_file or f"build/{args.level}/final.def"
    misses = []

    def figure(name, value, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {value}{(' (' + detail + ')') if detail else ''}")
        if not passed:
            misses.append(name)

    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64",
                                                                    "fakeram7_128x64")]
        macros = read_lef(lefs + args.lef)
        layout = layout_of(args.def_file, macros)
        lane = None
        if args.level == "hfc_top":
            lane = layout_of(args.lane_def or "build/hfc_lane/final.def", macros)
        if any(component["kind"] == "partition" for component in layout["components"]) != (lane is not None):
            raise Unreadable(f"{args.def_file} is not a layout of {args.level}")
    except (OSError, ValueError, KeyError, AttributeError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2

    kinds = {}
    for component in layout["components"]:
        kinds[component["kind"]] = kinds.get(component["kind"], 0) + 1
    print(f"{args.level}: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())))
    if not kinds.get("cell"):
        print("FAIL input: no standard cells")
        return 2

    # Measure utilization over the level's own core, without the lanes
    core = layout["core"]
    lane_size = None
    partitions = 0.0
    lane_boxes = []
    if lane is not None:
        lane_size = (lane["die"][2] - lane["die"][0], lane["die"][3] - lane["die"][1])
        for component in layout["components"]:
            if component["kind"] == "partition":
                width, height = lane_size
                if component["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
                core = (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
                partitions += area(box)
                lane_boxes.append((component["name"], box))

    # Refuse a lane layout whose outline does not fit the places the top gives it
    obstacles = [("a row", row) for row in layout["rows"]]
    obstacles += [(component["name"], component["box"]) for component in layout["components"]
                  if component["kind"] == "macro"]
    for index, (name, box) in enumerate(lane_boxes):
        die = layout["die"]
        if box[0] < die[0] - 0.001 or box[1] < die[1] - 0.001 or box[2] > die[2] + 0.001 or box[3] > die[3] + 0.001:
            print(f"FAIL input: {name} reaches past the die with the lane outline of {lane_size[0]:.3f} x "
                  f"{lane_size[1]:.3f} um")
            return 2
        for other, other_box in lane_boxes[index + 1:] + obstacles:
            if overlap(box, other_box) > 0.001:
                print(f"FAIL input: {name} overlaps {other} with the lane outline of {lane_size[0]:.3f} x "
                      f"{lane_size[1]:.3f} um")
                return 2
    core_area = area(core) - partitions
    used = {kind: sum(area(component["box"]) for component in layout["components"] if component["kind"] == kind)
            for kind in ("cell", "tap", "macro")}
    utilization = sum(used.values()) / core_area
    print(f"core {core_area:.1f} um2, cells {used['cell']:.1f} um2, taps {used['tap']:.1f} um2, "
          f"macros {used['macro']:.1f} um2")
    figure("utilization", f"{100 * utilization:.1f}%",
           abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"target {100 * UTILIZATION_TARGET:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points, "
           f"{100 * (UTILIZATION_TARGET - UTILIZATION_TOLERANCE):.0f}% to "
           f"{100 * (UTILIZATION_TARGET + UTILIZATION_TOLERANCE):.0f}%")

    # Find the widest plain channel between partitions and to the die edge
    if lane is not None:
        width, where = widest_channel(layout, lane_size)
        figure("widest plain channel", f"{width:.2f} um", width <= CHANNEL_LIMIT,
               f"at most {CHANNEL_LIMIT:.0f} um, {where}")

    # Count the SLVT share of the standard cells, without taps and fill
    slvt, cells = slvt_share(layout)
    figure(f"SLVT share of {args.level}", f"{100 * slvt / cells:.1f}%", slvt <= SLVT_LIMIT * cells,
           f"{slvt} of {cells} cells, at most {100 * SLVT_LIMIT:.0f}%")
    if lane is not None:
        lane_slvt, lane_cells = slvt_share(lane)
        chip_slvt = LANES * lane_slvt + slvt
        chip_cells = LANES * lane_cells + cells
        figure("SLVT share of the chip", f"{100 * chip_slvt / chip_cells:.1f}%", chip_slvt <= SLVT_LIMIT * chip_cells,
               f"{LANES} x {lane_slvt} of {lane_cells} in the lanes and {slvt} of {cells} in the top, "
               f"at most {100 * SLVT_LIMIT:.0f}%")

    print(f"{len(misses)} misses" if misses else "Layout meets its targets")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
