#!/usr/bin/env python3
"""Placeholder abstract of src_slice at its planned size, until the slice flow writes the real one.

Pins follow the plan: bus pins on the outer (north) edge, control, clock and
scan pins on the inner (south) edge, neighbor pins on the side edges beside the
inner corners. The Liberty arcs assume the top balances its registers to the
slice's registers, so they carry no insertion delay.
"""
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

M4_PITCH = 0.048
M5_PITCH = 0.048
PIN_DEPTH = 0.240
OBS_INSET = 0.480

CORNERS = {"SS": (1.00, "0.63", "100"), "TT": (0.72, "0.70", "25"), "FF": (0.55, "0.77", "0")}
CLOCK_TO_OUTPUT_PS = 60.0
DRIVE_PS_PER_FF = 3.0
SETUP_PS = 40.0
HOLD_PS = 10.0
INPUT_CAP_FF = 1.0


def read_ports(design, libs, top):
    files = json.loads(Path(design).read_text())["files"]
    with tempfile.TemporaryDirectory() as scratch:
        json_path = Path(scratch) / "ports.json"
        script = f"read_liberty -lib {' '.join(libs)}; read_slang {' '.join(files)} --top {top}; write_json {json_path}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        module = json.loads(json_path.read_text())["modules"][top]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def spread(names, start, stop, pitch, offset):
    """Spread pins evenly between start and stop, each on a track."""
    step = (stop - start) / max(len(names), 1)
    placed = []
    for index, name in enumerate(names):
        centre = start + step * (index + 0.5)
        track = round((centre - offset) / pitch)
        placed.append((name, offset + track * pitch))
    return placed


def plan_pins(ports, width, height):
    widths = {name: count for name, _, count in ports}
    tracks = widths["det_valid"]

    # outer edge, interleaved by track so both orientations stay balanced
    outer = []
    for t in range(tracks):
        outer.append(f"det_valid[{t}]")
        outer += [f"det_data[{16 * t + i}]" for i in range(16)]
        outer += [f"out_data[{16 * t + i}]" for i in range(16)]
        if t == tracks // 2 - 1:
            outer += ["out_valid", "out_last"]

    side = {n for n in widths if n.startswith("nb_")}
    inner = []
    for name, _, count in ports:
        if name in side or name in ("det_valid", "det_data", "out_valid", "out_last", "out_data"):
            continue
        inner += bits(name, count)
    # clock in the middle of the inner edge
    inner.remove("clk")
    inner.insert(len(inner) // 2, "clk")

    margin = 4.0
    pins = []
    for name, x in spread(outer, margin, width - margin, M5_PITCH, 0.012):
        pins.append((name, "M5", "N", x))
    for name, x in spread(inner, width * 0.25, width * 0.75, M5_PITCH, 0.012):
        pins.append((name, "M5", "S", x))
    low = bits("nb_lo_in", widths["nb_lo_in"]) + bits("nb_lo_out", widths["nb_lo_out"])
    high = bits("nb_hi_in", widths["nb_hi_in"]) + bits("nb_hi_out", widths["nb_hi_out"])
    for name, y in spread(low, 2.0, 4.0, M4_PITCH, 0.012):
        pins.append((name, "M4", "W", y))
    for name, y in spread(high, 2.0, 4.0, M4_PITCH, 0.012):
        pins.append((name, "M4", "E", y))
    return pins


def pin_rect(layer, edge, at, width, height):
    half = 0.012
    if edge == "N":
        return (at - half, height - PIN_DEPTH, at + half, height)
    if edge == "S":
        return (at - half, 0.0, at + half, PIN_DEPTH)
    if edge == "W":
        return (0.0, at - half, PIN_DEPTH, at + half)
    return (width - PIN_DEPTH, at - half, width, at + half)


def supply_straps(height):
    """M6 straps as the slice grid lays them: 0.288 wide, a pair every 4.32 um."""
    straps = {"VDD": [], "VSS": []}
    y = 1.504
    while y + 0.288 + 0.096 + 0.288 < height - 1.0:
        straps["VDD"].append((y, y + 0.288))
        straps["VSS"].append((y + 0.384, y + 0.672))
        y += 4.32
    return straps


def write_lef(path, name, width, height, pins, directions):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y R90 ;"]
    for pin, layer, edge, at in pins:
        x0, y0, x1, y1 = pin_rect(layer, edge, at, width, height)
        lines += [f"  PIN {pin}", f"    DIRECTION {directions[pin].upper()} ;", "    USE SIGNAL ;",
                  "    PORT", f"      LAYER {layer} ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
                  "    END", f"  END {pin}"]
    straps = supply_straps(height)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        for y0, y1 in straps[net]:
            lines.append(f"        RECT 0.000 {y0:.3f} {width:.3f} {y1:.3f} ;")
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    for layer in ("M4", "M5"):
        lines += [f"    LAYER {layer} ;",
                  f"      RECT {OBS_INSET:.3f} {OBS_INSET:.3f} {width - OBS_INSET:.3f} {height - OBS_INSET:.3f} ;"]
    # M6 between the straps, so the top can land on them
    edges = sorted([0.0] + [y for pair in straps["VDD"] + straps["VSS"] for y in pair] + [height])
    lines.append("    LAYER M6 ;")
    for y0, y1 in zip(edges[0::2], edges[1::2]):
        if y1 - y0 > 0.1:
            lines.append(f"      RECT 0.000 {y0 + 0.048:.3f} {width:.3f} {y1 - 0.048:.3f} ;")
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def write_liberty(path, name, corner, width, height, ports):
    scale, volts, temp = CORNERS[corner]
    out = [f"library ({name}_{corner}) {{",
           "  delay_model : table_lookup;", "  time_unit : \"1ps\";", "  voltage_unit : \"1V\";",
           "  current_unit : \"1mA\";", "  pulling_resistance_unit : \"1kohm\";",
           "  leakage_power_unit : \"1pW\";", "  capacitive_load_unit (1,ff);",
           f"  nom_process : 1;", f"  nom_voltage : {volts};", f"  nom_temperature : {temp};",
           f"  voltage_map (VDD, {volts});", "  voltage_map (VSS, 0);",
           "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 10;", "  slew_upper_threshold_pct_rise : 90;",
           "  slew_lower_threshold_pct_fall : 10;", "  slew_upper_threshold_pct_fall : 90;",
           "  lu_table_template (load_table) {", "    variable_1 : total_output_net_capacitance;",
           "    index_1 (\"1, 100\");", "  }"]
    widths = sorted({count for _, _, count in ports if count > 1})
    for count in widths:
        out += [f"  type (bus{count}) {{", "    base_type : array;", "    data_type : bit;",
                f"    bit_width : {count};", f"    bit_from : {count - 1};", "    bit_to : 0;",
                "    downto : true;", "  }"]
    out += [f"  cell ({name}) {{", f"    area : {width * height:.3f};", "    is_macro_cell : true;",
            "    dont_use : true;", "    dont_touch : true;",
            "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
            "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"]

    def delay_table(kind, value):
        return [f"        {kind} (load_table) {{", "          index_1 (\"1, 100\");",
                f"          values (\"{value + DRIVE_PS_PER_FF * 1 * scale:.2f}, "
                f"{value + DRIVE_PS_PER_FF * 100 * scale:.2f}\");", "        }"]

    def check(kind, value):
        return [f"        {kind} (scalar) {{ values (\"{value:.2f}\"); }}"]

    for port, direction, count in ports:
        body = [f"        direction : {direction};", "        related_power_pin : VDD;",
                "        related_ground_pin : VSS;"]
        if port == "clk":
            body += ["        clock : true;", f"        capacitance : {2 * INPUT_CAP_FF:.2f};"]
        elif direction == "input":
            body += [f"        capacitance : {INPUT_CAP_FF:.2f};", "        timing () {",
                     "          related_pin : \"clk\";", "          timing_type : setup_rising;"]
            body += ["  " + line for line in check("rise_constraint", SETUP_PS * scale)]
            body += ["  " + line for line in check("fall_constraint", SETUP_PS * scale)]
            body += ["        }", "        timing () {", "          related_pin : \"clk\";",
                     "          timing_type : hold_rising;"]
            body += ["  " + line for line in check("rise_constraint", HOLD_PS * scale)]
            body += ["  " + line for line in check("fall_constraint", HOLD_PS * scale)]
            body += ["        }"]
        else:
            body += ["        max_capacitance : 100;", "        timing () {", "          related_pin : \"clk\";",
                     "          timing_type : rising_edge;"]
            for kind in ("cell_rise", "cell_fall"):
                body += ["  " + line for line in delay_table(kind, CLOCK_TO_OUTPUT_PS * scale)]
            for kind in ("rise_transition", "fall_transition"):
                body += ["  " + line for line in delay_table(kind, 10.0 * scale)]
            body += ["        }"]
        if count == 1:
            out += [f"    pin ({port}) {{"] + body + ["    }"]
        else:
            out += [f"    bus ({port}) {{", f"      bus_type : bus{count};"] + body + ["    }"]
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name = "src_slice"
    ports = read_ports(args.design, args.libs, name)
    directions = {}
    for port, direction, count in ports:
        for bit in bits(port, count):
            directions[bit] = direction
    pins = plan_pins(ports, args.width, args.height)
    placed = {pin for pin, *_ in pins}
    missing = sorted(set(directions) - placed)
    if missing:
        sys.exit(f"slice_placeholder: no place for {missing}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{name}.lef", name, args.width, args.height, pins, directions)
    for corner in CORNERS:
        write_liberty(out / f"{name}_{corner}.lib", name, corner, args.width, args.height, ports)
    print(f"slice_placeholder: {len(pins)} pins, {args.width} x {args.height} um, in {out}")


if __name__ == "__main__":
    main()
