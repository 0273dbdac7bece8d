#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist in Verilator."""
import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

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


def run(command, log, what, deadline):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.out,
                                   start_new_session=True)
        try:
            return process.wait(timeout=max(deadline - time.monotonic(), 1))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            stop(f"{what} ran past {args.timeout} s")


netlists = [args.slice_netlist] + ([args.top_netlist] if args.level == "src_top" else [])
macros = ["tb/macro/fakeram_256x64.sv", "tb/macro/fakeregfile_64x64.sv"]
kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
kit_files = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v")) + [f"{kit}/empty.v"]
for path in netlists + macros + [args.bench] + kit_files:
    if not path or not os.path.isfile(path):
        stop(f"{path or 'the top netlist'} is missing")
if len(kit_files) != 6:
    stop(f"{kit} has {len(kit_files) - 1} RVT model files, 5 expected")
for tool in ("verilator", "make", "c++"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)

# Cell models: the kit's RVT models, copied for LVT and SLVT and stripped of
# their timing checks, with the delayed inputs that those drove tied to the
# pins. Verilator is two-state, so the kit's flop and latch UDPs are replaced
# by what they do on 0 and 1, since their notifier and clock-x inputs never
# change here. The flop updates with a nonblocking assignment, so every flop
# samples before any of them changes, however many zero-delay buffers its
# clock passes.
udps = """
module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule

module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_latch (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule
"""
modules = []
for path in kit_files:
    for match in re.finditer(r"(?ms)^module (\w+).*?^endmodule", open(path).read()):
        body = re.sub(r"\b(altos_\w+) \((\w+),", r"\1 \1_\2 (\2,", match.group(0))
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)(?:__bar)?\b", body)))
        body = re.sub(r"(?ms)^\s*// Timing.*?endspecify\n", "\n", body)
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        modules.append(body.replace("\t// Function\n", ties + "\t// Function\n", 1))
models = os.path.join(args.out, "cells.v")
with open(models, "w") as handle:
    handle.write("`timescale 1ns/10ps\n" + udps)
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

# Filler, tap and decap cells have no pins but make up most of the top's
# netlist, so they are left out of the copies that Verilator reads.
sources = []
for level, path in zip(["src_slice", "src_top"], netlists):
    sources.append(os.path.join(args.out, f"{level}.v"))
    with open(sources[-1], "w") as handle:
        handle.write(re.sub(r"(?m)^\s*(FILLER|TAPCELL|DECAP)\w* \w+ \(\);\n", "", open(path).read()))

# Build and run. Warnings stay fatal: a net with a second driver, which
# would blur the pattern in a four-state simulator, stops the build with
# MULTIDRIVEN.
deadline = time.monotonic() + args.timeout
defines = ["-DSCAN_TOP"] if args.level == "src_top" else []
command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
           "-Mdir", "build", "-o", "scan_shift"] + defines + \
    [os.path.abspath(path) for path in [models] + macros + sources + [args.bench]]
if run(command, os.path.join(args.out, "build.log"), "the build", deadline):
    stop(f"verilator failed, see {args.out}/build.log")
code = run(["build/scan_shift", f"+cycles={cycles}", "+seed=7"], os.path.join(args.out, "run.log"),
           "the simulation", deadline)
if code or "scan_shift: end" not in open(os.path.join(args.out, "run.log")).read():
    stop(f"the simulation stopped early (exit {code}), see {args.out}/run.log")

# Line t holds the bits that rising edge t took in and the outputs after it,
# scan_in[0] rightmost. A chain of n flops gives out[t + n - 1] = in[t],
# inverted when n is odd, since every SI takes the previous flop's QN.
lines = open(os.path.join(args.out, "scan_shift.trace")).read().split("\n")[1:-1]
trace = []
for line in lines:
    match = re.fullmatch(rf"([01]{{{chains}}}) ([01]{{{chains}}})", line)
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
        reason = f"comes out inverted after {inverted[0]} shifts" if inverted else "never comes out"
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
