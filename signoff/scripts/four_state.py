#!/usr/bin/env python3
# Short four-state run of corr_top in Icarus: no control output may be
# unknown after reset
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/corr_top.json")
parser.add_argument("--bench", default="tests/four_state/four_state_tb.sv")
parser.add_argument("--gate-model", default="tests/scan/sg13g2_slgcp_1.v")
parser.add_argument("--out", required=True)
parser.add_argument("--define", action="append", default=[])
args = parser.parse_args()


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
          f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist.v", args.gate_model]

try:
    sources = json.load(open(args.design))["files"]
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the file list of {args.design} ({error})")
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(f"cannot read {missing[0]}")
os.makedirs(args.out, exist_ok=True)

simulation = f"{args.out}/four_state.vvp"
command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", simulation]
command += [f"-D{name}" for name in args.define] + sources + models + [args.bench]
try:
    build = subprocess.run(command, capture_output=True, text=True)
except OSError as error:
    fail(f"cannot run iverilog ({error})")
with open(f"{args.out}/build.log", "w") as handle:
    handle.write(build.stdout + build.stderr)
if build.returncode != 0:
    fail(f"iverilog failed, see {args.out}/build.log")

try:
    run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not finish ({error})")
log = run.stdout + run.stderr
with open(f"{args.out}/run.log", "w") as handle:
    handle.write(log)

counts = re.search(r"FOUR_STATE samples (\d+) unknown (\d+)", log)
frame = re.search(r"FOUR_STATE words (\d+) lasts (\d+) status (\S+) irq (\S+)", log)
start = re.search(r"watching from \S+ ns, (\S+) ns after rst_n rose", log)
if run.returncode != 0 or not counts or not frame or not start:
    fail(f"the run ended without its summary, see {args.out}/run.log")
problems = [line for line in log.splitlines() if line.startswith(("ERROR", "FOUR_STATE INCOMPLETE"))]
samples, unknown = int(counts.group(1)), int(counts.group(2))
detail = (f"{unknown} of {samples} samples of res_valid, res_last, hreadyout, hresp, irq and scan_out unknown "
          f"from {start.group(1)} ns after reset, frame of {frame.group(1)} words, STATUS {frame.group(3)}")
if problems:
    fail(f"{detail}; {problems[0]}")
if unknown:
    first = next(line for line in log.splitlines() if line.startswith("UNKNOWN"))
    fail(f"{detail}; first {first[8:]}")
print(f"PASS four_state: {detail}")
