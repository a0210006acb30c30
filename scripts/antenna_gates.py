# ==============================================================================
# antenna_gates.py : flagged gates of an antenna count, by pin
# ==============================================================================
#
# python3 scripts/antenna_gates.py --work DIR [--def FILE --gates FILE]
#
# Reads what scripts/antenna_strict.py left in DIR (its summary and its
# report) and names, for each flagged gate shape, the instance and the input
# pin that the gate belongs to in the routed DEF. Every item of the report
# must be read in full and the count must match the summary, or the script
# fails. Without --def it only reads and checks the report.

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--def", dest="def_path")
parser.add_argument("--gates")
arguments = parser.parse_args()


def stop(message):
    print(f"ANTENNA-GATES-ERROR: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Summary and report
# ------------------------------------------------------------------------------

summary_path = os.path.join(arguments.work, "antenna_strict.txt")
report_path = os.path.join(arguments.work, "antenna_strict.lyrdb")
if not os.path.isfile(summary_path):
    stop(f"the count wrote no summary {summary_path}")
with open(summary_path) as handle:
    verdict = handle.read().strip().splitlines()[-1:]
match = re.match(r"^(PASS|FAIL)  antenna-strict: (?:no gate shape flagged|(\d+) gate shapes flagged)$",
                 verdict[0] if verdict else "")
if not match or (match.group(1) == "FAIL") != (match.group(2) is not None):
    stop(f"the summary {summary_path} ends without a verdict")
expected = int(match.group(2) or 0)

try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    stop(f"unreadable report {report_path}: {error}")
items = root.find("items")
if root.tag != "report-database" or items is None:
    stop(f"{report_path} has no items section")

SHAPE = re.compile(r"^(polygon|box):\s*(\(.*\))$")
RATIO = re.compile(r"^\[#(\w+)\]\s*float:\s*(\S+)$")
# Metal and via ratios of a gate; a diode beside the gate mends both
GATE_RULE = re.compile(r"^Ant\.[bd]_\w+$")

gates = {}
for index, item in enumerate(items, 1):
    if item.tag != "item":
        stop(f"element {index} of the items section is a {item.tag}")
    category = (item.findtext("category") or "").strip().strip("'")
    cell = (item.findtext("cell") or "").strip().strip("'")
    values = item.find("values")
    if not category or not cell or values is None:
        stop(f"item {index} has no category, cell or values")
    if not GATE_RULE.match(category):
        stop(f"item {index} is in {category}, not a gate's metal or via ratio")
    shapes = []
    ratios = {}
    for value in values:
        text = (value.text or "").strip()
        shape = SHAPE.match(text)
        ratio = RATIO.match(text)
        if shape:
            try:
                polygon = (db.DPolygon if shape.group(1) == "polygon" else db.DBox).from_s(shape.group(2))
            except RuntimeError:
                polygon = db.DBox()
            if polygon.area() <= 0:
                stop(f"item {index} ({category}) has an unreadable shape {text!r}")
            shapes.append(polygon if isinstance(polygon, db.DPolygon) else db.DPolygon(polygon))
        elif ratio:
            try:
                ratios[ratio.group(1)] = float(ratio.group(2))
            except ValueError:
                stop(f"item {index} ({category}) has a ratio that is not a number: {text!r}")
            if not math.isfinite(ratios[ratio.group(1)]):
                stop(f"item {index} ({category}) has a ratio that is not finite: {text!r}")
        else:
            stop(f"item {index} ({category}) has a value that is not read: {text!r}")
    if len(shapes) != 1:
        stop(f"item {index} ({category}) has {len(shapes)} gate shapes, not one")
    cumulative = [value for name, value in ratios.items() if name.startswith("sum_")]
    if not cumulative:
        stop(f"item {index} ({category}) has no cumulative ratio")
    key = (cell, str(shapes[0]))
    entry = gates.setdefault(key, {"shape": shapes[0], "ratio": 0.0, "categories": set()})
    entry["ratio"] = max(entry["ratio"], max(cumulative))
    entry["categories"].add(category)

if len(gates) != expected:
    stop(f"{report_path} holds {len(gates)} gate shapes, its summary {expected}")
print(f"antenna-gates: {len(gates)} gate shapes read from {report_path}")
if not arguments.def_path:
    sys.exit(0)
if not arguments.gates:
    stop("--def needs --gates")

# ------------------------------------------------------------------------------
# Gates to pins
# ------------------------------------------------------------------------------

from stream import routed_layout  # noqa: E402

INSTANCE = "instance"
layout, top = routed_layout(arguments.def_path, instance_names=INSTANCE)
design = top.name
partitions = os.environ.get("BLOCK_MASTER", "").split()


def layer(number, datatype=0):
    index = layout.find_layer(number, datatype)
    return index if index is not None else layout.layer(number, datatype)


ACTIV, GATPOLY, CONT = layer(1), layer(5), layer(6)
METALS = [layer(8), layer(10), layer(30)]
VIAS = [layer(19), layer(29)]
# Pin labels of the kit's cells and SRAMs lie on each metal's text purpose
LABELS = [layer(8, 25), layer(10, 25), layer(30, 25)]


def pins_of_gate(master, point, window):
    """Labels of the master that its gate at point reaches through Metal3,
    within a window of the master (the extractor takes no clipped iterator,
    so a window is a clipped copy of the cell)"""
    clipped = window != master.bbox()
    cell = layout.cell(layout.clip(master.cell_index(), window)) if clipped else master
    names = trace_labels(cell, point)
    if clipped:
        layout.prune_cell(cell.cell_index(), -1)
    return names


def trace_labels(cell, point):
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    activ = netlist.make_layer(ACTIV, "activ")
    poly = netlist.make_layer(GATPOLY, "poly")
    cont = netlist.make_layer(CONT, "cont")
    metals = [netlist.make_layer(index, f"metal{number}") for number, index in enumerate(METALS, 1)]
    vias = [netlist.make_layer(index, f"via{number}") for number, index in enumerate(VIAS, 1)]
    gate = activ & poly
    field = poly - activ
    netlist.register(gate, "gate")
    netlist.register(field, "field")
    for region in (gate, field, cont):
        netlist.connect(region)
    netlist.connect(gate, field)
    netlist.connect(gate, cont)
    netlist.connect(field, cont)
    netlist.connect(cont, metals[0])
    for lower, via, upper in zip(metals, vias, metals[1:]):
        netlist.connect(lower, via)
        netlist.connect(via, upper)
    for metal in metals:
        netlist.connect(metal)
    netlist.extract_netlist()
    net = netlist.probe_net(gate, point)
    if net is None:
        return None
    names = set()
    for metal, label in zip(metals, LABELS):
        wire = netlist.shapes_of_net(net, metal, True)
        for text in shapes_of_labels(cell, label):
            spot = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            if not (wire & spot).is_empty():
                names.add(re.sub(r"<(\d+)>", r"[\1]", text.string))
    return names


# Pins are labelled in the cell itself; its subcells hold labels of inner nets
def shapes_of_labels(cell, label):
    labels = []
    iterator = db.RecursiveShapeIterator(layout, cell, label)
    iterator.max_depth = 0
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            labels.append(shape.text.transformed(iterator.trans()))
        iterator.next()
    return labels


def inside_point(polygon):
    """A point inside the gate shape, in database units"""
    shape = polygon.to_itype(layout.dbu)
    for part in shape.decompose_trapezoids():
        box = part.bbox()
        if box.width() > 0 and box.height() > 0:
            return box.center()
    stop(f"gate shape {polygon} has no inside")


found = {}
for (cell, _), entry in sorted(gates.items(), key=lambda pair: -pair[1]["ratio"]):
    where = entry["shape"].bbox().center()
    if cell != design:
        stop(f"gate at {where} lies in cell {cell}, which this level cannot mend")
    point = inside_point(entry["shape"])
    owners = []
    for instance in top.each_overlapping_inst(db.Box(point, point).enlarged(1)):
        master = layout.cell(instance.cell_index)
        local = instance.cplx_trans.inverted() * point
        probe = db.Region(db.Box(local, local).enlarged(1))
        gate = db.Region(db.RecursiveShapeIterator(layout, master, ACTIV, probe.bbox())) & \
            db.Region(db.RecursiveShapeIterator(layout, master, GATPOLY, probe.bbox())) & probe
        if not gate.is_empty():
            owners.append((instance, master, local))
    if len(owners) != 1:
        stop(f"gate at {where} lies in {len(owners)} placed cells, not one")
    instance, master, local = owners[0]
    name = instance.property(INSTANCE)
    if not name:
        stop(f"the cell {master.name} over the gate at {where} has no instance name")
    if master.name in partitions:
        stop(f"gate at {where} lies inside partition {name}, which its own run must mend")

    # A small cell is traced whole, an SRAM first round the gate
    names = None
    for reach in (150, None):
        window = master.bbox() if reach is None else \
            db.Box(local, local).enlarged(int(reach / layout.dbu)) & master.bbox()
        names = pins_of_gate(master, db.DPoint(local.x * layout.dbu, local.y * layout.dbu), window)
        if names or window == master.bbox():
            break
    if not names:
        stop(f"gate at {where} in {name} ({master.name}) reaches no pin of its cell")
    if len(names) > 1:
        stop(f"gate at {where} in {name} ({master.name}) reaches pins {sorted(names)}")
    pin = names.pop()
    key = (name, pin)
    found[key] = max(found.get(key, 0.0), entry["ratio"])
    print(f"  gate at ({where.x:.2f}, {where.y:.2f}): {name}/{pin} ({master.name}), ratio {entry['ratio']:.1f}, "
          f"{', '.join(sorted(entry['categories']))}")

with open(arguments.gates, "w") as handle:
    for (name, pin), ratio in sorted(found.items()):
        handle.write(f"{name} {pin} {ratio:.1f}\n")
print(f"antenna-gates: {len(found)} pins written to {arguments.gates}")
