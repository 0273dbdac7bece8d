#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist in Icarus."""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["src_slice", "src_top"], required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--bench", default="scripts/scan_shift_tb.sv")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
passed = failed = 0


def judge(ok, text):
    global passed, failed
    passed += ok
    failed += not ok
    print(f"scan_shift: {'ok  ' if ok else 'FAIL'} {text}")


def stop(message):
    judge(False, message)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)


netlists = [args.slice_netlist] + ([args.top_netlist] if args.level == "src_top" else [])
macros = ["tb/macro/fakeram_256x64.sv", "tb/macro/fakeregfile_64x64.sv"]
kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
kit_files = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v")) + [f"{kit}/empty.v"]
for path in netlists + macros + [args.bench] + kit_files:
    if not path or not os.path.isfile(path):
        stop(f"{path or 'the top netlist'} is missing")
if len(kit_files) != 6:
    stop(f"{kit} has {len(kit_files) - 1} RVT model files, 5 expected")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)

# Cell models: the kit's RVT models, copied for LVT and SLVT. Each file
# repeats the same UDPs, so only the first copy of each is kept. Flop
# outputs get 10 ps, because the clock tree is zero-delay in these models
# and a flop clocked a few buffers later would otherwise take its
# neighbor's new value. The timing checks go, which triples the speed, and
# the delayed inputs that they drove are tied to the pins.
primitives, modules = {}, []
for path in kit_files:
    text = open(path).read()
    for match in re.finditer(r"(?ms)^primitive (\w+).*?^endprimitive", text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"(?ms)^module (\w+).*?^endmodule", text):
        body = match.group(0)
        if re.match(r"module (DFF|SDF|DHL|DLL)", body):
            body = re.sub(r"buf \((QN?), ", r"buf #0.01 (\1, ", body)
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)(?:__bar)?\b", body)))
        body = re.sub(r"(?ms)^\s*// Timing.*?endspecify\n", "\n", body)
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        modules.append(body.replace("\t// Function\n", ties + "\t// Function\n", 1))
models = os.path.join(args.out, "cells.v")
with open(models, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n".join(primitives.values()) + "\n")
    for suffix in ("R", "L", "SL"):
        for body in modules:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body) + "\n")

# flops of each level, the bound of any chain's length
flops = {}
for level, path in zip(["src_slice", "src_top"], netlists):
    flops[level] = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", open(path).read(), re.M))
    if flops[level] == 0:
        stop(f"{path} has no scan flops")
chains = 2 if args.level == "src_slice" else 18
bound = [flops["src_slice"] if chain < 16 or args.level == "src_slice" else flops["src_top"] for chain in range(chains)]
cycles = max(bound) + 200

# compile and run
image = os.path.join(args.out, "scan_shift.vvp")
defines = ["-DSCAN_TOP"] if args.level == "src_top" else []
compile_log = os.path.join(args.out, "compile.log")
command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + defines + [models] + macros + netlists + [args.bench]
with open(compile_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        stop(f"iverilog failed, see {compile_log}")
try:
    run = subprocess.run(["vvp", "-n", os.path.abspath(image), f"+cycles={cycles}", "+seed=7"],
                         capture_output=True, text=True, timeout=args.timeout, cwd=args.out)
except subprocess.TimeoutExpired:
    stop(f"the simulation ran past {args.timeout} s")
open(os.path.join(args.out, "run.log"), "w").write(run.stdout + run.stderr)
if run.returncode or "scan_shift: end" not in run.stdout:
    stop(f"the simulation stopped early (exit {run.returncode}), see {args.out}/run.log")

# Line t holds the bits that rising edge t took in and the outputs after it,
# scan_in[0] rightmost. A chain of n flops gives out[t + n - 1] = in[t],
# inverted when n is odd, since every SI takes the previous flop's QN.
lines = open(os.path.join(args.out, "scan_shift.trace")).read().split("\n")[1:-1]
trace = []
for line in lines:
    match = re.fullmatch(rf"([01]{{{chains}}}) ([01xz]{{{chains}}})", line)
    if not match:
        stop(f"unparsed trace line: {line}")
    trace.append((match.group(1)[::-1], match.group(2)[::-1]))
if len(trace) != cycles - 1:
    stop(f"the trace has {len(trace)} cycles, {cycles - 1} expected")
window = 100
lengths = {}
for chain in range(chains):
    applied = [int(step[0][chain]) for step in trace]
    seen = [step[1][chain] for step in trace]
    found = None
    for length in range(1, bound[chain] + 1):
        shift = length - 1
        polarity = length % 2
        tail = range(shift, shift + window)
        if all(seen[t] == str(applied[t - shift] ^ polarity) for t in tail):
            found = length
            break
    if found is None:
        inverted = [length for length in range(1, bound[chain] + 1)
                    if all(seen[t] == str(applied[t - length + 1] ^ (1 - length % 2)) for t in range(length - 1, length - 1 + window))]
        # A pattern whose known bits are right but whose 1s or 0s come out
        # unknown points at a second driver on the chain's path.
        blurred = None
        for length in range(1, bound[chain] + 1):
            tail = [(seen[t], str(applied[t - length + 1] ^ (length % 2))) for t in range(length - 1, length - 1 + window)]
            unknown = {want for got, want in tail if got not in "01"}
            if len(unknown) == 1 and all(got == want for got, want in tail if got in "01") and \
                    sum(got in "01" for got, _ in tail) >= window // 4:
                blurred = (length, unknown.pop())
                break
        reason = f"comes out inverted after {inverted[0]} shifts" if inverted else "never comes out"
        if blurred:
            reason = f"comes out after {blurred[0]} shifts, but every {blurred[1]} in it is unknown"
        judge(False, f"chain {chain}: the pattern {reason} (at most {bound[chain]} flops)")
        continue
    shift = found - 1
    wrong = [t for t in range(shift, len(seen)) if seen[t] != str(applied[t - shift] ^ (found % 2))]
    judge(not wrong, f"chain {chain}: {found} flops, the pattern comes out after {found} shifts"
          f"{' inverted' if found % 2 else ''}{f', {len(wrong)} later bits wrong' if wrong else ''}")
    lengths[chain] = found

# every scan flop is on exactly one chain
if args.level == "src_slice":
    judge(sum(lengths.values()) == flops["src_slice"],
          f"the chains hold {sum(lengths.values())} flops, the netlist {flops['src_slice']}")
else:
    slice_total = sum(lengths.get(chain, 0) for chain in range(16))
    judge(slice_total == 8 * flops["src_slice"],
          f"chains 0 to 15 hold {slice_total} flops, the eight slices {8 * flops['src_slice']}")
    top_total = lengths.get(16, 0) + lengths.get(17, 0)
    judge(top_total == flops["src_top"], f"chains 16 and 17 hold {top_total} flops, the top {flops['src_top']}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
