# ==============================================================================
# damage_trunk.py : a routed database with one clock trunk broken
# ==============================================================================
#
# openroad -python -exit tests/trunks/damage_trunk.py IN.odb OUT.odb --port PORT
#                        --damage metal3|width
#
# Bad input for the trunk check (make test-checks). Below the given clock
# port, the trunk net (every load a tree buffer) with the longest routed
# Metal4 or Metal5 segment gets one more segment of 20 um over that
# segment's middle:
#   metal3  on Metal3, away from the net's pins
#   width   on the segment's own layer at the layer's minimum width
# The damaged database is written to OUT.odb and the net's name printed.

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--port", required=True)
parser.add_argument("--damage", required=True, choices=["metal3", "width"])
parser.add_argument("--length", type=float, default=20.0, help="length of the added segment (um)")
arguments = parser.parse_args()


def stop(message):
    print(f"DAMAGE-ERROR: {message}")
    sys.stdout.flush()
    os._exit(2)


db = odb.dbDatabase.create()
if not os.path.isfile(arguments.database) or odb.read_db(db, arguments.database) is None:
    stop(f"cannot read {arguments.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
buffer = re.compile(r"sg13g2_(buf|inv)_\d+")

port = block.findBTerm(arguments.port)
if port is None or port.getNet() is None:
    stop(f"no port {arguments.port}")

# Nets of the tree, through buffers only: the trunks lie above the gates
nets = []
seen = set()
front = [port.getNet()]
while front:
    net = front.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    nets.append(net)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and buffer.fullmatch(inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    front.append(out.getNet())


def segments(net):
    """Straight routed segments of the net as (layer, x0, y0, x1, y1)."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT
                          else decoder.getPoint_ext()[:2])
            if last is not None and layer is not None and point != last:
                found.append((layer.getName(), last[0], last[1], point[0], point[1]))
            last = point
    return found


best = None
for net in nets:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or not all(buffer.fullmatch(iterm.getInst().getMaster().getName()) for iterm in loads):
        continue
    for layer, x0, y0, x1, y1 in segments(net):
        span = abs(x1 - x0) + abs(y1 - y0)
        if layer in ("Metal4", "Metal5") and (best is None or span > best[0]):
            best = (span, net, layer, x0, y0, x1, y1)
if best is None:
    stop(f"no routed Metal4 or Metal5 trunk segment below {arguments.port}")

span, net, layer_name, x0, y0, x1, y1 = best
half = int(arguments.length * dbu / 2)
if span < 2 * half:
    stop(f"the longest trunk segment below {arguments.port} is only {span / dbu:.1f} um")
mid_x, mid_y = (x0 + x1) // 2, (y0 + y1) // 2
if y0 == y1:
    start, end = (mid_x - half, mid_y), (mid_x + half, mid_y)
else:
    start, end = (mid_x, mid_y - half), (mid_x, mid_y + half)
target = tech.findLayer("Metal3" if arguments.damage == "metal3" else layer_name)

encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(target, "ROUTED")
encoder.addPoint(*start)
encoder.addPoint(*end)
encoder.end()

if odb.write_db(db, arguments.output) != 1 and not os.path.isfile(arguments.output):
    stop(f"cannot write {arguments.output}")
print(f"damaged {net.getName()} below {arguments.port}: {arguments.length:.0f} um on {target.getName()}"
      f"{' at minimum width' if arguments.damage == 'width' else ''} at "
      f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f}) to ({end[0] / dbu:.2f}, {end[1] / dbu:.2f}) um")
sys.stdout.flush()
os._exit(0)
