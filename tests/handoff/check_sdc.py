#!/usr/bin/env python3
"""Hand-off constraints check"""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import tempfile

MODES = ("func", "scan_shift", "mbist")
CORNERS = ("SS", "TT", "FF")
LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
THRESHOLDS = ("R", "L", "SL")
MACRO_LIBRARIES = ("fakeram_256x128.lib", "fakeram_256x64.lib")
FILE_COMMANDS = ("source", "read_sdc", "load", "package", "open", "exec", "glob", "file", "cd")
OUTSIDE = (
    (re.compile(r"(?:^|[\s{\[\"])(/[^\s}\]\"]*)"), "an absolute path"),
    (re.compile(r"(?:^|[\s{\[\"])(~[^\s}\]\"]*)"), "a home folder"),
    (re.compile(r"(\.\./)"), "a parent folder"),
    (re.compile(r"(\benv\()"), "the environment"),
)

SESSION = r"""
foreach library {%(libraries)s} {
  read_liberty $library
}
read_verilog %(netlist)s
link_design %(level)s
read_spef %(spef)s

# Refuse every sourced file
rename source hidden_source
proc source {args} { error "the constraints source [join $args]" }

# Note every object that the constraints hold by case analysis
set held {}
rename set_case_analysis held_case_analysis
proc set_case_analysis {value objects} {
  lappend ::held $objects
  held_case_analysis $value $objects
}

read_sdc %(sdc)s
read_spef %(spef)s
puts "clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
puts "ideal clocks: $ideal"
puts "begin check_setup"
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
puts "end check_setup"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Count the unconstrained endpoints again with the case analysis lifted
foreach objects $held {
  unset_case_analysis $objects
}
puts "begin check_setup_free"
check_setup -unconstrained_endpoints
puts "end check_setup_free"
"""


def say(line):
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def commands(text):
    """Commands of a constraints file without its comments, one string each."""
    found = []
    current = ""
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            continue
        current += line + "\n"
        if current.rstrip("\n").endswith("\\"):
            continue
        if current.count("{") == current.count("}") and current.count("[") == current.count("]"):
            if current.strip():
                found.append(current.strip())
            current = ""
    if current.strip():
        found.append(current.strip())
    return found


def static_faults(path):
    """What in one file reads or names something outside its folder."""
    faults = []
    for command in commands(open(path).read()):
        words = re.findall(r"(?:^|[;\[{]\s*)([A-Za-z_:]+)", command)
        for word in words:
            if word.lstrip(":") in FILE_COMMANDS:
                faults.append(f"'{command.splitlines()[0]}' runs {word.lstrip(':')}")
        for pattern, kind in OUTSIDE:
            for match in pattern.finditer(command):
                faults.append(f"'{command.splitlines()[0]}' names {kind} ({match.group(1)})")
    return faults


def libraries(platform, corner, block_libraries):
    found = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            matches = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                    f"asap7sc7p5t_{group}_{threshold}VT_{corner}_nldm_2*.lib*")))
            if not matches:
                raise FileNotFoundError(f"no {group} {threshold}VT library at {corner}")
            found.append(matches[-1])
    for name in MACRO_LIBRARIES:
        found.append(os.path.join(platform, "lib", "NLDM", name))
    for pattern in block_libraries:
        found.append(pattern.replace("CORNER", corner))
    for path in found:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing {path}")
    return found


def load(args, sdc, corner):
    """Read one file on the hand-off netlist and parasitics in a session that can source nothing."""
    folder = os.path.abspath(args.folder)
    name = os.path.basename(sdc)
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "load.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION % {
                "libraries": " ".join(os.path.abspath(path) for path in libraries(args.platform, corner, args.block_lib)),
                "netlist": os.path.join(folder, "final.v"),
                "level": args.level,
                "spef": os.path.join(folder, "final.spef"),
                "sdc": os.path.join(folder, name),
            })
        try:
            result = subprocess.run([args.sta, "-no_splash", "-exit", script], cwd=scratch, capture_output=True,
                                    text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return [f"{name}: the session ran past {args.timeout} s"], ""
    log = result.stdout + result.stderr
    with open(os.path.join(args.out, name + ".log"), "w") as handle:
        handle.write(log)
    faults = []
    if result.returncode != 0:
        faults.append(f"{name}: the session exited with {result.returncode}")
    for line in log.splitlines():
        if re.search(r"\bError\b|not found|the constraints source", line):
            faults.append(f"{name}: {line.strip()}")
    clocks = re.search(r"^clocks: (.*)$", log, re.M)
    if not clocks or not clocks.group(1).strip():
        faults.append(f"{name}: no clock is defined")
    ideal = re.search(r"^ideal clocks: (.*)$", log, re.M)
    if not ideal or ideal.group(1).strip():
        faults.append(f"{name}: clocks left ideal: {ideal.group(1).strip() if ideal else 'not reported'}")
    # Endpoints that only the case analysis leaves untimed are OpenSTA's, which passes no edge through a
    # clock gate whose enable or test enable is held at 1, as scan_shift and mbist hold some of them
    setup = re.search(r"begin check_setup\n(.*?)end check_setup\n", log, re.S)
    free = re.search(r"begin check_setup_free\n(.*?)end check_setup_free", log, re.S)
    note = ""
    if not setup or not free:
        faults.append(f"{name}: check_setup gave no report")
    else:
        warnings = [line for line in setup.group(1).splitlines() if line.startswith("Warning")]
        held = [line for line in warnings if re.search(r"unconstrained endpoints?\.$", line)]
        if warnings and held == warnings and not free.group(1).strip():
            count = re.search(r"(\d+) unconstrained", held[0]).group(1)
            note = f", {count} endpoints untimed under the case analysis alone"
        elif warnings:
            faults.append(f"{name}: check_setup reports {warnings[0]}")
    slacks = re.findall(r"^worst slack (?:max|min)? ?(-?[0-9.]+|INF)", log, re.M)
    summary = f"clocks {clocks.group(1) if clocks else 'none'}, worst slack {' and '.join(slacks) or 'not reported'}{note}"
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="a level's hand-off folder")
    parser.add_argument("--level", help="the level's module, by default the folder's name")
    parser.add_argument("--block-lib", action="append", default=[],
                        help="Liberty of a hardened block, with CORNER for the corner")
    parser.add_argument("--static-only", action="store_true", help="read the files as text only")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", default=None, help="folder for the session logs")
    args = parser.parse_args()
    args.level = args.level or os.path.basename(os.path.normpath(args.folder))
    args.out = args.out or os.path.join("build", "handoff_check", args.level)

    files = sorted(glob.glob(os.path.join(args.folder, "*.sdc")))
    if not files:
        say(f"FAIL {args.folder} holds no constraints")
        return 1
    failing = set()

    # Read every file as text
    for path in files:
        faults = static_faults(path)
        for fault in faults:
            say(f"FAIL {os.path.basename(path)}: {fault}")
        if faults:
            failing.add(path)
        else:
            say(f"PASS {os.path.basename(path)}: sources nothing and names nothing outside {args.folder}")

    # Load each mode and corner on the hand-off netlist
    expected = [os.path.join(args.folder, f"{args.level}_{mode}_{corner}.sdc")
                for mode in args.modes for corner in args.corners]
    if not args.static_only:
        for path in expected:
            if path not in files:
                say(f"FAIL {os.path.basename(path)} is missing")
                failing.add(path)
        for name in ("final.v", "final.spef"):
            if not os.path.isfile(os.path.join(args.folder, name)):
                say(f"FAIL {args.folder} has no {name}")
                return 1
        os.makedirs(args.out, exist_ok=True)
        present = [path for path in expected if path in files]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {path: pool.submit(load, args, path, path[:-len(".sdc")].rsplit("_", 1)[1]) for path in present}
            for path in present:
                say(f"loading {os.path.basename(path)}")
            for path in present:
                try:
                    faults, summary = jobs[path].result()
                except FileNotFoundError as error:
                    faults, summary = [f"{os.path.basename(path)}: {error}"], ""
                for fault in faults:
                    say(f"FAIL {fault}")
                if faults:
                    failing.add(path)
                else:
                    say(f"PASS {os.path.basename(path)} loads on final.v and final.spef: {summary}")

    total = len(set(files) | set(expected if not args.static_only else []))
    how = "read as text only" if args.static_only else "read as text and loaded"
    say(f"HANDOFF SDC {'FAIL' if failing else 'PASS'}: {len(failing)} of {total} files fail, {how}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
