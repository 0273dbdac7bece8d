#!/usr/bin/env python3
"""Four-state reset check of the whole block's RTL in Icarus."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ITEMS = 13
parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/src_top.json")
parser.add_argument("--bench", default="scripts/reset_x_tb.sv")
parser.add_argument("--patch", help="applied to a copy of the RTL first")
parser.add_argument("--out", default="build/own_checks/reset_x")
args = parser.parse_args()


def stop(message):
    print(f"reset_x: FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


files = json.load(open(args.design))["files"]
kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for path in files + [args.bench, kit, "tb/macro/fakeram_256x64.sv", "tb/macro/fakeregfile_64x64.sv"]:
    if not os.path.isfile(path):
        stop(f"{path} is missing")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)

# patched copy
if args.patch:
    copy = os.path.join(args.out, "rtl_copy")
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    with open(args.patch) as handle:
        if subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=handle).returncode:
            stop(f"{args.patch} does not apply")
    files = [os.path.join(copy, path) for path in files]

# compile and run
image = os.path.join(args.out, "reset_x.vvp")
compile_log = os.path.join(args.out, "compile.log")
command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image] + files + [
    "tb/macro/fakeram_256x64.sv", "tb/macro/fakeregfile_64x64.sv", kit, args.bench]
with open(compile_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        stop(f"iverilog failed, see {compile_log}")
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
except subprocess.TimeoutExpired:
    stop("the simulation ran past 300 s")
open(os.path.join(args.out, "run.log"), "w").write(run.stdout + run.stderr)

passed = failed = judged = 0
ended = False
for line in run.stdout.splitlines():
    if re.match(r"reset_x: ok   ", line):
        passed += 1
        judged += 1
        print(line)
    elif re.match(r"reset_x: FAIL ", line):
        failed += 1
        judged += 1
        print(line)
    elif line == "reset_x: end":
        ended = True
    elif not re.search(r"\$finish called at", line):
        failed += 1
        print(f"reset_x: FAIL unparsed line: {line}")
if run.returncode or not ended:
    failed += 1
    print(f"reset_x: FAIL the simulation stopped early (exit {run.returncode})")
if judged != ITEMS:
    failed += 1
    print(f"reset_x: FAIL {judged} items judged, {ITEMS} expected")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
