# ==============================================================================
# lef_antenna.py : antenna figures of a level's pins, into its LEF
# ==============================================================================

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_inputs import read_block, read_lef_antennas  # noqa: E402

parser = argparse.ArgumentParser(description="Antenna figures of every signal pin of a routed level")
parser.add_argument("database", help="routed database of the level")
parser.add_argument("--lef", action="append", default=[], help="LEF of the level to write the figures into")
parser.add_argument("--figures", help="table of the figures, for the abstract check")
parser.add_argument("--macro-lefs", default="", help="LEFs of the SRAMs and partitions that the level places")
arguments = parser.parse_args()

# Figures are written to four decimals of a um2
DECIMALS = 4

# Below this much diffusion the kit's cumulative limit stays at 200
# (ANTENNACUMDIFFAREARATIO PWL, first knee)
DIFFUSION_KNEE_UM2 = 0.16

# A wire entry's opcode under the mask 0x1F; 14 is a patch (RECT)
OPCODE_MASK = 0x1F
RECT_OPCODE = 14


def stop(message):
    print(f"LEF-ANTENNA-ERROR: {message}")
    sys.stdout.flush()
    os._exit(1)


block = read_block(arguments.database)
if isinstance(block, str):
    stop(block)
design = block.getName()
tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()

macro_figures = {}
for path in arguments.macro_lefs.split():
    if not os.path.isfile(path):
        stop(f"no LEF {path}")
    macro_figures.update(read_lef_antennas(path))


# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

def union_area(rects):
    """Area covered by a set of rectangles, in dbu2, overlaps counted once"""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_rects(via, x, y):
    """Layer and rectangle of every box of a via placed at (x, y)"""
    return [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes()]


def wire_shapes(net):
    """Every routed shape of a net as (layer, rectangle): segments at their
    rule's width, via metal and cuts, and the router's patches"""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes

    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes += via_rects(via, x, y)
            else:
                shapes.append((shape.getTechLayer(), box_rect(shape)))

    # The path iterator leaves out the router's patches (RECT entries). Each
    # is given relative to the last point of its path, and its four values
    # are the data of its entry and of the three operands that follow it.
    rect_entries = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.RECT:
            if patches >= len(rect_entries) or point is None:
                stop(f"net {net.getName()}: a patch that the wire's entries do not place")
            index = rect_entries[patches]
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((decoder.getLayer(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
            patches += 1
    if patches != len(rect_entries):
        stop(f"net {net.getName()}: {len(rect_entries)} patches in the wire, {patches} decoded")
    return shapes


def joined_by(shapes, start, members, top_number):
    """Which of the members (lists of shape indexes) join the start shapes
    through the shapes on layers up to top_number alone. Shapes join where they
    touch on one layer, or on adjacent layers (a cut and the metal below or
    above it)."""
    usable = [index for index, (layer, _) in enumerate(shapes) if layer.getNumber() <= top_number]
    parent = {index: index for index in usable}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for position, first in enumerate(usable):
        layer_a, a = shapes[first]
        for second in usable[position + 1:]:
            layer_b, b = shapes[second]
            if abs(layer_a.getNumber() - layer_b.getNumber()) > 1:
                continue
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                parent[root(first)] = root(second)
    reached = {root(index) for index in start if index in parent}
    return [any(index in parent and root(index) in reached for index in member) for member in members]


# ------------------------------------------------------------------------------
# Gates and diffusion of the cells on a net
# ------------------------------------------------------------------------------

def largest(entries):
    """The largest of an mterm's (area, layer) entries, as the router reads it"""
    return max((area for area, _ in entries), default=0.0)


def cell_areas(mterm):
    gate = 0.0
    if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
        gate = largest(mterm.getDefaultAntennaModel().getGateArea())
    return gate, largest(mterm.getDiffArea())


def macro_areas(iterm):
    """Gate, diffusion and own metal of a macro pin, from the macro's LEF. The
    database holds the same gate and diffusion, read from that LEF when the
    level was built; a difference means the level was built on other figures."""
    mterm = iterm.getMTerm()
    master = mterm.getMaster().getName()
    if master not in macro_figures or mterm.getName() not in macro_figures[master]:
        stop(f"{iterm.getInst().getName()}/{mterm.getName()}: no pin {mterm.getName()} of {master} "
             f"in the macro LEFs ({arguments.macro_lefs or 'none given'})")
    figures = macro_figures[master][mterm.getName()]
    for keyword in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
        for layer in figures.get(keyword, {}):
            if tech.findLayer(layer) is None:
                stop(f"{master}/{mterm.getName()}: {keyword} on layer '{layer}', which the technology lacks")
    gate = max(figures.get("ANTENNAGATEAREA", {"-": 0.0}).values())
    diff = max(figures.get("ANTENNADIFFAREA", {"-": 0.0}).values())
    built_gate, built_diff = cell_areas(mterm)
    if abs(gate - built_gate) > 1e-4 or abs(diff - built_diff) > 1e-4:
        stop(f"{master}/{mterm.getName()}: gate {gate:.4f} and diffusion {diff:.4f} um2 in its LEF, "
             f"{built_gate:.4f} and {built_diff:.4f} um2 in {arguments.database}; "
             f"the level was built on another LEF of {master}")
    return gate, diff, figures.get("ANTENNAPARTIALMETALAREA", {}), figures.get("ANTENNAPARTIALCUTAREA", {})


# ------------------------------------------------------------------------------
# Figures of each signal pin
# ------------------------------------------------------------------------------

# Each pin gets the whole net's metal on each layer inside the level, not
# only the part that joins the pin up to that layer. The level above must add
# it to its own wire on that layer for every gate behind the pin. Every gate
# on the net counts, wherever it joins. Diffusion counts only where it joins
# the pin through the pin's own layer and those below it, because the level
# above credits it from the pin's layer on.
def pin_figures(bterm):
    net = bterm.getNet()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        stop(f"pin {bterm.getName()} has no shape")
    pin_layer = boxes[0].getTechLayer()
    figures = {"pin": bterm.getName(), "direction": bterm.getIoType(), "layer": pin_layer.getName(),
               "gate": 0.0, "diff": 0.0, "diff_above": 0.0, "metal": {}, "cut": {}}
    if net is None:
        return figures

    shapes = wire_shapes(net)
    if not shapes and len(net.getITerms()) > 0:
        stop(f"net {net.getName()} of pin {bterm.getName()} is not routed")
    start = range(len(shapes), len(shapes) + len(boxes))
    shapes += [(box.getTechLayer(), box_rect(box)) for box in boxes]
    for other in net.getBTerms():
        if other != bterm:
            shapes += [(box.getTechLayer(), box_rect(box)) for bpin in other.getBPins() for box in bpin.getBoxes()]

    macro_metal = {}
    cells = []
    for iterm in net.getITerms():
        macro = iterm.getInst().getMaster().isBlock()
        if macro:
            gate, diff, metal, cut = macro_areas(iterm)
            for layer, area in list(metal.items()) + list(cut.items()):
                macro_metal[layer] = macro_metal.get(layer, 0.0) + area
        else:
            gate, diff = cell_areas(iterm.getMTerm())
        first = len(shapes)
        shapes += [(layer, box_rect(rect)) for layer, rect in iterm.getGeometries()]
        cells.append((gate, diff, list(range(first, len(shapes))), macro))

    joined = joined_by(shapes, start, [cell[2] for cell in cells], pin_layer.getNumber())
    for (gate, diff, _, _), early in zip(cells, joined):
        figures["gate"] += gate
        figures["diff" if early else "diff_above"] += diff

    # A macro pin's own metal is given by its LEF, so its shapes are left out
    macro_shapes = {index for _, _, member, macro in cells if macro for index in member}
    by_layer = {}
    for index, (layer, rect) in enumerate(shapes):
        if index not in macro_shapes:
            by_layer.setdefault(layer.getName(), []).append(rect)
    for name in sorted(set(by_layer) | set(macro_metal), key=lambda name: tech.findLayer(name).getNumber()):
        kind = "cut" if tech.findLayer(name).getType() == "CUT" else "metal"
        area = union_area(by_layer.get(name, [])) / dbu / dbu + macro_metal.get(name, 0.0)
        if area > 0:
            figures[kind][name] = area
    return figures


pins = []
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins.append(pin_figures(bterm))

for figures in pins:
    if figures["direction"] == "INPUT" and figures["gate"] == 0:
        stop(f"input {figures['pin']} reaches no gate")
    if figures["diff_above"] > 0:
        print(f"lef_antenna: {figures['pin']}: {figures['diff_above']:.4f} um2 of diffusion joins above "
              f"{figures['layer']} and is not written")


def statements(figures):
    """The pin's LEF statements, as (keyword, area, layer)"""
    lines = [("ANTENNAPARTIALMETALAREA", area, layer) for layer, area in figures["metal"].items()]
    lines += [("ANTENNAPARTIALCUTAREA", area, layer) for layer, area in figures["cut"].items()]
    if figures["diff"] > 0:
        lines.append(("ANTENNADIFFAREA", figures["diff"], figures["layer"]))
    if figures["gate"] > 0:
        lines.append(("ANTENNAGATEAREA", figures["gate"], figures["layer"]))
    return lines


def own_ratio(figures):
    """Cumulative ratio that the pin's own metal gives the gates behind it"""
    if figures["gate"] == 0:
        return 0.0
    return sum(figures["metal"].values()) / figures["gate"]


# ------------------------------------------------------------------------------
# Table for the abstract check
# ------------------------------------------------------------------------------

if arguments.figures:
    with open(arguments.figures, "w") as table:
        table.write(f"# Generated by scripts/lef_antenna.py from {arguments.database}: pin, LEF keyword, layer, um2\n")
        for figures in pins:
            for keyword, area, layer in statements(figures):
                table.write(f"{figures['pin']} {keyword} {layer} {area:.6f}\n")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def write_lef(path):
    if not os.path.isfile(path):
        stop(f"no LEF {path}")
    by_pin = {figures["pin"]: figures for figures in pins}
    written = set()
    result = []
    in_macro = False
    pin = None
    with open(path) as lef:
        lines = lef.read().split("\n")
    for line in lines:
        fields = line.replace(";", " ").split()
        keyword = fields[0] if fields else ""
        if keyword == "MACRO":
            in_macro = fields[1] == design
        elif in_macro and keyword == "PIN":
            pin = by_pin.get(fields[1])
        elif in_macro and keyword == "END" and len(fields) == 2 and pin is not None and fields[1] == pin["pin"]:
            pin = None
        elif pin is not None and keyword.startswith("ANTENNA"):
            continue
        elif pin is not None and keyword == "PORT" and pin["pin"] not in written:
            indent = line[:len(line) - len(line.lstrip())]
            for name, area, layer in statements(pin):
                if name == "ANTENNAGATEAREA":
                    result.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                    result.append(f"{indent}  {name} {area:.{DECIMALS}f} LAYER {layer} ;")
                else:
                    result.append(f"{indent}{name} {area:.{DECIMALS}f} LAYER {layer} ;")
            written.add(pin["pin"])
        result.append(line)
    missing = sorted(set(by_pin) - written)
    if missing:
        stop(f"{len(missing)} signal pins of {design} without a PORT in {path}, for example {missing[:3]}")
    with open(path, "w") as lef:
        lef.write("\n".join(result))
    print(f"lef_antenna: figures of {len(written)} pins written into {path}")


for path in arguments.lef:
    write_lef(path)

inputs = [figures for figures in pins if figures["direction"] == "INPUT"]
outputs = [figures for figures in pins if figures["direction"] == "OUTPUT"]
highest = max(inputs, key=own_ratio, default=None)
print(f"lef_antenna: {design}: {len(inputs)} inputs, gate area "
      f"{min((f['gate'] for f in inputs), default=0):.4f} to {max((f['gate'] for f in inputs), default=0):.4f} um2, "
      f"{sum(1 for f in inputs if f['diff'] >= DIFFUSION_KNEE_UM2)} with diffusion; "
      f"{len(outputs)} outputs, diffusion {min((f['diff'] for f in outputs), default=0):.4f} to "
      f"{max((f['diff'] for f in outputs), default=0):.4f} um2")
if highest is not None:
    print(f"lef_antenna: {design}: highest own ratio on an input {own_ratio(highest):.1f} ({highest['pin']}, "
          f"{sum(highest['metal'].values()):.4f} um2 of metal on {highest['gate']:.4f} um2 of gate)")
sys.stdout.flush()
os._exit(0)
