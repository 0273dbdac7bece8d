#!/usr/bin/env python3
"""Extracted SPEF with the estimated parasitics of the nets that it lacks (eco.tcl)."""
import argparse
import re
import sys

# The two writers escape names differently (u_station0\.outward_far\[0\] and
# u_station0.outward_far\[0\]), so names are compared without escapes.
def plain(name):
    return name.replace("\\", "")


SCALE = {"PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def units(lines, path):
    found = {}
    for line in lines:
        match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2)) * SCALE[match.group(3).upper()]
        if line.startswith("*D_NET"):
            break
    if set(found) != {"C", "R"}:
        sys.exit(f"spef_merge: {path} has no capacitance or resistance unit")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("extracted")
parser.add_argument("estimate")
parser.add_argument("out")
parser.add_argument("--changed", help="file of the nets whose pins changed, one a line")
args = parser.parse_args()

extracted = open(args.extracted).read().split("\n")
estimate = open(args.estimate).read().split("\n")
changed = set()
if args.changed:
    changed = {plain(line.strip()) for line in open(args.changed) if line.strip()}
to_unit = units(extracted, args.extracted)
from_unit = units(estimate, args.estimate)
cap_scale = from_unit["C"] / to_unit["C"]
res_scale = from_unit["R"] / to_unit["R"]

# Extracted blocks of changed nets are dropped. Such a net's block still
# lists the pins that it lost and lacks the new ones, which the timer then
# takes as unconnected: on top-47 a clock buffer at the end of an 85 um leaf
# wire was timed with no wire before it, and its flop missed hold by 2.2 ps
# once routed.
names = {}
nets = set()
kept = []
dropped = set()
drop = False
for line in extracted:
    match = re.match(r"(\*\d+)\s+(\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif line.startswith("*D_NET"):
        net = line.split()[1]
        name = plain(names.get(net, net))
        drop = name in changed
        if drop:
            dropped.add(name)
        else:
            nets.add(name)
    if not drop:
        kept.append(line)
    elif line.startswith("*END"):
        drop = False
if not nets:
    sys.exit(f"spef_merge: {args.extracted} has no nets")
extracted = kept

# blocks of the nets that extraction does not have, in its units
added = []
keep = False
section = None
for line in estimate:
    fields = line.split()
    if line.startswith("*D_NET"):
        keep = plain(fields[1]) not in nets
        section = None
        if keep:
            added.append(f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:g}")
            nets.add(plain(fields[1]))
        continue
    if not keep:
        continue
    if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
        section = line[1:4]
    elif line.startswith("*END"):
        keep = False
    elif section == "CAP" and len(fields) in (3, 4):
        line = " ".join(fields[:-1] + [f"{float(fields[-1]) * cap_scale:g}"])
    elif section == "RES" and len(fields) == 4:
        line = " ".join(fields[:-1] + [f"{float(fields[-1]) * res_scale:g}"])
    elif section in ("CAP", "RES") and line.strip():
        sys.exit(f"spef_merge: unparsed line in {args.estimate}: {line}")
    added.append(line)

estimated = {plain(line.split()[1]) for line in added if line.startswith("*D_NET")}
if dropped - estimated:
    sys.exit(f"spef_merge: {len(dropped - estimated)} changed nets have no estimate in {args.estimate}")

with open(args.out, "w") as handle:
    handle.write("\n".join(extracted).rstrip("\n") + "\n\n")
    handle.write("\n".join(added) + "\n")
print(f"spef_merge: {len(estimated)} estimated nets added to {args.extracted}, "
      f"{len(dropped)} of them in place of their extracted parasitics")
