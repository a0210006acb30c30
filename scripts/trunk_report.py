# ==============================================================================
# trunk_report.py : clock trunk layers, widths and spacing
# ==============================================================================
#
# openroad -python -exit scripts/trunk_report.py DATABASE --port PORT [--port PORT ...]
#                        [--route-log LOG ...] [--rule-only]
#
# Walks the clock tree of each named port through buffers and clock gates and
# checks every trunk net, a net whose loads are all tree buffers or the clock
# pins of hardened partitions (--blocks), for the
# trunk rule (Metal4 and Metal5 at double width and spacing) and, unless
# --rule-only, for its routed shapes. Exits 1 when any trunk of any port has
# an exception.

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--port", action="append", default=[],
                    help="clock port whose tree is checked; give every clock port of the level")
parser.add_argument("--layers", default="Metal4,Metal5")
parser.add_argument("--buffers", default=r"sg13g2_(buf|inv)_\d+")
parser.add_argument("--gates", default=r"sg13g2_s?lgcp_\d+")
parser.add_argument("--blocks", default=r"tdl_path",
                    help="hardened blocks whose clock pin ends a trunk of this level")
parser.add_argument("--access", type=float, default=3.0,
                    help="reach of a pin's via stack on other layers (um)")
parser.add_argument("--rule-only", action="store_true",
                    help="check the rule alone, before routing")
parser.add_argument("--route-log", action="append", default=[],
                    help="global route log whose dropped rules (GRT-0273) count")
arguments = parser.parse_args()


def stop(message):
    print(f"TRUNK-ERROR: {message}")
    sys.exit(2)


if not os.path.isfile(arguments.database):
    stop(f"no database {arguments.database}")
db = odb.dbDatabase.create()
if odb.read_db(db, arguments.database) is None:
    stop(f"cannot read {arguments.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
buffer_pattern = re.compile(arguments.buffers)
gate_pattern = re.compile(arguments.gates)
block_pattern = re.compile(arguments.blocks)
trunk_layers = arguments.layers.split(",")


def um(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

def is_buffer(inst):
    return buffer_pattern.fullmatch(inst.getMaster().getName()) is not None


def is_gate(inst):
    return gate_pattern.fullmatch(inst.getMaster().getName()) is not None


def is_block(inst):
    return block_pattern.fullmatch(inst.getMaster().getName()) is not None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def tree_trunks(name):
    """Trunk nets below one clock port, as (level, net), root first."""
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        stop(f"no clock port {name} in {arguments.database}")
    # Levels from the port, through buffers and clock gates
    levels = {}
    front = [port.getNet()]
    level = 0
    while front:
        following = []
        for net in front:
            if net.getName() in levels:
                continue
            levels[net.getName()] = level
            for iterm in loads(net):
                inst = iterm.getInst()
                if is_buffer(inst) or (is_gate(inst) and iterm.getMTerm().getName() == "CLK"):
                    after = output_net(inst)
                    if after is not None:
                        following.append(after)
        front = following
        level += 1
    # A trunk drives tree buffers only, so it ends at the last buffer level
    # above the leaf clusters. At the top a trunk also runs down to each
    # partition's clock pin, above the partition's own leaf clusters.
    found = []
    for net_name, level in levels.items():
        net = block.findNet(net_name)
        net_loads = loads(net)
        if net_loads and all(is_buffer(iterm.getInst()) or is_block(iterm.getInst())
                             for iterm in net_loads):
            found.append((level, net))
    found.sort(key=lambda item: (item[0], item[1].getName()))
    if not found:
        stop(f"no clock trunk below {name}: is the tree built?")
    return found


if not arguments.port:
    stop("no clock port given: name every clock port of the level with --port")
if len(set(arguments.port)) != len(arguments.port):
    stop(f"a clock port is named twice: {' '.join(arguments.port)}")
trees = [(name, tree_trunks(name)) for name in arguments.port]
owner = {}
for name, trunks in trees:
    for _, net in trunks:
        if net.getName() in owner:
            stop(f"trunk {net.getName()} lies below both {owner[net.getName()]} and {name}")
        owner[net.getName()] = name

# ------------------------------------------------------------------------------
# Rule
# ------------------------------------------------------------------------------

minimum = {}
for name in trunk_layers:
    layer = tech.findLayer(name)
    if layer is None:
        stop(f"no layer {name} in the technology")
    minimum[name] = (layer.getWidth(), layer.getSpacing())
    if minimum[name][1] <= 0:
        stop(f"{name} has no minimum spacing in the technology")


def rule_figures(net):
    rule = net.getNonDefaultRule()
    if rule is None:
        return None, {}
    figures = {}
    for name in trunk_layers:
        layer_rule = rule.getLayerRule(tech.findLayer(name))
        if layer_rule is not None:
            figures[name] = (layer_rule.getWidth(), layer_rule.getSpacing())
    return rule.getName(), figures


# The global router drops the rule of a congested net (GRT-0273) but leaves
# it on the net in the database, so only its log tells.
dropped = set()
for log in arguments.route_log:
    if not os.path.isfile(log):
        stop(f"no route log {log}")
    with open(log) as lines:
        for line in lines:
            found = re.search(r"GRT-0273\].*for net: (\S+)", line)
            if found:
                dropped.add(found.group(1))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes.append(bterm.getBBox())
    return boxes


# A shape off the trunk layers is a pin's via stack only if it lies within
# reach of that pin: one gcell for guides, a few microns for wires.
def at_pin(box, boxes, reach):
    for pin in boxes:
        if (box.xMin() >= pin.xMin() - reach and box.xMax() <= pin.xMax() + reach
                and box.yMin() >= pin.yMin() - reach and box.yMax() <= pin.yMax() + reach):
            return True
    return False


def gcell_size():
    grid = block.getGCellGrid()
    if grid is None:
        return None
    steps = [b - a for a, b in zip(grid.getGridX(), grid.getGridX()[1:])]
    steps += [b - a for a, b in zip(grid.getGridY(), grid.getGridY()[1:])]
    return max(steps) if steps else None


def guide_shapes(net):
    return [(guide.getLayer().getName(), guide.getBox()) for guide in net.getGuides()]


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            width = layer.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT
                          else decoder.getPoint_ext()[:2])
            if last is not None and layer is not None and point != last:
                x0, y0 = last
                x1, y1 = point
                shapes.append((layer.getName(),
                               odb.Rect(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
                               width))
            last = point
    return shapes


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

wire_reach = int(arguments.access * dbu)
guide_reach = gcell_size()
routed_by = set()


def judge(level, net):
    """Prints the net's row and returns its list of problems."""
    problems = []
    rule_name, figures = rule_figures(net)
    if rule_name is None:
        problems.append("no non-default rule")
    dropped_here = rule_name is not None and net.getName() in dropped
    columns = []
    for name in trunk_layers:
        width, spacing = minimum[name]
        if name not in figures:
            columns.append(f"{'-':>12}")
            if rule_name is not None:
                problems.append(f"rule has no {name} entry")
            continue
        rule_width, rule_spacing = figures[name]
        columns.append(f"{um(rule_width):>5.2f}/{um(rule_spacing):<6.2f}")
        if rule_width < 2 * width or rule_spacing < 2 * spacing:
            problems.append(f"{name} rule below double width and spacing")

    lengths = {}
    if arguments.rule_only:
        routed = "not checked"
    else:
        wires = wire_shapes(net)
        reach = wire_reach
        if wires:
            routed_by.add("wires")
            shapes = [(layer, box) for layer, box, _ in wires]
            for layer, box, width in wires:
                if layer in trunk_layers and width is not None and width < 2 * minimum[layer][0]:
                    problems.append(f"{layer} wire {um(width):.2f} um wide")
                    break
        else:
            shapes = guide_shapes(net)
            reach = guide_reach
            if shapes:
                routed_by.add("guides")
                if reach is None:
                    stop("guides without a gcell grid")
        if not shapes:
            problems.append("no guides or wires")
        # A rule that the global router dropped counts against guides; a
        # routed wire is judged by its own widths and layers, since the
        # detailed router reads the rule from the net.
        if dropped_here and not wires:
            problems.append("rule dropped by the global router")
        boxes = pin_boxes(net)
        stray = {}
        for layer, box in shapes:
            span = max(box.dx(), box.dy())
            lengths[layer] = lengths.get(layer, 0) + span
            if layer not in trunk_layers and not at_pin(box, boxes, reach):
                stray[layer] = stray.get(layer, 0) + span
        for layer, length in sorted(stray.items()):
            problems.append(f"{um(length):.0f} um on {layer} away from its pins")
        routed = " ".join(f"{layer} {um(length):.0f}" for layer, length in sorted(lengths.items())) or "-"

    verdict = "ok" if not problems else "; ".join(sorted(set(problems)))
    if dropped_here and not problems:
        verdict = "ok (rule dropped at global route, routed with it)"
    elif dropped_here and arguments.rule_only:
        problems.append("rule dropped by the global router")
        verdict = "; ".join(sorted(set(problems)))
    print(f"{level:>5}  {net.getName():<44} {len(loads(net)):>5}  {rule_name or '-':<12} "
          + "  ".join(columns) + f"  {routed:<34} {verdict}")
    return problems


print(f"Clock trunks of {block.getName()} below ports {', '.join(arguments.port)}, "
      f"minimum width and spacing: " +
      ", ".join(f"{name} {um(width):.2f}/{um(spacing):.2f} um" for name, (width, spacing) in minimum.items()))

counts = []
for port_name, trunks in trees:
    print()
    print(f"Port {port_name}")
    print(f"{'Level':>5}  {'Net':<44} {'Loads':>5}  {'Rule':<12} "
          + "  ".join(f"{name + ' w/s':>12}" for name in trunk_layers)
          + f"  {'Routed on':<34} Verdict")
    failed = sum(1 for level, net in trunks if judge(level, net))
    counts.append((port_name, len(trunks), failed))

print()
checked = "rule only, routing not checked" if arguments.rule_only else \
    f"rule and routing from {' and '.join(sorted(routed_by)) or 'nothing'}"
for port_name, total, failed in counts:
    print(f"port {port_name}: {total} trunk nets, {failed} with exceptions")
all_trunks = sum(total for _, total, _ in counts)
all_failed = sum(failed for _, _, failed in counts)
print(f"{all_trunks} trunk nets, {all_failed} with exceptions, ports {' '.join(arguments.port)} ({checked})")

# Leave without the interpreter's clean-up, which prints a SWIG warning for
# every guide box read
sys.stdout.flush()
os._exit(1 if all_failed else 0)
