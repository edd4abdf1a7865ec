#!/usr/bin/env python3
# Idle and two-receiver power against full load, from RTL activity of the
# bench runs annotated by name on the block's netlists
import argparse
import os
import re
import subprocess
import sys

import netlist

RUNS = ("idle", "partial", "workload")
LIMITS = {"idle": 0.15, "partial": 0.60}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--bench", help="the bench binary built with power_window.sv and SAIF tracing")
parser.add_argument("--liberty", help="Liberty for the buffers and inverters that carry activity on")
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


# SAIF as nested lists of tokens
def parse_saif(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", re.sub(r"//.*", "", text))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    return stack[0][0]


def child(node, name):
    for item in node:
        if isinstance(item, list) and item[:2] == ["INSTANCE", name]:
            return item
    fail(f"the SAIF has no instance {name}")


# Nets below an instance, flattened to the netlist's dotted names. The tiles
# stay instances of their own, as in the netlist.
def flatten(node, prefix, nets, tiles):
    for item in node[2:]:
        if not isinstance(item, list):
            continue
        if item[0] == "NET":
            for record in item[1:]:
                name = prefix + record[0].replace("\\", "")
                nets[name] = {field[0]: int(field[1]) for field in record[1:]}
        elif item[0] == "INSTANCE":
            if tiles is not None and re.fullmatch(r"u_tile[0-3]", item[1]):
                tiles[item[1]] = {}
                flatten(item, "", tiles[item[1]], None)
            else:
                flatten(item, f"{prefix}{item[1]}.", nets, tiles)


# Nets that the netlist adds behind a buffer, an inverter or an assign (the
# clock tree, repair buffers) take the activity of the named net before them
def carry(nets, instances, alias, passing):
    source = dict(alias)
    for cell, _, pins in instances:
        if cell in passing:
            input_pin, output_pin, inverting = passing[cell]
            source[pins.get(output_pin, "")] = ("!" if inverting else "") + pins.get(input_pin, "")
    names = {net for _, _, pins in instances for net in pins.values()}
    for name in names - nets.keys():
        net, invert = name, False
        for _ in range(200):
            if net not in source:
                break
            net = source[net]
            if net.startswith("!"):
                net, invert = net[1:], not invert
            if net in nets:
                record = dict(nets[net])
                if invert:
                    record["T0"], record["T1"] = record["T1"], record["T0"]
                nets[name] = record
                break


# The reader annotates pins of the instances that the SAIF names, so each
# cell of the netlist gets its pins with the activity of their nets
def write_saif(path, duration, levels):
    def escape(name):
        return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)

    def cells(nets, instances, indent):
        lines = []
        for _, name, pins in instances:
            known = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
            if not known:
                continue
            lines.append(f"{indent}(INSTANCE {escape(name)}")
            lines.append(f"{indent} (NET")
            for pin, record in known:
                fields = " ".join(f"({key} {value})" for key, value in record.items())
                lines.append(f"{indent}  ({pin} {fields})")
            lines.append(f"{indent} )")
            lines.append(f"{indent})")
        return lines

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})", "(INSTANCE corr_tb", " (INSTANCE dut"]
    for name, (nets, instances) in levels.items():
        if name == "top":
            lines += cells(nets, instances, "  ")
        else:
            lines += [f"  (INSTANCE {name}"] + cells(nets, instances, "   ") + ["  )"]
    lines += [" )", ")", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    cells = re.search(r"^standard_cells_mw (\S+)", text, re.M)
    if not cells:
        fail(f"{path} gives no standard-cell power")
    return float(cells.group(1))


os.makedirs(args.out, exist_ok=True)
notes = []
if args.reports:
    reports = dict(zip(RUNS, args.reports))
else:
    if not args.bench or not args.liberty:
        fail("--bench and --liberty are needed to run the benches")
    _, passing = netlist.cell_classes(open(args.liberty).read())
    top_netlist = netlist.read(os.environ["FLAT_TOP_NETLIST"])
    tile_netlist = netlist.read(os.environ["FLAT_TILE_NETLIST"])
    reports = {}
    for test in RUNS:
        # The first run gives the window, the second dumps it and stops there
        log = run([args.bench, f"+test={test}", "+verilator+seed+1", "+period_ns=7.52"], f"{args.out}/{test}.bench.log",
                  timeout=600)
        window = [re.search(rf"FIGURE power_{side}_ns (\S+)", log) for side in ("from", "to")]
        if "BENCH PASS" not in log or not all(window):
            fail(f"+test={test} did not pass with its power window, see {args.out}/{test}.bench.log")
        start, end = (float(match.group(1)) for match in window)
        raw = f"{args.out}/{test}.rtl.saif"
        run([args.bench, f"+test={test}", "+verilator+seed+1", "+period_ns=7.52", f"+power_from_ns={start:.0f}",
             f"+power_to_ns={end:.0f}", f"+power_dump={raw}"], f"{args.out}/{test}.dump.log", timeout=600)

        # Verilator counts the time before the dump as T0 and the whole run
        # as the duration, so both are cut back to the window
        saif = parse_saif(open(raw).read())
        duration = round((end - start) * 1000)
        dut = child(child(saif, "corr_tb"), "dut")
        top, tiles = {}, {}
        flatten(dut, "", top, tiles)
        for nets in [top] + list(tiles.values()):
            for record in nets.values():
                record["T0"] = max(0, duration - record.get("T1", 0) - record.get("TX", 0) - record.get("TZ", 0))
        carry(top, *top_netlist, passing)
        for nets in tiles.values():
            carry(nets, *tile_netlist, passing)
        levels = {"top": (top, top_netlist[0])}
        levels.update((name, (nets, tile_netlist[0])) for name, nets in sorted(tiles.items()))
        saif_path = f"{args.out}/{test}.saif"
        write_saif(saif_path, duration, levels)

        reports[test] = f"{args.out}/{test}.rpt"
        environment = dict(os.environ, POWER_SAIF=saif_path, POWER_REPORT=reports[test])
        run(["sta", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "power.tcl")],
            f"{args.out}/{test}.sta.log", env=environment, timeout=3600)
        annotation = open(f"{reports[test]}.annotation").read()
        annotated = re.search(r"^saif\s+(\d+)", annotation, re.M)
        left = re.search(r"^unannotated\s+(\d+)", annotation, re.M)
        if not annotated or not left:
            fail(f"no annotation count in {reports[test]}.annotation")
        share = int(annotated.group(1)) / (int(annotated.group(1)) + int(left.group(1)))
        notes.append(f"{test} {share:.1%} of pins annotated")

power = {test: read_report(path) for test, path in reports.items()}
if power["workload"] <= 0:
    fail(f"full load gives {power['workload']} mW")
ratios = {test: power[test] / power["workload"] for test in LIMITS}
summary = (f"standard cells idle {power['idle']:.2f} mW ({ratios['idle']:.1%} of full load, limit 15%), "
           f"two receivers {power['partial']:.2f} mW ({ratios['partial']:.1%}, limit 60%), "
           f"full load {power['workload']:.2f} mW")
with open(f"{args.out}/summary.txt", "w") as handle:
    handle.write(summary + "\n" + "".join(f"{note}\n" for note in notes))
if notes:
    summary += "; " + ", ".join(notes)
over = [test for test, ratio in ratios.items() if ratio > LIMITS[test]]
if over:
    print(f"FAIL power: {summary}; over: {', '.join(over)}")
    sys.exit(1)
print(f"PASS power: {summary}")
