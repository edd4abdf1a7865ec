#!/usr/bin/env python3
# Idle and two-receiver power against full load, from simulation of the final
# netlists under the testbench
import argparse
import os
import re
import subprocess
import sys

RUNS = ("idle", "partial", "workload")
LIMITS = {"idle": 0.15, "partial": 0.60}
LEVELS = ("u_tile0", "u_tile1", "u_tile2", "u_tile3", "top", "all")
GROUPS = ("clock_tree", "registers", "combinational", "leakage", "standard_cells", "srams")
# Less annotation than this at any level points at a broken activity file
LEAST_SHARE = 0.95
BENCH_ARGS = ["+verilator+seed+1", "+verilator+rand+reset+2", "+period_ns=7.52"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--bench", help="the netlist bench built with power_window.sv and SAIF tracing")
parser.add_argument("--run", choices=RUNS, help="simulate this run and write its report")
parser.add_argument("--reports", nargs=3, metavar=("IDLE", "PARTIAL", "WORKLOAD"),
                    help="judge these reports of power.tcl and run nothing")
args = parser.parse_args()


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def run(command, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run {command[0]} ({error})")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}")
    return result.stdout


# The reader takes a name only in this form. A '/' cannot be escaped in it.
READABLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
RECORD = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r'\((SAIFVERSION|DIRECTION|PROGRAM_NAME) "[^"]*"\)$|\(DIVIDER / \)$')
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def cut_saif(raw_path, saif_path, start_ns, end_ns):
    """Verilator's SAIF from the dump to the window's end, with the time
    before the dump counted as T0 and the whole run as the duration, cut back
    to the window. Only corr_tb is kept, because the reader takes one top
    scope. Returns the counts and the clock toggles seen."""
    counts = {"records": 0, "unreadable": 0, "held_high": 0}
    clocks = {}
    window = None
    scopes, depth, skip = [], 0, None
    with open(raw_path) as source, open(saif_path, "w") as target:
        for number, line in enumerate(source, 1):
            text = line.strip()
            bare = re.sub(r"\\.", "", text)
            opens, closes = bare.count("("), bare.count(")")
            if skip is None and text and not text.startswith("//"):
                record = RECORD.match(text)
                if text.startswith("(TIMESCALE"):
                    scale = re.fullmatch(r"\(TIMESCALE (1|10|100) ?(fs|ps|ns|us)\)", text)
                    if not scale:
                        fail(f"{raw_path}:{number}: timescale not understood")
                    unit_ns = int(scale.group(1)) * UNITS_NS[scale.group(2)]
                    window = round((end_ns - start_ns) / unit_ns)
                elif text.startswith("(DURATION"):
                    duration = re.fullmatch(r"\(DURATION (\d+)\)", text)
                    if window is None or not duration:
                        fail(f"{raw_path}:{number}: no timescale before the duration")
                    if abs(int(duration.group(1)) * unit_ns - end_ns) > 1.0:
                        fail(f"the dump ends at {int(duration.group(1)) * unit_ns:.0f} ns, not at {end_ns:.0f} ns")
                    line = f"(DURATION {window})\n"
                elif text.startswith("(INSTANCE"):
                    name = text.split()[1]
                    if not scopes[1:] and name != "corr_tb":
                        skip = depth
                    elif not READABLE.match(name):
                        counts["unreadable"] += 1
                        skip = depth
                    else:
                        scopes.append(name)
                elif text.startswith("(SAIFILE") or text.startswith("(NET"):
                    scopes.append(None)
                elif text == ")":
                    scopes.pop()
                elif record:
                    name = record.group(1)
                    t1, tz, tx, toggles = (int(record.group(index)) for index in (3, 4, 5, 7))
                    if not READABLE.match(name):
                        counts["unreadable"] += 1
                        line = ""
                    else:
                        # The dump's first sample counts as a toggle of a net
                        # that is high then. Only a net held high all through
                        # is set right, the others keep one toggle too many.
                        if toggles == 1 and t1 == window:
                            toggles = 0
                            counts["held_high"] += 1
                        high = t1 + tz + tx
                        if high > window:
                            fail(f"{raw_path}:{number}: {name} is high longer than the window")
                        indent = line[:len(line) - len(line.lstrip())]
                        line = (f"{indent}({name} (T0 {window - high}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB 0) "
                                f"(TC {toggles}))\n")
                        counts["records"] += 1
                        scope = "/".join(filter(None, scopes[2:]))
                        if name in ("clk", "hclk") and re.fullmatch(r"dut(/u_tile\d)?", scope):
                            clocks[f"{scope}/{name}"] = toggles
                elif not HEADER.match(text):
                    fail(f"{raw_path}:{number}: line not understood: {text[:80]}")
                if skip is None:
                    target.write(line)
            depth += opens - closes
            if skip is not None and depth <= skip:
                skip = None
    if window is None or depth != 0:
        fail(f"{raw_path} is cut short")
    return counts, clocks


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    power = {}
    for level in LEVELS:
        row = re.search(rf"^power +{level} +" + r" +".join([r"(\S+)"] * len(GROUPS)) + r"$", text, re.M)
        if not row:
            fail(f"{path} has no power row for {level}")
        power[level] = dict(zip(GROUPS, (float(value) for value in row.groups())))
    shares = {}
    for level in LEVELS:
        row = re.search(rf"^annotation +{level} +(\d+) +(\d+) +\S+ +(\d+) +(\d+) +\S+$", text, re.M)
        if not row:
            fail(f"{path} has no annotation row for {level}")
        pins, pins_done, nets, nets_done = (int(value) for value in row.groups())
        if pins == 0 or nets == 0:
            fail(f"{path} counts no pins or nets for {level}")
        shares[level] = (pins_done / pins, nets_done / nets)
    corner = re.search(r"^corner (\S+)", text, re.M)
    if not corner:
        fail(f"{path} names no corner")
    return power, shares, corner.group(1)


os.makedirs(args.out, exist_ok=True)

if args.run:
    if not args.bench:
        fail("--bench is needed to simulate a run")
    test = args.run
    if os.path.exists(f"{args.out}/{test}.rpt"):
        os.remove(f"{args.out}/{test}.rpt")

    # The first run gives the window, the second dumps it and stops there
    log = run([args.bench, f"+test={test}"] + BENCH_ARGS, f"{args.out}/{test}.bench.log", timeout=900)
    window = [re.search(rf"FIGURE power_{side}_ns (\S+)", log) for side in ("from", "to")]
    if "BENCH PASS" not in log or not all(window):
        fail(f"+test={test} did not pass with its power window, see {args.out}/{test}.bench.log")
    start, end = (float(match.group(1)) for match in window)
    raw = f"{args.out}/{test}.netlist.saif"
    log = run([args.bench, f"+test={test}"] + BENCH_ARGS + [f"+power_from_ns={start:.0f}", f"+power_to_ns={end:.0f}",
              f"+power_dump={raw}"], f"{args.out}/{test}.dump.log", timeout=900)
    if "POWER WINDOW" not in log:
        fail(f"+test={test} did not dump its window, see {args.out}/{test}.dump.log")

    saif = f"{args.out}/{test}.saif"
    counts, clocks = cut_saif(raw, saif, start, end)
    os.remove(raw)

    # The report takes its name only when complete, so make never finds half of one
    report = f"{args.out}/{test}.rpt"
    partial_report = f"{report}.part"
    environment = dict(os.environ, POWER_SAIF=saif, POWER_REPORT=partial_report, POWER_RUN=test,
                       POWER_WINDOW=f"{start:.0f} {end:.0f}", POWER_UNANNOTATED=f"{args.out}/{test}.unannotated")
    run(["sta", "-no_splash", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")],
        f"{args.out}/{test}.sta.log", env=environment, timeout=3600)
    power, shares, corner = read_report(partial_report)
    with open(partial_report, "a") as handle:
        handle.write(f"\nsaif {counts['records']} records, {counts['held_high']} held high all through, "
                     f"{counts['unreadable']} names that read_saif cannot take left out\n")
        handle.write("toggles " + ", ".join(f"{name} {value}" for name, value in sorted(clocks.items())) + "\n")
    os.replace(partial_report, report)
    print(f"power {test}: standard cells {power['all']['standard_cells']:.2f} mW, "
          f"SRAMs {power['all']['srams']:.3f} mW at {corner}, window {start:.0f} to {end:.0f} ns, "
          f"{shares['all'][0]:.1%} of pins and {shares['all'][1]:.1%} of nets annotated")
    sys.exit(0)

# Judge the three reports
if not args.reports:
    fail("give --run or --reports")
found = {test: read_report(path) for test, path in zip(RUNS, args.reports)}
corners = {corner for _, _, corner in found.values()}
if len(corners) != 1:
    fail(f"the reports are at different corners ({', '.join(sorted(corners))})")
for test, (_, shares, _) in found.items():
    for level, (pins, nets) in shares.items():
        if min(pins, nets) < LEAST_SHARE:
            fail(f"{test}: {level} has only {pins:.1%} of pins and {nets:.1%} of nets annotated")
cells = {test: power["all"]["standard_cells"] for test, (power, _, _) in found.items()}
srams = {test: power["all"]["srams"] for test, (power, _, _) in found.items()}
if cells["workload"] <= 0:
    fail(f"full load gives {cells['workload']} mW")
ratios = {test: cells[test] / cells["workload"] for test in LIMITS}
summary = (f"standard cells idle {cells['idle']:.2f} mW ({ratios['idle']:.1%} of full load, limit 15%), "
           f"two receivers {cells['partial']:.2f} mW ({ratios['partial']:.1%}, limit 60%), "
           f"full load {cells['workload']:.2f} mW at {corners.pop()}; "
           f"SRAMs apart {srams['idle']:.3f} / {srams['partial']:.3f} / {srams['workload']:.3f} mW")
with open(f"{args.out}/summary.txt", "w") as handle:
    handle.write(summary + "\n")
over = [test for test, ratio in ratios.items() if ratio > LIMITS[test]]
if over:
    print(f"FAIL power: {summary}; over: {', '.join(over)}")
    sys.exit(1)
print(f"PASS power: {summary}")
