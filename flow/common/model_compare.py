"""Liberty views of a level against flat timing of the final layout: sessions, bounded views and tables."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
MODES = ["func", "shift"]

# The top's view is also fitted and compared with heavier drives and loads
# than its constraints set, so that its tables follow both: input transition
# (ns) and output load (pF) of each extra functional run
LOADED = {f"func_{load}fF": (transition, f"{int(load) / 1000:g}") for transition, load in
          [("0.15", "20"), ("0.3", "40"), ("0.55", "70"), ("0.8", "100"), ("1.1", "170"), ("1.5", "250")]}

# Runs between the fitted ones, where the view interpolates its tables, and
# one beyond them, timed only at slow and fast. The beyond run is reported
# and not held to the tolerance, since the integration notes send heavier
# loads to flat timing.
BETWEEN = {f"func_{load}fF": (transition, f"{int(load) / 1000:g}") for transition, load in
           [("0.22", "30"), ("0.42", "55"), ("0.7", "85"), ("0.95", "135"), ("1.3", "210")]}
BEYOND = {"func_400fF": ("2.0", "0.4")}
DRIVES = {**LOADED, **BETWEEN, **BEYOND}
SWEEP_CORNERS = [SLOW, FAST]
TOLERANCE = 0.005
SESSIONS = 4
TILE_GROUPS = ["top_clk", "top_to_tile", "tile_to_top", "tile_to_tile", "inputs", "outputs",
               "top_hclk", "clk_to_hclk", "hclk_to_clk", "all"]

# Port groups of the top, as its constraints set their budgets
PORT_GROUPS = [
    ("receivers", r"rx\d_"),
    ("frame_sync", r"frame_sync$"),
    ("res_ready", r"res_ready$"),
    ("results", r"res_(data|valid|last|rx|period|frame)"),
    ("bus inputs", r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hresetn)(\[|$)"),
    ("bus outputs", r"(hreadyout|hrdata|hresp|irq)(\[|$)"),
    ("rst_n", r"rst_n$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
    ("scan_en, test_mode", r"(scan_en|test_mode)$"),
]
DRIVE_LINE = re.compile(r"^drive (\S+) ns, load (\S+) pF, driving cell on (.+), (\d+\.\d+) to (\d+\.\d+) ns"
                        r" at the other \d+ inputs$")
CLOCK_PORTS = "clk hclk"
GROUP_LINE = re.compile(r"^group (\w+) (setup|hold) (?:(none)|(-?\d+\.\d+) (\S+) (\S+))$")
PIN_LINE = re.compile(r"^pin (\S+) (input|output)((?: (?:-?\d+\.\d+|none)){8})$")
CHECKS = ["setup rise", "setup fall", "hold rise", "hold fall"]


def corner_spef(prefix, corner):
    kind = corner.split("_")[0]
    return f"{prefix}.{kind}.spef" if kind in ("slow", "fast") else f"{prefix}.spef"


def session_env(args, view, mode, corner):
    """Environment of one sta session; view is raw, bounded or flat."""
    run, mode = mode, mode.split("_")[0]
    env = dict(os.environ, COMPARE_VIEW="flat" if view == "flat" else "models", COMPARE_MODE=mode, COMPARE_RUN=run,
               COMPARE_CORNER=corner, COMPARE_DIR=str(args.out),
               COMPARE_TILE_NETLIST=f"{args.tile}.v", COMPARE_TILE_SPEF=corner_spef(args.tile, corner),
               COMPARE_TOP_NETLIST=f"{args.top}.v", COMPARE_TOP_SPEF=corner_spef(args.top, corner))
    library = str(view_library(args, view, corner))
    if args.level == "tile":
        env["COMPARE_TILE_LIB"] = library
    else:
        env.update(COMPARE_TOP_LIB=library, COMPARE_WRAPPER=str(args.wrapper),
                   COMPARE_SDC=str(args.handoff_sdc / f"corr_top.{mode}.sdc"))
    if run in DRIVES:
        env.update(COMPARE_INPUT_TRANSITION=DRIVES[run][0], COMPARE_OUTPUT_LOAD=DRIVES[run][1])
    return env


def view_library(args, view, corner):
    if view == "complete":
        return args.bounded / f"{args.name}_{corner}.complete.lib"
    folder = args.bounded if view == "bounded" else args.raw
    return folder / f"{args.name}_{corner}.lib"


def log_path(args, view, mode, corner):
    return args.out / f"{view}.{mode}.{corner}.log"


def run_sessions(args, views, runs=None, corners=CORNERS):
    jobs = [(view, mode, corner) for view in views for mode in runs or args.runs for corner in corners]

    def run(job):
        path = log_path(args, *job)
        with open(path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(args.script)], stdout=log,
                                    stderr=subprocess.STDOUT, env=session_env(args, *job))
        return job, path, result.returncode

    failed = []
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        for job, path, code in pool.map(run, jobs):
            if code != 0:
                failed.append(f"{path} (exit {code}): {path.read_text().splitlines()[-1:]}")
    if failed:
        sys.exit("model_compare: sessions failed: " + "; ".join(failed))


def bound_views(args, base, out, extra):
    for corner in CORNERS:
        command = [sys.executable, "-B", str(pathlib.Path(__file__).with_name("bound_views.py")),
                   str(view_library(args, base, corner)), str(view_library(args, out, corner)), "--sdc", str(args.sdc),
                   "--kit", str(args.platform / "lib" / f"sg13g2_stdcell_{corner}.lib")]
        for mode in args.runs:
            command += ["--pair", str(log_path(args, base, mode, corner)), str(log_path(args, "flat", mode, corner))]
        if args.level == "tile":
            command.append("--instances")
        if subprocess.run(command + extra(corner)).returncode != 0:
            sys.exit(f"model_compare: bound_views failed at {corner}")


# The written views first get the checks that flat timing has and they lack,
# then margins fitted to the sessions of those completed views
def bound(args):
    args.bounded.mkdir(parents=True, exist_ok=True)
    bound_views(args, "raw", "complete", lambda corner: ["--complete"])
    run_sessions(args, ["complete"])
    bound_views(args, "complete", "bounded",
                lambda corner: ["--table", str(args.bounded / f"{args.name}_{corner}.margins")])


def read_log(path, run):
    if not path.exists():
        sys.exit(f"model_compare: {path} is missing")
    groups = {}
    pins = {}
    directions = {}
    drive = None
    for line in path.read_text().splitlines():
        if line.startswith("drive "):
            drive = line
        elif line.startswith("group "):
            match = GROUP_LINE.match(line)
            if not match:
                sys.exit(f"model_compare: {path}: cannot read '{line}'")
            name, check, none, slack = match.group(1, 2, 3, 4)
            groups[name, check] = None if none else float(slack)
        elif line.startswith("pin "):
            match = PIN_LINE.match(line)
            if not match:
                sys.exit(f"model_compare: {path}: cannot read '{line}'")
            values = [None if text == "none" else float(text) for text in match.group(3).split()]
            pins[match.group(1)] = values
            directions[match.group(1)] = match.group(2)
    if not pins:
        sys.exit(f"model_compare: {path} has no pin lines")

    # A run with its own drive and load must show that the session set them,
    # with the driving cells left on the clocks only and the set transition
    # at every other input
    if run in DRIVES:
        match = DRIVE_LINE.match(drive or "")
        if not match or match.group(1, 2, 3) != (*DRIVES[run], CLOCK_PORTS):
            sys.exit(f"model_compare: {path} does not show the drive and load of {run}: {drive}")
        if any(abs(float(seen) - float(DRIVES[run][0])) > 0.0001 for seen in match.group(4, 5)):
            sys.exit(f"model_compare: {path}: the inputs saw {match.group(4)} to {match.group(5)} ns,"
                     f" not the {DRIVES[run][0]} ns of {run}")
    return groups, pins, directions


def port_groups(pins):
    """Worst slack of each port group and check, from the pin lines."""
    groups = {}
    for name, slacks in pins.items():
        label = next((label for label, pattern in PORT_GROUPS if re.match(pattern, name)), None)
        if label is None:
            sys.exit(f"model_compare: port {name} is in no group")
        for check in ("setup", "hold"):
            values = [slack for slack, kind in zip(slacks, CHECKS) if kind.startswith(check) and slack is not None]
            key = (label, check)
            if values:
                groups[key] = min(values + ([groups[key]] if groups.get(key) is not None else []))
            else:
                groups.setdefault(key, None)
    return groups


def cell(value):
    return "--" if value is None else f"{value:+.3f}"


def drive_text(run):
    return f"{DRIVES[run][0]} ns at the inputs and {DRIVES[run][1]} pF at the outputs"


def extremes(pins, flat, names):
    """Largest excess of view over flat and largest pessimism over the named
    pins, each with its pin and check. A check that flat has and the view
    lacks is an infinite excess."""
    worst = None
    least = None
    for name in names:
        for check, slack, layout in zip(CHECKS, pins[name], flat[name]):
            if layout is None:
                continue
            if slack is None:
                worst = (float("inf"), name, check)
                continue
            excess = slack - layout
            if worst is None or excess > worst[0]:
                worst = (excess, name, check)
            if least is None or excess < least[0]:
                least = (excess, name, check)
    return worst, least


def difference(view, flat):
    return "--" if view is None or flat is None else f"{view - flat:+.3f}"


def table(title, names, runs):
    """Setup at slow and hold at fast, raw and bounded views against flat."""
    header = ["group", "setup raw", "setup bound", "setup flat", "hold raw", "hold bound", "hold flat"]
    widths = [20, 11, 11, 11, 11, 11, 11]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for name in names:
        row = [name]
        for check, corner in (("setup", SLOW), ("hold", FAST)):
            row += [cell(runs[view, corner][name, check]) for view in ("raw", "bounded", "flat")]
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def compare(args):
    """Tables, and the largest excess and pessimism of the views over every pin."""
    lines = []
    failed = False
    for mode in args.runs:
        runs = {}
        pin_runs = {}
        for view in ("raw", "bounded", "flat"):
            for corner in CORNERS:
                groups, pins, _ = read_log(log_path(args, view, mode, corner), mode)
                if args.level == "top":
                    groups = port_groups(pins)
                runs[view, corner] = groups
                pin_runs[view, corner] = pins
        names = TILE_GROUPS if args.level == "tile" else [label for label, _ in PORT_GROUPS]
        for name in names:
            for check in ("setup", "hold"):
                for key, groups in runs.items():
                    if (name, check) not in groups:
                        sys.exit(f"model_compare: no {check} of {name} in the {key[0]} run at {key[1]}")
        title = mode
        if mode in LOADED:
            title = f"func with {drive_text(mode)}"
        lines += table(f"{args.level}, {title}: setup at {SLOW} and hold at {FAST} (ns)", names, runs)

        # Every pin, check and corner: view less flat, raw and bounded
        for corner in CORNERS:
            flat = pin_runs["flat", corner]
            for view in ("raw", "bounded"):
                pins = pin_runs[view, corner]
                if set(pins) != set(flat):
                    sys.exit(f"model_compare: the {view} and flat runs at {corner} name other pins")
                worst, least = extremes(pins, flat, pins)
                verdict = "PASS" if worst[0] <= TOLERANCE else "FAIL"
                if view == "bounded" and verdict == "FAIL":
                    failed = True
                lines.append(f"{verdict if view == 'bounded' else 'raw '} {args.level} {mode} {corner} {view}:"
                             f" largest excess over flat {worst[0]:+.4f} ns ({worst[1]} {worst[2]}),"
                             f" largest pessimism {-least[0]:.4f} ns ({least[1]} {least[2]})")
        lines.append("")
    (args.out / "table.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed


def sweep(args):
    """The bounded top view against flat in every run at slow and fast, over
    the inputs, rst_n and the outputs. The verdicts of the runs that the view
    was fitted to are those of the table."""
    header = ["run", "corner", "pins", "better by", "at", "worse by", "at", "at the pins"]
    widths = [10, 15, 7, 9, 26, 9, 26, 13]
    rule = " ".join("=" * width for width in widths)
    lines = ["top, the fitted runs, those between them and the one beyond them: bounded view less flat slack (ns),"
             " and the range of transition (ns) or load (pF) at the view's pins",
             "", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    verdicts = []
    failed = False
    for run in MODES + list(LOADED) + list(BETWEEN) + list(BEYOND):
        for corner in SWEEP_CORNERS:
            _, pins, directions = read_log(log_path(args, "bounded", run, corner), run)
            _, flat, _ = read_log(log_path(args, "flat", run, corner), run)
            if set(pins) != set(flat):
                sys.exit(f"model_compare: the bounded and flat {run} runs at {corner} name other pins")
            ranges = {}
            for label, names in (("inputs", [name for name in pins if directions[name] == "input" and name != "rst_n"]),
                                 ("rst_n", ["rst_n"]),
                                 ("outputs", [name for name in pins if directions[name] == "output"])):
                worst, least = extremes(pins, flat, names)
                seen = [value for name in names for value in pins[name][4:] if value is not None]
                if worst is None or not seen:
                    sys.exit(f"model_compare: no slack or transition at the {label} in the {run} runs at {corner}")
                ranges[label] = f"{min(seen):.3f}-{max(seen):.3f}"
                lines.append(" ".join(text.ljust(width) for text, width in zip(
                    [run, corner, label, f"{worst[0]:+.4f}", f"{worst[1]} {worst[2]}",
                     f"{-least[0]:.4f}", f"{least[1]} {least[2]}", ranges[label]], widths)).rstrip())
            if run not in BETWEEN and run not in BEYOND:
                continue
            worst, least = extremes(pins, flat, pins)
            if run in BEYOND:
                verdict = "FAIL" if worst[0] == float("inf") else "NOTE"
                rule_text = "beyond the fitted drives and loads, not held"
            else:
                verdict = "PASS" if worst[0] <= TOLERANCE else "FAIL"
                rule_text = f"held to {TOLERANCE} ns"
            failed = failed or verdict == "FAIL"
            verdicts.append(f"{verdict} top {run} {corner} bounded, {DRIVES[run][0]} ns at the inputs and"
                            f" {DRIVES[run][1]} pF at the outputs ({rule_text}):"
                            f" largest excess over flat {worst[0]:+.4f} ns ({worst[1]} {worst[2]}),"
                            f" largest pessimism {-least[0]:.4f} ns ({least[1]} {least[2]})")
    lines += [rule, ""] + verdicts + [""]
    (args.out / "sweep.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("stage", choices=["bound", "compare"])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--tile", required=True, help="final files of the tile, without suffix")
    parser.add_argument("--top", required=True, help="final files of the top, without suffix")
    parser.add_argument("--raw", type=pathlib.Path, required=True, help="folder of the written views")
    parser.add_argument("--bounded", type=pathlib.Path, required=True, help="folder of the bounded views")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="the level's SDC, for its derates")
    parser.add_argument("--wrapper", type=pathlib.Path, help="wrapper netlist of the top")
    parser.add_argument("--handoff-sdc", type=pathlib.Path, help="folder of the top's self-contained SDCs")
    parser.add_argument("--keep-flat", action="store_true",
                        help="take the flat logs of the top's extra runs from --out instead of timing them")
    args = parser.parse_args()
    args.name = "corr_tile" if args.level == "tile" else "corr_top"
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("model_compare: PLATFORM_DIR is not set")
    args.platform = pathlib.Path(os.environ["PLATFORM_DIR"])
    flow = pathlib.Path(__file__).parent
    args.script = flow / ("model_timing.tcl" if args.level == "tile" else "port_timing.tcl")
    args.runs = MODES if args.level == "tile" else MODES + list(LOADED)
    if args.level == "top" and not (args.wrapper and args.handoff_sdc):
        sys.exit("model_compare: the top needs --wrapper and --handoff-sdc")
    args.out.mkdir(parents=True, exist_ok=True)

    if args.stage == "bound":
        run_sessions(args, ["raw", "flat"])
        bound(args)
    else:
        run_sessions(args, ["bounded"])
        failed = compare(args)
        if args.level == "top":
            sweep_runs = list(BETWEEN) + list(BEYOND)
            run_sessions(args, ["bounded"] if args.keep_flat else ["bounded", "flat"], sweep_runs, SWEEP_CORNERS)
            failed = sweep(args) or failed
        if failed:
            sys.exit(f"model_compare: the bounded {args.level} view failed the comparison (FAIL lines above)")


if __name__ == "__main__":
    main()
