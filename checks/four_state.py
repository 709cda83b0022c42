#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
ITEMS = ["pred_valid", "pred_count", "pred_taken", "pred_type", "retire_ready",
         "apb_pready", "apb_pslverr", "traffic"]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="directory of the RTL")
parser.add_argument("--work", required=True)
args = parser.parse_args()


def fail(reason):
    print(f"FAIL four_state none {reason}")
    sys.exit(1)


for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
sources = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
if not sources:
    fail(f"no RTL in {args.rtl}")
os.makedirs(args.work, exist_ok=True)

# SIMULATION
image = os.path.join(args.work, "four_state.vvp")
build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb",
                        os.path.join(CHECKS, "four_state_tb.v"), *sources,
                        os.path.join(ROOT, "macros/fakeregfile_128x64.v")],
                       capture_output=True, text=True)
if build.returncode != 0:
    fail(f"iverilog failed: {build.stderr.strip().splitlines()[:3]}")
run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
with open(os.path.join(args.work, "simulation.log"), "w") as log:
    log.write(run.stdout + run.stderr)

# VERDICTS
# Every item must report exactly once, and a missing one fails.
verdicts = {}
for line in run.stdout.splitlines():
    match = re.match(r"^(PASS|FAIL) four_state_(\w+) ", line)
    if match:
        print(line)
        verdicts.setdefault(match.group(2), []).append(match.group(1))
failures = 0
for item in ITEMS:
    if len(verdicts.get(item, [])) != 1:
        print(f"FAIL four_state_{item} none no single verdict from the simulation")
        failures += 1
    elif verdicts[item][0] == "FAIL":
        failures += 1
if run.returncode != 0:
    print(f"FAIL four_state none vvp exited with {run.returncode}")
    failures += 1
sys.exit(1 if failures else 0)
