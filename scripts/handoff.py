#!/usr/bin/env python3
"""Hand-off folder for chip integration: views of both levels, a manifest, and the runs that made them."""
import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("src_slice", "src_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MACROS = "fakeram_256x64 and fakeregfile_64x64"

failures = []


def fail(text):
    failures.append(text)
    print(f"handoff: FAIL {text}")


def level_run(level, level_dir, runs_csv, name=None):
    """The runs.csv row of the layout in level_dir: the named run, or the level's last run
    that reached its views. Its WNS at SS must match the layout's own figure."""
    prefix = "slice-" if level == "src_slice" else "top-"
    with open(runs_csv, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["run"].startswith(prefix)]
    if name:
        rows = [row for row in rows if row["run"] == name]
    else:
        rows = [row for row in rows if row["stage reached"].startswith("GDS and views")]
    if not rows:
        fail(f"{level}: no run {name or 'with views'} in {runs_csv}")
        return None
    row = rows[-1]
    timing = os.path.join(level_dir, "final_timing_SS.txt")
    try:
        with open(timing) as handle:
            figures = dict(line.split() for line in handle if line.strip())
        if abs(float(figures["setup_wns_ps"]) - float(row["WNS (ps)"])) > 0.05:
            fail(f"{level}: {row['run']} has WNS {row['WNS (ps)']} ps in {runs_csv}, the layout in {level_dir} "
                 f"{figures['setup_wns_ps']} ps, so the layout is not that run")
            return None
    except (OSError, KeyError, ValueError) as error:
        fail(f"{level}: no setup WNS in {timing} to match {row['run']} ({error})")
        return None
    commit = row["commit"].split()[0]
    clean = row["commit"].strip() == commit
    return {"run": row["run"], "commit": commit, "clean": clean, "recorded": row["commit"]}


def git_show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views(level, level_dir):
    """(kind, corner, mode, source, name) of each hand-off file of a level."""
    handoff = os.path.join(level_dir, "handoff")
    gds = "final.gds" if level == "src_top" else f"{level}.gds"
    files = [
        ("gds", "", "", os.path.join(handoff, gds), f"{level}.gds"),
        ("lef", "", "", os.path.join(handoff, f"{level}.lef"), f"{level}.lef"),
    ]
    files += [("liberty", corner, "func", os.path.join(handoff, f"{level}_{corner}.lib"), f"{level}_{corner}.lib")
              for corner in CORNERS]
    files += [
        ("netlist", "", "", os.path.join(handoff, f"{level}.v"), f"{level}.v"),
        ("spef", "all", "", os.path.join(level_dir, "final.spef"), f"{level}.spef"),
    ]
    return files


def liberty_header(level, corner, run):
    lines = [
        f"Hand-off copy of {level}_{corner}.lib, from run {run['run']} (commit {run['commit']}),",
        "written from the functional SDC without its driving cell.",
        f"ESTIMATE: arcs through the store and deskew SRAMs ({MACROS}) rest on their",
        "typical-only NLDM views, derated by 10% at every corner.",
    ]
    if level == "src_top":
        lines.append("Every arc through a slice rests on the slice's own Liberty view, so it is an estimate too.")
    return "/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n"


def driverless(level, level_dir, run):
    """Whether each Liberty of the level was written from an SDC without a driving cell."""
    if level == "src_slice":
        # The slice's views stage sets ::views_without_drivers, which its SDC tests before set_driving_cell.
        script = git_show(run["commit"], "flow/src_slice/views.tcl")
        sdc = git_show(run["commit"], "constraints/src_slice.func.sdc")
        ok = "set ::views_without_drivers 1" in script and re.search(
            r"if \{!\[info exists ::views_without_drivers\]\} \{\s*set_driving_cell", sdc) is not None
        return {corner: ok for corner in CORNERS}
    found = {}
    for corner in CORNERS:
        path = os.path.join(level_dir, f"views_{corner}_without_drivers.sdc")
        try:
            with open(path) as handle:
                text = handle.read()
            found[corner] = "set_driving_cell" not in text and "set_drive " not in text and "create_clock" in text
        except OSError:
            found[corner] = False
    return found


def assemble(args):
    os.makedirs(args.out, exist_ok=True)
    dirs = {"src_slice": args.slice_dir, "src_top": args.top_dir}
    names = {"src_slice": args.slice_run, "src_top": args.top_run}
    rows = []
    for level in LEVELS:
        run = level_run(level, dirs[level], args.runs, names[level])
        if run is None:
            continue
        if not run["clean"]:
            print(f"handoff: note {level}: {run['run']} was built at {run['recorded']}")
        target = os.path.join(args.out, level)
        os.makedirs(target, exist_ok=True)
        without_drivers = driverless(level, dirs[level], run)
        for kind, corner, mode, source, name in views(level, dirs[level]):
            if not os.path.isfile(source):
                fail(f"{level}: {source} is missing")
                continue
            path = os.path.join(target, name)
            note = ""
            if kind == "liberty":
                if not without_drivers[corner]:
                    fail(f"{level}: {source} is not known to be written without a driving cell")
                with open(path, "w") as handle:
                    handle.write(liberty_header(level, corner, run))
                    with open(source) as original:
                        shutil.copyfileobj(original, handle)
                note = "estimate (typical-only SRAM views); written without a driving cell"
            else:
                shutil.copyfile(source, path)
                if kind == "spef":
                    note = "one extraction for every corner"
            rows.append((path, level, kind, corner, mode, run, source, note))

        # constraints of each mode as the run was signed off
        for mode in MODES:
            relative = f"constraints/{level}.{mode}.sdc"
            try:
                text = git_show(run["commit"], relative)
            except subprocess.CalledProcessError:
                fail(f"{level}: no {relative} at commit {run['commit']}")
                continue
            path = os.path.join(target, f"{level}.{mode}.sdc")
            with open(path, "w") as handle:
                handle.write(text)
            rows.append((path, level, "sdc", "", mode, run, f"{relative} at {run['commit']}",
                         "sources the sign-off's sdc.tcl for at_mean_arrival"))

    manifest = os.path.join(args.out, "MANIFEST.tsv")
    with open(manifest, "w") as handle:
        handle.write("# Written by scripts/handoff.py (make handoff)\n")
        handle.write("file\tlevel\tkind\tcorner\tmode\trun\tcommit\tsource\tsha256\tnote\n")
        for path, level, kind, corner, mode, run, source, note in rows:
            handle.write("\t".join([os.path.relpath(path, args.out), level, kind, corner, mode, run["run"],
                                    run["commit"], source, sha256(path), note]) + "\n")
    expected = sum(len(views(level, dirs[level])) + len(MODES) for level in LEVELS)
    if len(rows) != expected:
        fail(f"{len(rows)} files in {manifest}, {expected} expected")
    print(f"handoff: {len(rows)} files in {manifest}")


def runs(args):
    dirs = {"src_slice": args.slice_dir, "src_top": args.top_dir}
    names = {"src_slice": args.slice_run, "src_top": args.top_run}
    for level in LEVELS:
        run = level_run(level, dirs[level], args.runs, names[level])
        if run:
            print(f"{level}\t{run['run']}\t{run['recorded']}\t{dirs[level]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["assemble", "runs"])
    parser.add_argument("--slice-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--slice-run", help="run name of the slice's layout, else its last run with views")
    parser.add_argument("--top-run", help="run name of the top's layout, else its last run with views")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.command == "assemble":
        if not args.out:
            parser.error("assemble needs --out")
        assemble(args)
    else:
        runs(args)
    if failures:
        print(f"handoff: {len(failures)} failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
