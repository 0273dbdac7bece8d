#!/usr/bin/env python3
"""Pins of the top's LEF view against the top floorplan document's pin plan."""
import argparse
import re
import sys

TOLERANCE = 0.001


def read_ports(netlist):
    """Signal ports of the netlist's first module, by bit: {name: direction}."""
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        ports[name] = direction
                    else:
                        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{index}]"] = direction
            elif ports and re.match(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(", line):
                break
    return ports


def read_lef(path):
    """The macro's size and its pins: {name: {use, shapes: [(layer, x0, y0, x1, y1)]}}."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pins[pin]["shapes"].append((layer, x0, y0, x1, y1))
    return size, pins


def planned_edge(name):
    """Edge and layer of a port in the pin plan, or None when the plan has no rule."""
    base = name.split("[")[0]
    if base in ("det_valid", "det_data"):
        return "west"
    if base in ("out_data", "out_valid", "out_last", "out_ready") or base.startswith("fb_"):
        return "east"
    if base in ("clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out") or base.startswith("reg_"):
        return "south"
    return None


def track(name):
    """Track of a detector or decoder bit, or None."""
    match = re.match(r"(det_valid|det_data|out_data)\[(\d+)\]$", name)
    if not match:
        return None
    index = int(match.group(2))
    return index if match.group(1) == "det_valid" else index // 16


def on_edge(shape, edge, width, height):
    _, x0, y0, x1, y1 = shape
    return {
        "west": abs(x0) < TOLERANCE,
        "east": abs(x1 - width) < TOLERANCE,
        "south": abs(y0) < TOLERANCE,
        "north": abs(y1 - height) < TOLERANCE,
    }[edge]


def centre(shapes):
    xs = [(shape[1] + shape[3]) / 2 for shape in shapes]
    ys = [(shape[2] + shape[4]) / 2 for shape in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist whose top module gives the ports")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    results = []

    def judge(ok, text):
        results.append(ok)
        print(f"check_lef_pins: {'ok  ' if ok else 'FAIL'} {text}")

    def finish():
        failed = results.count(False)
        print(f"{len(results) - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

    try:
        ports = read_ports(args.netlist)
        size, pins = read_lef(args.lef)
    except OSError as error:
        judge(False, f"cannot read an input: {error}")
        finish()
    if not ports or size is None or not pins:
        judge(False, f"{len(ports)} ports in {args.netlist}, size {size} and {len(pins)} pins in {args.lef}")
        finish()
    width, height = size
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # every port, and nothing else
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    judge(not missing, f"every port of the netlist has a pin ({len(ports)} ports)"
          + (f", {len(missing)} missing, such as {', '.join(missing[:3])}" if missing else ""))
    judge(not extra, "no pin without a port" + (f", {len(extra)} extra, such as {', '.join(extra[:3])}" if extra else ""))

    # edges and layers
    unplanned = sorted(name for name in signals if planned_edge(name) is None)
    judge(not unplanned, "every pin has a planned edge"
          + (f", {len(unplanned)} without, such as {', '.join(unplanned[:3])}" if unplanned else ""))
    off_edge = []
    wrong_layer = []
    for name, pin in sorted(signals.items()):
        edge = planned_edge(name)
        if edge is None:
            continue
        layer = "M5" if edge == "south" else "M4"
        if not pin["shapes"] or not all(on_edge(shape, edge, width, height) for shape in pin["shapes"]):
            found = [other for other in ("west", "east", "south", "north")
                     if pin["shapes"] and all(on_edge(shape, other, width, height) for shape in pin["shapes"])]
            off_edge.append(f"{name} ({'/'.join(found) or 'inside'}, {edge} expected)")
        if any(shape[0] != layer for shape in pin["shapes"]):
            wrong_layer.append(f"{name} ({', '.join(sorted({shape[0] for shape in pin['shapes']}))}, {layer} expected)")
    judge(not off_edge, f"every pin on its edge ({len(signals)} pins)"
          + (f", {len(off_edge)} off, such as {'; '.join(off_edge[:3])}" if off_edge else ""))
    judge(not wrong_layer, "M4 pins on the west and east edges, M5 on the south"
          + (f", {len(wrong_layer)} on another layer, such as {'; '.join(wrong_layer[:3])}" if wrong_layer else ""))

    # tracks 0 to 15 on the north half of the west and east edges
    wrong_half = []
    for name, pin in sorted(signals.items()):
        number = track(name)
        if number is None or not pin["shapes"]:
            continue
        north = centre(pin["shapes"])[1] >= height / 2
        if north != (number < 16):
            wrong_half.append(f"{name} (track {number})")
    judge(not wrong_half, "tracks 0 to 15 on the north half, 16 to 31 on the south half"
          + (f", {len(wrong_half)} not, such as {', '.join(wrong_half[:3])}" if wrong_half else ""))

    # south edge order around the clock
    if "clk" in signals and signals["clk"]["shapes"]:
        clock_x = centre(signals["clk"]["shapes"])[0]
        west_names = [name for name in signals if name == "rst_n" or name.startswith("reg_")]
        east_names = [name for name in signals
                      if name in ("scan_en", "scan_mode", "scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]")]
        wrong_side = [f"{name} (east of clk)" for name in west_names
                      if signals[name]["shapes"] and centre(signals[name]["shapes"])[0] >= clock_x]
        wrong_side += [f"{name} (west of clk)" for name in east_names
                       if signals[name]["shapes"] and centre(signals[name]["shapes"])[0] <= clock_x]
        judge(not wrong_side, f"rst_n and reg_* west of clk, scan controls and chains 16 and 17 east of it"
              + (f", {len(wrong_side)} not, such as {', '.join(wrong_side[:3])}" if wrong_side else ""))
    else:
        judge(False, "clk has no pin shape, so the south edge order is not checked")

    # supply pins
    uses = {pin["use"] for pin in supplies.values()}
    judge(uses == {"POWER", "GROUND"}, f"a power and a ground pin ({', '.join(sorted(supplies)) or 'none'})")
    for name, pin in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        judge(layers == [args.supply_layer], f"supply pin {name} on {args.supply_layer} only "
              f"({len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'})")
    finish()


if __name__ == "__main__":
    main()
