#!/usr/bin/env python3
"""Liberty views (LEVEL_CORNER.lib) against the timer on the layouts they were written from."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CLOCK_TOLERANCE = 0.5
DATA_TOLERANCE = 2.0
SESSION_SECONDS = 3600

# One or two bits of each port group of the functional SDC
PORTS = {
    "src_slice": [
        "det_valid[0]", "det_data[0]", "det_data[63]",
        "out_valid", "out_last", "out_data[0]", "out_data[63]",
        "rst_n", "ctl_capture", "ctl_mask[0]", "cfg_collapse[0]", "wt_we", "wt_data[3]",
        "st_sel[0]", "st_sel[5]",
        "st_data[0]", "st_full", "st_busy", "st_short[0]",
        "nb_lo_in[0]", "nb_hi_in[1]", "nb_lo_out[0]", "nb_hi_out[1]",
        "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]",
    ],
    "src_top": [
        "det_valid[0]", "det_valid[31]", "det_data[0]", "det_data[511]",
        "out_ready", "fb_valid", "fb_data[0]", "fb_data[15]",
        "out_valid", "out_last", "out_data[0]", "out_data[511]", "fb_ready",
        "reg_req", "reg_we", "reg_addr[0]", "reg_wdata[31]",
        "reg_ack", "reg_rdata[0]",
        "scan_in[0]", "scan_in[16]", "scan_in[17]", "scan_out[0]", "scan_out[16]", "scan_out[17]",
        "rst_n", "reg_rst_n",
    ],
}

passes = 0
failures = 0


def judge(ok, text):
    global passes, failures
    if ok:
        passes += 1
    else:
        failures += 1
    print(f"check_views: {'ok  ' if ok else 'FAIL'} {text}", flush=True)


def note(text):
    print(f"check_views: note {text}", flush=True)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group of a Liberty file. A line that is neither a group, an
    attribute nor a comment raises ValueError."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("", [])
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        opening = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if opening:
            group = Group(opening.group(1), [word.strip().strip('"') for word in opening.group(2).split(",")])
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}:{number}: unmatched brace")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            raise ValueError(f"{path}:{number}: unknown line: {line}")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ValueError(f"{path}: no single closed library group")
    return root.groups[0]


def view_ports(library):
    """The view's cell, its ports {name: (direction, bits)} with bits None for a
    scalar, its bit pins {name: group} and its clock ports."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library, one expected")
    cell = cells[0]
    types = {group.args[0]: group.attributes for group in library.find("type")}
    ports = {}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            ports[group.args[0]] = (group.attributes["direction"], None)
            pins[group.args[0]] = group
        elif group.kind == "bus":
            bus_type = types[group.attributes["bus_type"]]
            bits = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            ports[group.args[0]] = (group.attributes["direction"], bits)
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    clocks = [name for name, pin in pins.items() if pin.attributes.get("clock") == "true"]
    return cell.args[0], ports, pins, clocks


def clock_tree_arcs(pin):
    """{(min|max, rise|fall): ps} of a clock pin's tree arcs."""
    arcs = {}
    for timing in pin.find("timing"):
        kind = re.fullmatch(r"(min|max)_clock_tree_path", timing.attributes.get("timing_type", ""))
        if not kind:
            continue
        for edge in ("rise", "fall"):
            for table in timing.find(f"cell_{edge}"):
                value = re.fullmatch(r'"\s*(-?[\d.]+)\s*"', table.attributes.get("values", ""))
                if value:
                    arcs[(kind.group(1), edge)] = float(value.group(1))
    return arcs


def wrapper_netlist(cell, ports):
    """A top module with every pin of the view's cell on a port of its own name."""
    declarations = []
    for name, (direction, bits) in ports.items():
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    return (f"module view_wrapper ({', '.join(ports)});\n" + "\n".join(declarations) +
            f"\n  {cell} view (\n{connections}\n  );\nendmodule\n")


def record(worst, group, difference, text):
    if group not in worst or abs(difference) > abs(worst[group][0]):
        worst[group] = (difference, text)


def session(command, env, log):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS).returncode == 0
        except subprocess.TimeoutExpired:
            handle.write(f"\ncheck_views: stopped after {SESSION_SECONDS} s\n")
            return False


def read_figures(path):
    """{('latency', config, port, edge): (min, max)} and {('slack', config, port, edge, check): (value, kind)}"""
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0] == "latency":
                figures[tuple(words[:4])] = (float(words[4]), float(words[5]))
            elif len(words) == 7 and words[0] == "slack":
                figures[tuple(words[:5])] = (None if words[5] == "none" else float(words[5]), words[6])
            else:
                raise ValueError(f"{path}: unknown line: {line.strip()}")
    return figures


def run(level, corner, lib, layout, slice_views, work):
    """Sessions of one view; returns the lines to print, as (ok or None, text)."""
    label = f"{level} {corner}"
    os.makedirs(work, exist_ok=True)
    lines = []
    try:
        library = read_liberty(lib)
        cell, ports, pins, clocks = view_ports(library)
    except (OSError, ValueError, KeyError) as error:
        return [(False, f"{label}: {lib} cannot be read ({error})")]
    with open(os.path.join(work, "wrapper.v"), "w") as handle:
        handle.write(wrapper_netlist(cell, ports))
    chosen = PORTS[level]
    missing = [name for name in chosen if name not in pins]
    if missing:
        lines.append((False, f"{label}: {lib} has no pin {', '.join(missing)}"))
        chosen = [name for name in chosen if name in pins]

    env = dict(os.environ, CORNER=corner, VIEWS_WORK=os.path.abspath(work), VIEWS_PORTS=" ".join(chosen),
               VIEWS_LEVEL=level, VIEWS_LAYOUT=os.path.abspath(layout), SLICE_VIEWS=os.path.abspath(slice_views),
               VIEWS_LIB=os.path.abspath(lib))
    for path in (os.path.join(layout, "final.odb"), os.path.join(layout, "final.spef")):
        if not os.path.isfile(path):
            return lines + [(False, f"{label}: {path} is missing")]
    if level == "src_top":
        for path in (os.path.join(slice_views, f"src_slice_{corner}.lib"), os.path.join(slice_views, "src_slice.lef")):
            if not os.path.isfile(path):
                return lines + [(False, f"{label}: slice view {path} is missing")]
    for name in ("layout.txt", "wrapper_derated.txt", "wrapper_nominal.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    log = os.path.join(work, "layout.log")
    if not session(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_views.tcl"],
                   dict(env, VIEWS_STAGE="layout"), log):
        return lines + [(False, f"{label}: the layout session failed, see {log}")]
    for config in ("derated", "nominal"):
        log = os.path.join(work, f"wrapper_{config}.log")
        if not session(["sta", "-no_splash", "-threads", "1", "-exit", "scripts/check_views.tcl"],
                       dict(env, VIEWS_STAGE="wrapper", VIEWS_CONFIG=config), log):
            return lines + [(False, f"{label}: the wrapper session ({config}) failed, see {log}")]
        # A constraint that the wrapper cannot apply only warns, and would leave its ports untimed.
        with open(log) as handle:
            warnings = [line.strip() for line in handle if re.match(r"(Warning|Error)", line)]
        if warnings:
            return lines + [(False, f"{label}: the wrapper session ({config}) warned: {warnings[0]}")]
    try:
        layout_figures = read_figures(os.path.join(work, "layout.txt"))
        wrapper_figures = read_figures(os.path.join(work, "wrapper_derated.txt"))
        wrapper_figures.update(read_figures(os.path.join(work, "wrapper_nominal.txt")))
    except (OSError, ValueError) as error:
        return lines + [(False, f"{label}: {error}")]

    # clock tree arcs
    latency_ports = sorted({key[2] for key in layout_figures if key[0] == "latency"})
    if sorted(latency_ports) != sorted(clocks):
        lines.append((False, f"{label}: clock pins {' '.join(sorted(clocks)) or 'none'} in the view, "
                             f"clocks at {' '.join(latency_ports) or 'none'} on the layout"))
    for port in latency_ports:
        arcs = clock_tree_arcs(pins[port]) if port in pins else {}
        for edge in ("rise", "fall"):
            timer = layout_figures.get(("latency", "derated", port, edge))
            nominal = layout_figures.get(("latency", "nominal", port, edge))
            for index, side in enumerate(("min", "max")):
                text = f"{label} {port} {side}_clock_tree_path {edge}"
                if timer is None or nominal is None:
                    lines.append((False, f"{text}: no latency from the layout"))
                elif (side, edge) not in arcs:
                    lines.append((False, f"{text}: missing in the view, timer {nominal[index]:.3f} ps"))
                else:
                    # The view's arcs carry no derate, as its data arcs don't.
                    ok = abs(arcs[(side, edge)] - nominal[index]) <= CLOCK_TOLERANCE
                    lines.append((ok, f"{text}: view {arcs[(side, edge)]:.3f}, timer without derates "
                                      f"{nominal[index]:.3f} ps (with the SDC's derates {timer[index]:.3f})"))

    # data arcs
    # The view has one delay per output arc, written from the late path, so it
    # cannot give an output's hold. A set_max_delay with -ignore_clock_latency
    # becomes a setup check in the view, with the latency inside counted. Both
    # are reported with their figures and not judged.
    worst = {}
    for name in chosen:
        output = pins[name].attributes.get("direction") == "output"
        for edge in ("rise", "fall"):
            for check in ("setup", "hold"):
                text = f"{label} {name} {edge} {check}"
                keys = [("slack", config, name, edge, check) for config in ("nominal", "derated")]
                if any(key not in found for key in keys for found in (layout_figures, wrapper_figures)):
                    lines.append((False, f"{text}: no slack in a session's figures"))
                    continue
                (layout_slack, kind), (layout_derated, _) = (layout_figures[key] for key in keys)
                (view_slack, _), (view_derated, _) = (wrapper_figures[key] for key in keys)
                if layout_slack is None and view_slack is None:
                    lines.append((True, f"{text}: no constrained path on the layout or in the view"))
                    continue
                if layout_slack is None:
                    lines.append((False, f"{text}: layout unconstrained, view slack {view_slack:.3f} ps"))
                    continue
                if view_slack is None:
                    lines.append((False, f"{text}: missing arc, layout slack {layout_slack:.3f} ps"))
                    continue
                reading = f"slack layout {layout_slack:.3f}, view {view_slack:.3f} ps"
                if layout_derated is not None and view_derated is not None:
                    reading += f" (with the SDC's derates {layout_derated:.3f} and {view_derated:.3f})"
                    group = "outputs" if output else "inputs"
                    if not (output and check == "hold") and kind != "path_delay":
                        record(worst, f"{group} with the SDC's derates", view_derated - layout_derated, text)
                if output and check == "hold":
                    record(worst, "output hold", view_slack - layout_slack, text)
                    lines.append((None, f"{text}: {reading}, one delay per output arc"))
                elif kind == "path_delay":
                    record(worst, "set_max_delay", view_slack - layout_slack, text)
                    lines.append((None, f"{text}: {reading}, set_max_delay on the layout"))
                else:
                    lines.append((abs(view_slack - layout_slack) <= DATA_TOLERANCE, f"{text}: {reading}"))
    for group, (difference, text) in sorted(worst.items()):
        sense = "optimistic" if difference > 0 else "pessimistic"
        lines.append((None, f"{label}: {group}, view up to {abs(difference):.1f} ps {sense} ({text})"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+", metavar="LIB")
    parser.add_argument("--slice-dir", required=True, help="routed slice: final.odb and final.spef")
    parser.add_argument("--top-dir", required=True, help="routed top: final.odb and final.spef")
    parser.add_argument("--slice-views", help="folder with src_slice.lef and src_slice_CORNER.lib for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    jobs = []
    for lib in args.libs:
        match = re.fullmatch(r"(src_slice|src_top)_(SS|TT|FF)\.lib", os.path.basename(lib))
        if not match:
            judge(False, f"{lib} is not named LEVEL_CORNER.lib")
            continue
        level, corner = match.groups()
        layout = args.slice_dir if level == "src_slice" else args.top_dir
        slice_views = args.slice_views or os.path.join(os.path.dirname(os.path.abspath(lib)), "..", "src_slice")
        jobs.append((level, corner, lib, layout, slice_views, os.path.join(args.work, f"{level}_{corner}")))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = [pool.submit(run, *job) for job in jobs]
        for future in results:
            try:
                lines = future.result()
            except Exception as error:
                lines = [(False, f"crashed: {error!r}")]
            for ok, text in lines:
                if ok is None:
                    note(text)
                else:
                    judge(ok, text)
    print(f"{passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
