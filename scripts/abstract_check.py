# ==============================================================================
# abstract_check.py : hand-off LEF and Liberty against the routed layout
# ==============================================================================
#
# python3 scripts/abstract_check.py --design NAME --odb 9_final.odb --views DIR
#         --model-sdc SDC --work DIR [--corners ...] [--only lef|timing]

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_inputs import ANTENNA_KEYWORDS, read_lef_antennas  # noqa: E402

CORNERS = ["slow_1p08V_125C_aged", "typ_1p20V_25C", "fast_1p32V_m40C"]

# The Liberty and the figures both hold five decimals of a nanosecond, so
# values that agree differ by at most 0.01 ps after rounding. Ten times that
# is allowed, so that numerical noise between two timer sessions cannot fail
# a model that agrees.
RESOLUTION_NS = 0.0001

# The LEF gives antenna areas to four decimals of a um2, so a figure that
# agrees with the layout lies within half a unit of the last decimal of it.
# One unit is allowed.
ANTENNA_RESOLUTION_UM2 = 0.0001

# The specification's limit on clock-net transition, the slowest edge that the
# chip may bring to a clock pin
CLOCK_SLEW_NS = 0.4

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--odb", required=True, help="routed database of the level")
parser.add_argument("--views", required=True, help="folder of the LEF, Liberty and SPEF views")
parser.add_argument("--model-sdc", required=True, help="constraints the models were written with")
parser.add_argument("--work", required=True, help="folder for sessions and figures")
parser.add_argument("--corners", nargs="+", default=CORNERS)
parser.add_argument("--only", choices=["lef", "timing"])
parser.add_argument("--macro-lefs", default="", help="LEFs of the SRAMs that the level places")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--sta", default="sta")
arguments = parser.parse_args()

lines = []


def report(ok, what, detail):
    lines.append((ok, f"{'PASS' if ok else 'FAIL'}  {what:40s} {detail}"))
    print(lines[-1][1], flush=True)


def finish():
    failures = sum(1 for ok, _ in lines if not ok)
    verdict = "FAIL" if failures or not lines else "PASS"
    print(f"ABSTRACT {verdict}: {arguments.design}, {len(lines) - failures} of {len(lines)} checks passed")
    sys.exit(1 if verdict == "FAIL" else 0)


def view(suffix):
    return os.path.join(arguments.views, arguments.design + suffix)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

check_lef = arguments.only in (None, "lef")
check_timing = arguments.only in (None, "timing")
needed = [arguments.odb]
if check_lef:
    needed.append(view(".lef"))
if check_timing:
    needed.append(arguments.model_sdc)
    for corner in arguments.corners:
        needed += [view(f"_{corner}.lib"), view(f"_{corner}.spef")]
missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
for path in missing:
    report(False, "input", f"missing or empty {path}")
if missing:
    finish()
os.makedirs(arguments.work, exist_ok=True)


def session(tool, side, corner, figures, extra):
    environment = dict(os.environ, ABSTRACT_SIDE=side, ABSTRACT_CORNER=corner, ABSTRACT_FIGURES=figures,
                       ABSTRACT_ODB=arguments.odb, ABSTRACT_CLOCK_SLEW=str(CLOCK_SLEW_NS), **extra)
    command = [tool, "-no_init", "-exit", "scripts/abstract_check.tcl"]
    if tool == arguments.sta:
        command.insert(2, "-no_splash")
    log = figures.replace(".txt", ".log")
    if os.path.exists(figures):
        os.remove(figures)
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(figures):
        with open(log) as output:
            tail = [line.rstrip() for line in output][-3:]
        report(False, f"{corner} {side} session", f"exit {result.returncode}, see {log}: {' / '.join(tail)}")
        return None
    return figures


# ------------------------------------------------------------------------------
# Layout shapes
# ------------------------------------------------------------------------------

shapes_file = session(arguments.openroad, "shapes", "-", os.path.join(arguments.work, "shapes.txt"), {})
if shapes_file is None:
    finish()
dbu = 1000
die = None
layout_pins = {}
layout_layers = set()
with open(shapes_file) as shapes:
    for line in shapes:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            pin = layout_pins.setdefault(name, {"direction": direction, "use": use, "rects": []})
            pin["rects"].append((layer, *(int(value) for value in fields[5:9])))
        elif fields[0] == "layer":
            layout_layers.add(fields[1])


# ------------------------------------------------------------------------------
# LEF against the layout
# ------------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obstructions": [], "size": None, "origin": (0.0, 0.0)}
    pin = None
    in_macro = in_obstruction = False
    layer = None
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#")[0].strip()
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                in_macro = fields[1] == arguments.design
                macro["name"] = fields[1]
            elif not in_macro:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(fields[1]), float(fields[2]))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(fields[1], {"direction": None, "use": "SIGNAL", "rects": []})
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(fields) == 1:
                in_obstruction = False
            elif keyword == "END" and pin is not None and fields[1] in macro["pins"]:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                rect = (layer, *(float(value) for value in fields[-4:]))
                if in_obstruction:
                    macro["obstructions"].append(rect)
                elif pin is not None:
                    pin["rects"].append(rect)
    return macro


def micron_rect(rect):
    layer, *box = rect
    return (layer, *(round((value - origin) / dbu, 3) for value, origin in zip(box, die[:2] * 2)))


DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "FEEDTHRU": "INOUT"}
USES = {"SIGNAL": "SIGNAL", "CLOCK": "CLOCK", "POWER": "POWER", "GROUND": "GROUND", "RESET": "SIGNAL",
        "SCAN": "SIGNAL", "TIEOFF": "SIGNAL", "ANALOG": "ANALOG"}

if check_lef:
    lef = read_lef(view(".lef"))
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    if lef["size"] is None:
        report(False, "lef outline", f"no MACRO {arguments.design} with a SIZE in {view('.lef')}")
    else:
        same = abs(lef["size"][0] - width) < 0.5 / dbu and abs(lef["size"][1] - height) < 0.5 / dbu
        report(same and lef["origin"] == (0.0, 0.0), "lef outline",
               f"LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um at origin {lef['origin']}, "
               f"layout {width:.3f} x {height:.3f} um")

    names_lef, names_layout = set(lef["pins"]), set(layout_pins)
    report(names_lef == names_layout, "lef pin names",
           f"{len(names_lef)} in the LEF, {len(names_layout)} in the layout"
           + (f", only in the LEF {sorted(names_lef - names_layout)[:5]}" if names_lef - names_layout else "")
           + (f", only in the layout {sorted(names_layout - names_lef)[:5]}" if names_layout - names_lef else ""))

    wrong_direction, wrong_shapes = [], []
    for name in sorted(names_lef & names_layout):
        lef_pin, layout_pin = lef["pins"][name], layout_pins[name]
        lef_use = USES.get(lef_pin["use"], lef_pin["use"])
        if DIRECTIONS.get(lef_pin["direction"]) != layout_pin["direction"] or \
           (lef_use != layout_pin["use"] and {lef_use, layout_pin["use"]} != {"SIGNAL", "CLOCK"}):
            wrong_direction.append(f"{name} {lef_pin['direction']}/{lef_pin['use']} "
                                   f"against {layout_pin['direction']}/{layout_pin['use']}")
        lef_rects = sorted((layer, *(round(value, 3) for value in box)) for layer, *box in lef_pin["rects"])
        layout_rects = sorted(micron_rect(rect) for rect in layout_pin["rects"])
        if lef_rects != layout_rects:
            wrong_shapes.append(f"{name} LEF {lef_rects[:2]} layout {layout_rects[:2]}")
    report(not wrong_direction, "lef pin directions and uses",
           "; ".join(wrong_direction[:3]) or f"{len(names_lef & names_layout)} pins agree")
    report(not wrong_shapes, "lef pin layers and rectangles",
           "; ".join(wrong_shapes[:3]) or
           f"{sum(len(pin['rects']) for pin in layout_pins.values())} rectangles agree")

    # Every layer that holds a shape in the layout must be obstructed, or the
    # top could route across the partition on it.
    obstructed = {layer for layer, *_ in lef["obstructions"]}
    outside = [rect for rect in lef["obstructions"]
               if rect[1] < -1e-3 or rect[2] < -1e-3 or rect[3] > width + 1e-3 or rect[4] > height + 1e-3]
    report(layout_layers <= obstructed and not outside, "lef obstructions",
           f"layers {' '.join(sorted(obstructed))}"
           + (f", layout layers not obstructed {sorted(layout_layers - obstructed)}" if layout_layers - obstructed else "")
           + (f", {len(outside)} rectangles outside the outline" if outside else ""))


    # Antenna figures: recounted on the routed database by the script that
    # wrote them, and read back from the LEF's own statements
    recount = os.path.join(arguments.work, "antenna_figures.txt")
    if os.path.exists(recount):
        os.remove(recount)
    log = os.path.join(arguments.work, "antenna_figures.log")
    with open(log, "w") as output:
        result = subprocess.run([arguments.openroad, "-python", "-exit", "scripts/lef_antenna.py", arguments.odb,
                                 "--figures", recount, "--macro-lefs", arguments.macro_lefs],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(recount):
        with open(log) as output:
            tail = [line.rstrip() for line in output][-2:]
        report(False, "lef antenna figures", f"recount exit {result.returncode}, see {log}: {' / '.join(tail)}")
    else:
        layout_figures = {}
        with open(recount) as table:
            for line in table:
                if not line.startswith("#"):
                    pin, keyword, layer, area = line.split()
                    layout_figures[(pin, keyword, layer)] = float(area)
        lef_figures = {}
        try:
            written = read_lef_antennas(view(".lef")).get(arguments.design, {})
        except ValueError as error:
            written = {}
            report(False, "lef antenna figures", str(error))
        for pin, statements in written.items():
            for keyword in ANTENNA_KEYWORDS:
                for layer, area in statements.get(keyword, {}).items():
                    lef_figures[(pin, keyword, layer)] = area
        differences = []
        largest = (0.0, None)
        for key in sorted(set(layout_figures) | set(lef_figures)):
            lef_area, layout_area = lef_figures.get(key), layout_figures.get(key)
            if lef_area is None or layout_area is None:
                differences.append(f"{' '.join(key)} {'only in the layout' if lef_area is None else 'only in the LEF'}")
                continue
            gap = abs(lef_area - layout_area)
            if largest[1] is None or gap > largest[0]:
                largest = (gap, key)
            if gap > ANTENNA_RESOLUTION_UM2:
                differences.append(f"{' '.join(key)} LEF {lef_area:.4f} layout {layout_area:.4f} um2")
        pins = {pin for pin, _, _ in layout_figures}
        detail = f"{len(layout_figures)} figures of {len(pins)} pins in the layout, {len(lef_figures)} in the LEF"
        if largest[1] is not None:
            detail += (f", largest gap {largest[0]:.5f} um2 at {' '.join(largest[1])} "
                       f"(tolerance {ANTENNA_RESOLUTION_UM2} um2)")
        if differences:
            detail += f"; {len(differences)} differ, for example {'; '.join(differences[:3])}"
        report(bool(layout_figures) and not differences, "lef antenna figures", detail)


# ------------------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------------------

def liberty_groups(path):
    """Groups of a Liberty file as nested (kind, name, attributes, children)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!$]+|[{}();:,]', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        names = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                names.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = (kind, names[0] if names else "", {}, [])
        if tokens[position] == ";":
            position += 1
            return node
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node[2][name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                start = position
                depth = 0
                scan = position + 1
                while True:
                    if tokens[scan] == "(":
                        depth += 1
                    elif tokens[scan] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    scan += 1
                if tokens[scan + 1] == "{":
                    position = start
                    node[3].append(group())
                else:
                    values = [token.strip('"') for token in tokens[start + 2:scan] if token != ","]
                    node[2][name] = values
                    position = scan + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                position += 1
        position += 1
        return node

    return group()


def floats(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def liberty_pins(library):
    pins = {}
    for cell in library[3]:
        if cell[0] != "cell" or cell[1] != arguments.design:
            continue
        for child in cell[3]:
            members = [child] if child[0] == "pin" else [item for item in child[3] if item[0] == "pin"]
            for pin in members:
                pins[pin[1]] = pin
    return pins


def table_at(table, load):
    """Linear interpolation as the timer does it, and a bound on its error."""
    index = floats(table[2]["index_1"])
    values = floats(table[2]["values"])
    if len(index) == 1:
        return values[0], 0.0
    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    low, high = index[segment], index[segment + 1]
    value = values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)
    # Error of linear interpolation on the segment: (h^2 / 8) max|f''|, with
    # f'' from the second divided differences next to the segment
    curvatures = []
    for middle in (segment, segment + 1):
        if 0 < middle < len(index) - 1:
            left = (values[middle] - values[middle - 1]) / (index[middle] - index[middle - 1])
            right = (values[middle + 1] - values[middle]) / (index[middle + 1] - index[middle])
            curvatures.append(abs(right - left) / ((index[middle + 1] - index[middle - 1]) / 2))
    bound = (high - low) ** 2 / 8 * max(curvatures, default=0.0)
    return value, bound


def model_figures(pins, load):
    outputs, latency = {}, {}
    for name, pin in pins.items():
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            tables = {table[0]: table for table in timing[3]}
            if kind == "rising_edge":
                # The timer looks the table up at the pin's own load plus the external one
                total = load + float(pin[2].get("capacitance", 0.0))
                outputs[name] = [table_at(tables[key], total) for key in ("cell_rise", "cell_fall")]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for key, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    latency[f"{kind[:3]}_{edge}"] = floats(tables[key][2]["values"])[0]
    return outputs, latency


# ------------------------------------------------------------------------------
# Timing against the layout
# ------------------------------------------------------------------------------

def read_figures(path):
    figures = {"input": {}, "output": {}}
    with open(path) as text:
        for line in text:
            fields = line.split()
            values = [None if value == "-" else float(value) for value in fields[2:]]
            if fields[0] in ("input", "output"):
                figures[fields[0]][fields[1]] = values
            elif fields[0] in ("latency", "latency_slow_edge"):
                figures[fields[0]] = dict(zip(("min_rise", "max_rise", "min_fall", "max_fall"),
                                              [None if value == "-" else float(value) for value in fields[1:]]))
            else:
                figures[fields[0]] = float(fields[1])
    return figures


def wrapper(path, top):
    """A top that instantiates the model with one port for each of its ports."""
    buses = {}
    for name, pin in layout_pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            buses[base]["bits"].append(bit)
    declarations, connections = [], []
    for base, bus in sorted(buses.items()):
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(bus["direction"], "inout")
        width = f"[{max(bus['bits'])}:{min(bus['bits'])}] " if bus["bits"] else ""
        declarations.append(f"  {kind} {width}{base};")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as netlist:
        netlist.write(f"module {top} ({', '.join(sorted(buses))});\n")
        netlist.write("\n".join(declarations) + "\n")
        netlist.write(f"  {arguments.design} u_model (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def compare(corner, kind, pairs, tolerance_of):
    """pairs: {(port, edge): (model, layout)}; fails on a one-sided arc or a gap above tolerance."""
    one_sided = sorted(f"{port} {edge} ({'model only' if layout is None else 'layout only'})"
                       for (port, edge), (model, layout) in pairs.items()
                       if (model is None) != (layout is None))
    gaps = sorted(((abs(model - layout), tolerance_of(key), key, model, layout)
                   for key, (model, layout) in pairs.items() if None not in (model, layout)),
                  key=lambda item: item[0], reverse=True)
    outside = sorted((item for item in gaps if item[0] > item[1]), key=lambda item: item[1] - item[0])
    detail = f"{len(gaps)} arcs"
    if gaps:
        gap, tolerance, key, _, _ = gaps[0]
        headroom = min(gaps, key=lambda item: item[1] - item[0])
        detail += (f", largest gap {1000 * gap:.1f} ps at {' '.join(key)} (tolerance {1000 * tolerance:.1f} ps), "
                   f"least headroom {1000 * (headroom[1] - headroom[0]):.1f} ps at {' '.join(headroom[2])}")
    if outside:
        detail += "; over: " + "; ".join(f"{' '.join(key)} model {model:.4f} layout {layout:.4f} ns"
                                         for _, _, key, model, layout in outside[:3])
    if one_sided:
        detail += f"; {len(one_sided)} one-sided, for example {', '.join(one_sided[:3])}"
    report(not outside and not one_sided and bool(gaps), f"{corner} {kind}", detail)


def check_corner(corner):
    work = os.path.join(arguments.work, corner)
    os.makedirs(work, exist_ok=True)

    # The models' constraints without port delays, which the sessions set
    sdc = os.path.join(work, "check.sdc")
    with open(arguments.model_sdc) as source, open(sdc, "w") as target:
        for line in source:
            if not re.match(r"\s*set_(input|output)_delay\b", line):
                target.write(line)

    top = f"{arguments.design}_model_top"
    netlist = os.path.join(work, "model_top.v")
    wrapper(netlist, top)
    layout = session(arguments.openroad, "layout", corner, os.path.join(work, "layout.txt"),
                     {"ABSTRACT_SPEF": view(f"_{corner}.spef"), "ABSTRACT_SDC": sdc})
    model = session(arguments.sta, "model", corner, os.path.join(work, "model.txt"),
                    {"ABSTRACT_LIB": view(f"_{corner}.lib"), "ABSTRACT_WRAPPER": netlist,
                     "ABSTRACT_WRAPPER_TOP": top, "ABSTRACT_SDC": sdc})
    if layout is None or model is None:
        return
    layout, model = read_figures(layout), read_figures(model)
    load = layout["load"]
    try:
        tables, clock_tree = model_figures(liberty_pins(liberty_groups(view(f"_{corner}.lib"))), load)
    except (IndexError, KeyError, ValueError) as error:
        report(False, f"{corner} liberty", f"cannot read the tables of {view(f'_{corner}.lib')}: {error!r}")
        return

    # Tolerance of a clock-to-output arc: the interpolation bound of its table
    # at the load, plus the delay that the load adds on the port wire in the
    # layout, which the model's lumped table leaves out, plus the resolution.
    def output_tolerance(key):
        port, edge = key
        index = 0 if edge == "rise" else 1
        interpolation = tables[port][index][1] if port in tables else 0.0
        wire = abs(layout["output"][port][4 + index] or 0.0)
        return interpolation + wire + RESOLUTION_NS

    interpolation_worst = max((bound for arcs in tables.values() for _, bound in arcs), default=0.0)
    wire_worst = max((abs(value) for values in layout["output"].values() for value in values[4:6]
                      if value is not None), default=0.0)
    print(f"      {corner} tolerance  clock-to-output: table interpolation at {1000 * load:.1f} fF "
          f"(worst {1000 * interpolation_worst:.2f} ps) + port wire under that load "
          f"(worst {1000 * wire_worst:.2f} ps) + {1000 * RESOLUTION_NS:.1f} ps rounding; "
          f"setup, hold and clock latency: {1000 * RESOLUTION_NS:.1f} ps rounding")

    index = {"rise": 0, "fall": 1}
    setup, hold, late = {}, {}, {}
    for port in set(layout["input"]) | set(model["input"]):
        layout_values = layout["input"].get(port, [None] * 4)
        model_values = model["input"].get(port, [None] * 4)
        for edge, position in index.items():
            setup[(port, edge)] = (model_values[position], layout_values[position])
            hold[(port, edge)] = (model_values[2 + position], layout_values[2 + position])
    for port in set(layout["output"]) | set(model["output"]):
        layout_values = layout["output"].get(port, [None] * 6)
        model_values = model["output"].get(port, [None] * 6)
        for edge, position in index.items():
            late[(port, edge)] = (model_values[position], layout_values[position])

    compare(corner, "clock-to-output", late, output_tolerance)
    compare(corner, "setup at inputs", setup, lambda key: RESOLUTION_NS)
    compare(corner, "hold at inputs", hold, lambda key: RESOLUTION_NS)

    latency = layout.get("latency", {})
    pairs = {tuple(key.split("_")): (clock_tree.get(key), latency.get(key))
             for key in ("min_rise", "max_rise", "min_fall", "max_fall")}
    compare(corner, "clock latency", pairs, lambda key: RESOLUTION_NS)
    if latency and None not in latency.values():
        slow_edge = layout.get("latency_slow_edge", {})
        print(f"      {corner} clock pin: insertion {latency['min_rise']:.3f} to {latency['max_rise']:.3f} ns "
              f"over {int(layout.get('sinks', 0))} sinks in the layout, model "
              f"{clock_tree.get('min_rise', math.nan):.3f} to {clock_tree.get('max_rise', math.nan):.3f} ns; "
              f"with a {1000 * CLOCK_SLEW_NS:.0f} ps edge at the pin the layout gives "
              f"{slow_edge.get('min_rise', math.nan):.3f} to {slow_edge.get('max_rise', math.nan):.3f} ns")

    # The model keeps one clock-to-output value, the late one, which the top
    # also uses for hold. How far the early arrival lies below it is shown.
    gaps = [(values[position] - values[2 + position], port)
            for port, values in layout["output"].items()
            for position in (0, 1) if values[position] is not None and values[2 + position] is not None]
    if gaps:
        gap, port = max(gaps)
        print(f"      {corner} early clock-to-output in the layout lies up to {1000 * gap:.1f} ps below the "
              f"late one ({port}), which the model gives for both")


if check_timing:
    for corner in arguments.corners:
        check_corner(corner)

finish()
