#!/usr/bin/env python3
"""Stage-by-stage comparison of two builds of one level.

Each stage's database is written out as DEF by openroad, and the DEF text is
hashed. Netlists, DEF and GDS are hashed as they are, and SPEF without its
*DATE line. The first stage
whose hashes differ is reported with the instances whose placement differs.
A stage file missing from either build, or a DEF that openroad does not
write, fails the comparison.

    compare_builds.py --level src_slice BUILD_A BUILD_B
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

STAGES = {
    "src_slice": ["synth.v", "floorplan.odb", "global.odb", "placed.odb", "scan.odb",
                  "tree.odb", "cts.odb", "groute.odb", "route.odb", "final.odb",
                  "final.def", "final.spef", "final.gds"],
    "src_top": ["synth.v", "floorplan.odb", "global.odb", "placed.odb", "scan.odb",
                "tree.odb", "cts.odb", "routed.odb", "route.odb", "eco1.odb",
                "final.odb", "final.def", "final.spef", "final.gds"],
}


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_sha(path):
    """Hash of a SPEF without its *DATE line, which write_spef fills in."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def odb_def(odb, out):
    script = f"read_db {{{odb}}}\nwrite_def {{{out}}}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                         capture_output=True, text=True)
    os.unlink(handle.name)
    if run.returncode or not os.path.exists(out):
        sys.exit(f"compare_builds: FAIL openroad did not write {out} from {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")


def placements(def_path):
    """Instance name -> (x, y, orientation, master) from a DEF's COMPONENTS."""
    result = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    result[name] = (int(x), int(y), orient, master)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True, choices=sorted(STAGES))
    parser.add_argument("--work", default=None, help="folder for the DEF copies")
    parser.add_argument("--all", action="store_true", help="go on past the first difference")
    parser.add_argument("--upto", help="last stage file to compare, such as cts.odb")
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    args = parser.parse_args()
    work = args.work or tempfile.mkdtemp(prefix="compare_builds_")
    os.makedirs(work, exist_ok=True)
    first = None
    stages = STAGES[args.level]
    if args.upto:
        if args.upto not in stages:
            sys.exit(f"compare_builds: FAIL {args.upto} is no stage file of {args.level}")
        stages = stages[:stages.index(args.upto) + 1]
    for stage in stages:
        paths = [os.path.join(build, args.level, stage) for build in (args.build_a, args.build_b)]
        for path in paths:
            if not os.path.exists(path):
                sys.exit(f"compare_builds: FAIL {path} is missing")
        if stage.endswith(".odb"):
            defs = [os.path.join(work, f"{tag}_{stage[:-4]}.def") for tag in "ab"]
            for odb, out in zip(paths, defs):
                odb_def(odb, out)
            hashes = [sha(path) for path in defs]
        else:
            defs = paths if stage.endswith(".def") else None
            hashes = [(spef_sha if stage.endswith(".spef") else sha)(path) for path in paths]
        same = hashes[0] == hashes[1]
        print(f"{stage:14s} {'equal' if same else 'DIFFER'}  {hashes[0][:16]}  {hashes[1][:16]}")
        if not same and first is None:
            first = stage
            if defs:
                a, b = placements(defs[0]), placements(defs[1])
                moved = sorted(name for name in set(a) & set(b) if a[name] != b[name])
                only = sorted(set(a) ^ set(b))
                print(f"  {len(a)} and {len(b)} instances; {len(moved)} placed differently; {len(only)} in one build only")
                for name in moved[:10]:
                    print(f"    {name}: {a[name]} against {b[name]}")
                for name in only[:10]:
                    print(f"    only in {'a' if name in a else 'b'}: {name}")
            if not args.all:
                break
    if first is None:
        print(f"compare_builds: every stage of {args.level} is equal")
        return 0
    print(f"compare_builds: first difference at {first}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
