#!/usr/bin/env python3
"""Hand-off SDCs against the project's SDCs: worst slack of each path group"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LEVELS = ["corr_tile", "corr_top"]
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
TOLERANCE = 0.001
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_compare.tcl")

# Commands that read a file, outside comments
FILE_ACCESS = re.compile(r"(?<![\w$.-])(?:::)?(source|open|exec|load|package|glob|file|include|read_\w+)(?![\w-])")

# Lines of report_checks -format end
GROUP = re.compile(r"(max|min)_delay/(setup|hold) group (.+)")
ENDPOINT = re.compile(r"\S+(?: \(.+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)")
LAYOUT = re.compile(r"\s*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.")


def liberty(handoff, level, corner):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    files = [f"{platform}/lib/sg13g2_stdcell_{corner}.lib"]
    if level == "corr_top":
        sram_lib = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
        sram_corner = corner.replace("m40C", "m55C")
        files.append(f"{handoff}/corr_tile/corr_tile_{corner}.lib")
        files += [f"{sram_lib}/{sram}_{sram_corner}.lib" for sram in SRAMS]
    return " ".join(files)


def run(log, env):
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_splash", "-exit", SESSION], env={**os.environ, **env},
                                stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def slacks(log, status):
    with open(log) as lines:
        text = lines.read().splitlines()
    if "slack report end" not in text:
        failure = [line for line in text if line.startswith(("read_sdc failed", "Error"))]
        return None, [f"session ended with status {status}" + (f" ({failure[0]})" if failure else "")]
    found, problems, scope, group = {}, [], None, None
    for line in text[text.index("slack report all"):text.index("slack report end")]:
        report = re.fullmatch(r"slack report (\w+)", line)
        header = GROUP.fullmatch(line)
        endpoint = ENDPOINT.fullmatch(line)
        if report:
            scope, group = report.group(1), None
        elif header:
            group = (scope, header.group(2), header.group(3))
        elif endpoint and group and group not in found:
            found[group] = float(endpoint.group(3))
        elif not LAYOUT.fullmatch(line):
            problems.append(f"unparsed line '{line}'")
    if status:
        problems.append(f"session ended with status {status}")
    return found, problems


def file_access(sdc):
    found = []
    with open(sdc) as lines:
        for number, line in enumerate(lines, 1):
            code = re.split(r"^\s*#|;\s*#", line)[0]
            found += [f"line {number} {match}" for match in FILE_ACCESS.findall(code)]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder with the netlists, SPEF and Liberty")
    parser.add_argument("--sdc", help="folder of the hand-off SDCs under test, the hand-off folder by default")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", metavar="FOLDER[:LEVEL]",
                        help="hand-off folder under test, with its level where the two differ; corr_tile and corr_top"
                        " by default")
    args = parser.parse_args()
    folders = [(entry.split(":") + [entry])[:2] for entry in args.level or LEVELS]
    sdc_dir = args.sdc or args.handoff
    os.makedirs(args.out, exist_ok=True)

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for folder, level in folders:
            for mode in MODES:
                for corner in CORNERS:
                    design = dict(COMPARE_TOP=level, COMPARE_LIBERTY=liberty(args.handoff, level, corner),
                                  COMPARE_NETLIST=f"{args.handoff}/{folder}/{level}.v",
                                  COMPARE_SPEF=f"{args.handoff}/{folder}/{level}_{corner}.spef")
                    sdc = {"handoff": (f"{sdc_dir}/{folder}/{level}.{mode}.sdc", "1"),
                           "project": (f"{args.constraints}/{level}.{mode}.sdc", "0")}
                    for side, (path, sealed) in sdc.items():
                        log = f"{args.out}/{folder}.{mode}.{corner}.{side}.log"
                        env = dict(design, COMPARE_SDC=path, COMPARE_SEALED=sealed)
                        runs[folder, mode, corner, side] = (log, pool.submit(run, log, env))

    failed, largest = False, (0.0, None)
    for folder, level in folders:
        for mode in MODES:
            for corner in CORNERS:
                problems = [f"file access in the hand-off SDC, {where}"
                            for where in file_access(f"{sdc_dir}/{folder}/{level}.{mode}.sdc")]
                found = {}
                for side in ("handoff", "project"):
                    log, status = runs[folder, mode, corner, side]
                    found[side], side_problems = slacks(log, status.result())
                    problems += [f"{side}: {problem}" for problem in side_problems]
                worst = 0.0
                if found["handoff"] is not None and found["project"] is not None:
                    for group in sorted(set(found["handoff"]) | set(found["project"])):
                        name = f"{group[1]} {group[2]} ({group[0]})"
                        if group not in found["handoff"] or group not in found["project"]:
                            side = "hand-off" if group not in found["handoff"] else "project"
                            problems.append(f"no {name} group in the {side} session")
                            continue
                        difference = abs(found["handoff"][group] - found["project"][group])
                        worst = max(worst, difference)
                        if difference > TOLERANCE:
                            problems.append(f"{name} slack {found['handoff'][group]:.6f} against "
                                            f"{found['project'][group]:.6f}")
                        if difference >= largest[0]:
                            largest = (difference, f"{folder} {mode} {corner} {name}")
                verdict = "FAIL" if problems else "PASS"
                failed |= bool(problems)
                compared = "not compared"
                if found["handoff"] is not None and found["project"] is not None:
                    compared = f"{len(found['project'])} group slacks, largest difference {worst:.6f} ns"
                print(f"{verdict} {folder} {mode} {corner}: {compared}" + "".join(f"; {problem}" for problem in problems))
    if largest[1]:
        print(f"largest difference {largest[0]:.6f} ns ({largest[1]})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
