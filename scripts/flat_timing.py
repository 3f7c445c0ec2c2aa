#!/usr/bin/env python3
"""Flat timing and clock skew across the hierarchy"""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

MODES = ("func", "scan_shift", "mbist")
CORNERS = ("SS", "FF")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
THRESHOLDS = ("R", "L", "SL")
MACRO_LIBRARIES = ("fakeram_256x128.lib", "fakeram_256x64.lib")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
              "set_clock_groups", "create_generated_clock", "set_clock_latency", "set_sense")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


class Unreadable(Exception):
    pass


def say(line):
    """Print a whole line at once, since sessions report from several threads."""
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def libraries(platform, corner):
    """The corner's Liberty files: every threshold voltage of the cells, then the SRAMs."""
    found = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}VT_{corner}_nldm_*.lib*")
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise Unreadable(f"no Liberty file matches {pattern}")
            found.append(matches[-1])
    for name in MACRO_LIBRARIES:
        path = os.path.join(platform, "lib", "NLDM", name)
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
        found.append(path)
    return found


def sdc_text(path, seen=None):
    """The text of a constraints file with the project's own sourced files inlined."""
    seen = seen if seen is not None else set()
    if path in seen:
        return ""
    seen.add(path)
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    parts = []
    for line in text.splitlines():
        parts.append(line)
        match = re.match(r"\s*source\s+(\S+)", line)
        if match and not os.path.isabs(match.group(1)):
            parts.append(sdc_text(match.group(1), seen))
    return "\n".join(parts)


def lane_cases(path):
    """Case values that the lane's own constraints set on its ports. The flat session carries
    nothing else of them, so an exception in them stops the run."""
    text = sdc_text(path)
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in EXCEPTIONS:
            raise Unreadable(f"{path} holds '{line.strip()}', which the flat session does not carry")
        if words and words[0] == "set_case_analysis" and "get_ports" not in line:
            raise Unreadable(f"{path} holds '{line.strip()}', which the flat session does not carry")
    return re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M)


def check_derates(path):
    """The specification's 5% OCV, early and late on cells and nets, as the mode's constraints set it."""
    text = sdc_text(path)
    for side, factor in (("early", "0.95"), ("late", "1.05")):
        for kind in ("cell_delay", "net_delay"):
            if not re.search(r"^\s*set_timing_derate\s+-%s\s+%s\s+-%s\s*$" % (side, factor, kind), text, re.M):
                raise Unreadable(f"{path} sets no global {side} derate of {factor} on {kind.replace('_', ' ')}s")


def run_session(args, mode, corner):
    """One timing session in the layout tool; returns the report path."""
    report = os.path.join(args.out, f"{mode}_{corner}.rpt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ)
    environment.update({
        "MODE": mode,
        "CORNER": corner,
        "REPORT": report,
        "LIBERTY": " ".join(libraries(args.platform, corner)),
        "TOP_NETLIST": args.top_netlist,
        "LANE_NETLIST": args.lane_netlist,
        "TOP_SPEF": args.top_spef.format(corner=corner),
        "LANE_SPEF": args.lane_spef.format(corner=corner),
        "SDC": os.path.join(args.constraints, f"hfc_top_{mode}.sdc"),
        "LANE_CASES": " ".join(f"{port} {value}" for value, port in
                               lane_cases(os.path.join(args.constraints, f"hfc_lane_{mode}.sdc"))),
        "MACROS": "fakeram*",
    })
    if os.path.exists(report):
        os.remove(report)
    say(f"flat_timing: {mode} {corner} started")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.call([args.openroad, "-threads", "1", "-exit", "-no_splash", args.script],
                                     stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{mode} {corner}: the timing session ran past {args.timeout} s, see {log}")
    say(f"flat_timing: {mode} {corner} ended with {status} after {time.time() - start:.0f} s, log {log}")
    if status != 0:
        raise Unreadable(f"{mode} {corner}: the timing session exited with {status}, see {log}")
    return report


def blocks(text):
    """{command: [output lines]} of the report's begin/end blocks."""
    found = {}
    current = None
    for line in text.splitlines():
        if current is None and line.startswith("begin "):
            current = line[6:]
            found[current] = []
        elif current is not None and line == "end":
            current = None
        elif current is not None:
            found[current].append(line)
    if current is not None:
        raise Unreadable(f"block '{current}' is not closed")
    return found


def value(lines, pattern, what):
    for line in lines:
        match = re.fullmatch(pattern, line.strip())
        if match:
            return float(match.group(1))
    raise Unreadable(f"no {what} in the report")


def path_summary(lines):
    """(slack, group, startpoint, endpoint) of the first path of a report, or None where no path exists."""
    if any("No paths found" in line for line in lines):
        return None
    start = end = group = None
    slack = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        match = re.fullmatch(NUMBER + r"\s+slack \((?:MET|VIOLATED)\)", line.strip())
        if match:
            slack = float(match.group(1))
            break
    if slack is None or start is None or end is None:
        raise Unreadable("a path report has no slack, startpoint or endpoint")
    return slack, group, start, end


def worst_endpoints(lines, count):
    """The worst endpoints over every group of a '-format end' report."""
    rows = []
    group = ""
    for line in lines:
        if line.startswith(("max_delay/setup group", "min_delay/hold group")):
            group = line.split("group", 1)[1].strip()
        match = re.fullmatch(r"(\S+)(?: \(\S+\))?\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER
                             + r" \((MET|VIOLATED)\)", line.strip())
        if match:
            rows.append((float(match.group(4)), group, match.group(1)))
    return sorted(rows)[:count]


def judge_session(path):
    """Figures of one session's report."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not text.rstrip().endswith("session complete"):
        raise Unreadable(f"{path} is cut off before the end of its session")
    header = re.search(r"^session mode (\S+) corner (\S+)$", text, re.M)
    clocks = re.search(r"^clocks (.+)$", text, re.M)
    nets = re.search(r"^nets (\d+)$", text, re.M)
    if not header or not clocks or not nets:
        raise Unreadable(f"{path} has no session, clocks or nets line")
    session = {"mode": header.group(1), "corner": header.group(2), "path": path,
               "clocks": clocks.group(1).split(), "nets": int(nets.group(1))}
    lanes = dict(re.findall(r"^lane (\S+) cells (\d+)$", text, re.M))
    if sorted(lanes) != sorted(LANES) or any(int(count) == 0 for count in lanes.values()):
        raise Unreadable(f"{path}: lanes {lanes} linked, where {', '.join(LANES)} are expected with cells")
    session["cases"] = re.findall(r"^case (\S+) (\S+) wanted (\S+)$", text, re.M)
    found = blocks(text)
    try:
        session["unannotated"] = int(value(found["report_parasitic_annotation"],
                                           r"Found (\d+) unannotated drivers\.", "annotation count"))
        session["setup_wns"] = value(found["report_worst_slack -max -digits 2"], r"worst slack max " + NUMBER,
                                     "setup slack")
        session["setup_tns"] = value(found["report_tns -max -digits 2"], r"tns max " + NUMBER, "setup TNS")
        session["hold_wns"] = value(found["report_worst_slack -min -digits 2"], r"worst slack min " + NUMBER,
                                    "hold slack")
        session["hold_tns"] = value(found["report_tns -min -digits 2"], r"tns min " + NUMBER, "hold TNS")
        session["setup_worst"] = worst_endpoints(
            found["report_checks -path_delay max -group_path_count 10 -format end -digits 2"], 5)
        session["hold_worst"] = worst_endpoints(
            found["report_checks -path_delay min -group_path_count 10 -format end -digits 2"], 5)
        session["setup_path"] = path_summary(
            found["report_checks -path_delay max -sort_by_slack -digits 2 -fields {fanout capacitance slew}"])
        session["hold_path"] = path_summary(
            found["report_checks -path_delay min -sort_by_slack -digits 2 -fields {fanout capacitance slew}"])
        session["boundary"] = {}
        for lane in LANES:
            for side in ("max", "min"):
                command = f"report_checks -path_delay {side} -through [get_pins {lane}/*] -digits 2"
                session["boundary"][lane, side] = path_summary(found[command])
        arrival_lines = found["arrivals"]
    except KeyError as error:
        raise Unreadable(f"{path} has no block {error}")
    if session["unannotated"] > 0.01 * session["nets"]:
        raise Unreadable(f"{path}: {session['unannotated']} of {session['nets']} nets have no parasitics, so a "
                         f"SPEF does not fit its netlist")
    if not session["setup_worst"] or not session["hold_worst"] or not session["setup_path"] or not session["hold_path"]:
        raise Unreadable(f"{path} reports no setup or no hold path")

    # Clock latency at each register and macro, midway between early and late
    session["arrivals"] = {}
    session["unclocked"] = []
    for line in arrival_lines:
        words = line.split()
        if words[0] == "arrival" and len(words) == 7:
            clock, _, kind, pin = words[1:5]
            early, late = float(words[5]), float(words[6])
            session["arrivals"].setdefault(clock, {}).setdefault(kind, {})[pin] = (early + late) / 2
        elif words[0] == "unclocked":
            session["unclocked"].append(" ".join(words[1:]))
        else:
            raise Unreadable(f"{path}: unread arrival line '{line}'")
    session["unclocked"] += re.findall(r"^no clock (\S+)$", text, re.M)
    for clock in session["clocks"]:
        if not session["arrivals"].get(clock, {}).get("register"):
            raise Unreadable(f"{path} lists no register clocked by {clock}")
    return session


def level(pin):
    for lane in LANES:
        if pin.startswith(lane + "/"):
            return lane
    return "top"


def print_session(session):
    print(f"\n{session['mode']} {session['corner']}: {session['nets']} nets, {session['unannotated']} drivers "
          f"without parasitics")
    print(f"  setup WNS {session['setup_wns']:.2f} ps, TNS {session['setup_tns']:.2f} ps; "
          f"hold WNS {session['hold_wns']:.2f} ps, TNS {session['hold_tns']:.2f} ps")
    for side, key in (("setup", "setup_path"), ("hold", "hold_path")):
        slack, group, start, end = session[key]
        print(f"  worst {side} path: {slack:.2f} ps in group {group}, from {start} to {end}")
    for side, key in (("setup", "setup_worst"), ("hold", "hold_worst")):
        for slack, group, endpoint in session[key]:
            print(f"  {side:5s} endpoint {slack:9.2f} ps  {group:12s} {endpoint}")
    for (lane, side), path in session["boundary"].items():
        kind = "setup" if side == "max" else "hold"
        if path is None:
            print(f"  {lane} boundary {kind}: no path")
        else:
            print(f"  {lane} boundary {kind}: {path[0]:.2f} ps from {path[2]} to {path[3]}")
    for pin, found, wanted in session["cases"]:
        if found != wanted:
            print(f"  {pin} holds {found}, where the lane's constraints set {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-spef", help="path, with {corner} where each corner has its own")
    parser.add_argument("--lane-spef", help="path, with {corner} where each corner has its own")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--reports", nargs="+", help="judge these reports and run no session")
    args = parser.parse_args()

    try:
        if args.reports:
            reports = args.reports
        else:
            if not all((args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef)):
                raise Unreadable("give both netlists and both parasitics, or --reports")
            needed = [args.top_netlist, args.lane_netlist, args.script]
            for corner in args.corners:
                needed += [args.top_spef.format(corner=corner), args.lane_spef.format(corner=corner)]
            missing = [path for path in needed if not os.path.isfile(path)]
            if missing:
                raise Unreadable(f"missing {', '.join(missing)}")
            for mode in args.modes:
                lane_cases(os.path.join(args.constraints, f"hfc_lane_{mode}.sdc"))
                check_derates(os.path.join(args.constraints, f"hfc_top_{mode}.sdc"))
            for corner in args.corners:
                libraries(args.platform, corner)
            print(f"flat_timing: {len(args.modes) * len(args.corners)} sessions, {args.jobs} at a time")
            print(f"flat_timing: top {args.top_netlist} with {args.top_spef}")
            print(f"flat_timing: lane {args.lane_netlist} with {args.lane_spef}", flush=True)

            # Copy the inputs first, so that a layout rebuilt meanwhile cannot mix into the sessions
            inputs = os.path.join(args.out, "inputs")
            os.makedirs(inputs, exist_ok=True)
            for level_name in ("top", "lane"):
                netlist = os.path.join(inputs, f"hfc_{level_name}.v")
                shutil.copyfile(getattr(args, f"{level_name}_netlist"), netlist)
                setattr(args, f"{level_name}_netlist", netlist)
                pattern = getattr(args, f"{level_name}_spef")
                for corner in args.corners:
                    shutil.copyfile(pattern.format(corner=corner), os.path.join(inputs, f"hfc_{level_name}_{corner}.spef"))
                setattr(args, f"{level_name}_spef", os.path.join(inputs, f"hfc_{level_name}_{{corner}}.spef"))
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = [pool.submit(run_session, args, mode, corner) for mode in args.modes for corner in args.corners]
                reports = [future.result() for future in futures]
        sessions = [judge_session(path) for path in reports]
    except (Unreadable, OSError) as error:
        print(f"flat_timing: cannot run: {error}")
        print("FLAT TIMING ERROR")
        return 2

    # Slack in every session
    failures = []
    for session in sessions:
        print_session(session)
        name = f"{session['mode']} {session['corner']}"
        if session["setup_wns"] < 0:
            failures.append(f"setup {session['setup_wns']:.2f} ps in {name}")
        if session["hold_wns"] < 0:
            failures.append(f"hold {session['hold_wns']:.2f} ps in {name}")
        wrong = [pin for pin, found, wanted in session["cases"] if found != wanted]
        if wrong:
            failures.append(f"{len(wrong)} lane pins off their case values in {name}")
        if session["unclocked"]:
            failures.append(f"{len(session['unclocked'])} registers without a clock in {name}, "
                            f"such as {session['unclocked'][0]}")

    print("\nslack (ps)")
    print(f"  {'mode':10s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>10s} {'hold TNS':>10s}")
    for session in sessions:
        print(f"  {session['mode']:10s} {session['corner']:6s} {session['setup_wns']:10.2f} "
              f"{session['setup_tns']:10.2f} {session['hold_wns']:10.2f} {session['hold_tns']:10.2f}")
    worst_setup = min(session["setup_wns"] for session in sessions)
    worst_hold = min(session["hold_wns"] for session in sessions)
    print(f"FIGURE flat_setup_wns_ps {worst_setup:.2f}")
    print(f"FIGURE flat_setup_tns_ps {min(session['setup_tns'] for session in sessions):.2f}")
    print(f"FIGURE flat_hold_wns_ps {worst_hold:.2f}")

    # Skew of each clock over the registers of the top and the lanes
    print("\nclock latency at the registers (ps, midway between early and late)")
    print(f"  {'mode':10s} {'corner':6s} {'clock':8s} {'level':8s} {'sinks':>6s} {'min':>8s} {'max':>8s} "
          f"{'spread':>8s}")
    skew_failures = []
    worst_spread = {}
    for session in sessions:
        for clock in session["clocks"]:
            kinds = session["arrivals"][clock]
            by_level = {}
            for pin, latency in kinds["register"].items():
                by_level.setdefault(level(pin), []).append(latency)
            rows = [(name, by_level[name]) for name in ["top", *LANES] if name in by_level]
            everything = list(kinds["register"].values())
            rows.append(("all", everything))
            if kinds.get("macro"):
                rows.append(("macros", list(kinds["macro"].values())))
            for name, times in rows:
                print(f"  {session['mode']:10s} {session['corner']:6s} {clock:8s} {name:8s} {len(times):6d} "
                      f"{min(times):8.2f} {max(times):8.2f} {max(times) - min(times):8.2f}")
            spread = max(everything) - min(everything)
            key = (clock, session["corner"])
            worst_spread[key] = max(worst_spread.get(key, spread), spread)
            if spread > args.skew_limit:
                skew_failures.append(f"{clock} {spread:.2f} ps in {session['mode']} {session['corner']}")
    print("\nclock skew over every register, worst of the modes (ps)")
    for (clock, corner), spread in sorted(worst_spread.items()):
        print(f"  {clock:8s} {corner:6s} {spread:8.2f}")
        print(f"FIGURE flat_clock_skew_{clock}_{corner}_ps {spread:.2f}")
    print(f"FIGURE flat_clock_skew_ps {max(worst_spread.values()):.2f}")

    status = 0
    if failures:
        print(f"FLAT TIMING FAIL: {'; '.join(failures)}")
        status = 1
    else:
        print(f"FLAT TIMING PASS: setup {worst_setup:.2f} ps, hold {worst_hold:.2f} ps in {len(sessions)} sessions")
    if skew_failures:
        print(f"CLOCK SKEW FAIL: above {args.skew_limit:.0f} ps: {'; '.join(skew_failures)}")
        status = 1
    else:
        print(f"CLOCK SKEW PASS: {max(worst_spread.values()):.2f} ps at most, limit {args.skew_limit:.0f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
