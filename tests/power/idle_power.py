#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's"""

import argparse
import re
import sys

NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Unreadable(Exception):
    pass


def window(log_path, saif_path, out_path):
    """Copy a SAIF file with its duration set to the window that the run logged. The simulator
    counts toggles from the dump's start but gives the duration from time zero."""
    try:
        log = open(log_path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {log_path}: {error}")
    if re.search(r"^(BENCH FAIL|POWER WINDOW FAIL)", log, re.M):
        raise Unreadable(f"{log_path}: the run failed: {re.search(r'^(BENCH FAIL|POWER WINDOW FAIL).*$', log, re.M).group(0)}")
    match = re.search(r"^POWER WINDOW PASS (\d+) ns$", log, re.M)
    if not match:
        raise Unreadable(f"{log_path} has no closed activity window")
    length_ns = int(match.group(1))
    try:
        with open(saif_path) as source, open(out_path, "w") as target:
            head = [source.readline() for _ in range(12)]
            text = "".join(head)
            unit = re.search(r"\(TIMESCALE\s+1\s*(ps|ns)\)", text)
            duration = re.search(r"\(DURATION\s+\d+\)", text)
            if not unit or not duration:
                raise Unreadable(f"{saif_path} has no TIMESCALE of 1 ps or 1 ns, or no DURATION, in its header")
            ticks = length_ns * (1000 if unit.group(1) == "ps" else 1)
            target.write(text.replace(duration.group(0), f"(DURATION {ticks})", 1))
            while True:
                block = source.read(1 << 24)
                if not block:
                    break
                target.write(block)
    except OSError as error:
        raise Unreadable(f"cannot copy {saif_path}: {error}")
    print(f"idle_power: {saif_path}: window of {length_ns} ns")


def read_report(path):
    """Annotation counts, power by group and the SRAMs' total of one power session."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not text.rstrip().endswith("session complete"):
        raise Unreadable(f"{path} is cut off before the end of its session")
    blocks = dict(re.findall(r"^begin (\S+)\n(.*?)^end$", text, re.M | re.S))
    for name in ("annotation", "total", "macros"):
        if name not in blocks:
            raise Unreadable(f"{path} has no {name} block")
    found = {"path": path}
    counts = dict((key, int(number)) for key, number in re.findall(r"^(\w+)\s+(\d+)$", blocks["annotation"], re.M))
    if "unannotated" not in counts or len(counts) < 2:
        raise Unreadable(f"{path}: activity annotation counts are not readable")
    found["unannotated"] = counts.pop("unannotated")
    found["annotated"] = sum(counts.values())
    found["sources"] = counts
    found["groups"] = {}
    for group in GROUPS:
        match = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s" % (group, NUMBER, NUMBER, NUMBER, NUMBER), blocks["total"], re.M)
        if not match:
            raise Unreadable(f"{path} has no {group} row")
        found["groups"][group] = [float(match.group(index)) for index in range(1, 5)]
    macros = re.findall(r"^\s*%s\s+%s\s+%s\s+%s\s+(\S+)$" % (NUMBER, NUMBER, NUMBER, NUMBER), blocks["macros"], re.M)
    expected = int(re.search(r"^macros (\d+)$", text, re.M).group(1)) if re.search(r"^macros (\d+)$", text, re.M) else -1
    if expected <= 0 or len(macros) != expected:
        raise Unreadable(f"{path}: {len(macros)} SRAM rows, where {expected} SRAMs were found")
    found["sram"] = sum(float(row[3]) for row in macros)
    return found


def judge(idle_path, workload_path, limit_pct, least_annotated_pct):
    reports = {"idle": read_report(idle_path), "workload": read_report(workload_path)}
    figures = {}
    for name, report in reports.items():
        total = report["annotated"] + report["unannotated"]
        share = 100.0 * report["annotated"] / total if total else 0.0
        if share < least_annotated_pct:
            raise Unreadable(f"{report['path']}: {share:.2f}% of pins have simulated activity, "
                             f"at least {least_annotated_pct}% are needed")
        groups = report["groups"]
        macro = groups["Macro"][3]
        if abs(macro - report["sram"]) > 0.01 * max(macro, report["sram"]):
            raise Unreadable(f"{report['path']}: the SRAMs give {report['sram']:.6e} W but the macro group "
                             f"{macro:.6e} W, so they are not kept apart from the standard cells")
        cells = groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3]
        figures[name] = cells
        print(f"\n{name}: {report['annotated']} of {total} pins annotated ({share:.2f}%, "
              f"{', '.join(f'{key} {value}' for key, value in report['sources'].items())})")
        print(f"  {'group':14s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}  (mW)")
        for group in GROUPS:
            print(f"  {group:14s} " + " ".join(f"{value * 1e3:10.3f}" for value in groups[group]))
        print(f"  standard cells {cells * 1e3:.3f} mW, SRAMs {report['sram'] * 1e3:.3f} mW (left out)")
    if figures["workload"] <= 0:
        raise Unreadable("the workload's standard-cell power is not positive")
    ratio = 100.0 * figures["idle"] / figures["workload"]
    print(f"\nFIGURE idle_cell_power_mw {figures['idle'] * 1e3:.3f}")
    print(f"FIGURE workload_cell_power_mw {figures['workload'] * 1e3:.3f}")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    if ratio > limit_pct:
        print(f"IDLE POWER FAIL: {ratio:.2f}% of the workload's standard-cell power, limit {limit_pct:.0f}%")
        return 1
    print(f"IDLE POWER PASS: {ratio:.2f}% of the workload's standard-cell power, limit {limit_pct:.0f}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("window", help="set a SAIF file's duration to its run's window")
    copy.add_argument("--log", required=True)
    copy.add_argument("--saif", required=True)
    copy.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="compare the idle and workload power reports")
    check.add_argument("--idle", required=True)
    check.add_argument("--workload", required=True)
    check.add_argument("--limit", type=float, default=15.0, help="percent")
    check.add_argument("--least-annotated", type=float, default=99.0, help="percent of pins")
    args = parser.parse_args()
    try:
        if args.command == "window":
            window(args.log, args.saif, args.out)
            return 0
        return judge(args.idle, args.workload, args.limit, args.least_annotated)
    except Unreadable as error:
        print(f"idle_power: cannot run: {error}")
        print("IDLE POWER ERROR")
        return 2


if __name__ == "__main__":
    sys.exit(main())
