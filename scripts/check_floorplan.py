# ==============================================================================
# check_floorplan.py : floorplan and scan targets on a placed database
# ==============================================================================
#
# openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE SETTINGS.mk

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_inputs import Microns, read_block, read_settings  # noqa: E402

# Cells grow by about a tenth from placement to the routed partition, so the
# placed partition is held to the route target divided by that growth.
UTILIZATION_ROUTED    = 52.0
CELL_GROWTH           = 1.102
UTILIZATION_TOLERANCE = 2.5
UTILIZATION_PLACED    = UTILIZATION_ROUTED / CELL_GROWTH

KEEPOUT_UM       = 150.0
CHANNEL_MAX_UM   = 40.0
EDGE_MARGIN_UM   = 20.0
CHAIN_FLOPS_MAX  = 1000
PARTITION_CHAINS = 4
TOP_CHAINS_CLK   = 3
TOP_CHAINS_PCLK  = 1
SIGNAL_LAYERS    = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_LAYERS   = ["Metal1", "Metal2", "Metal3", "Metal4"]
SRAM_MASTER      = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_ORIENT      = {"u_bank0": "MX", "u_bank1": "R0", "u_bank2": "MX", "u_bank3": "R0"}
SPACER_TYPES     = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

failures = []
lines = []


def check(ok, what, detail):
    lines.append(f"{'PASS' if ok else 'FAIL'}  {what:28s} {detail}")
    if not ok:
        failures.append(what)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if len(sys.argv) != 4:
    print("usage: check_floorplan.py LEVEL DATABASE SETTINGS.mk")
    sys.exit(2)
level, database, settings_file = sys.argv[1:4]

settings = read_settings(settings_file)
block = read_block(database)
if isinstance(block, str):
    print(f"FAIL  {block}")
    sys.exit(1)
units = Microns(block)
dbu = units.dbu
um = units.um
box_um = units.box


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# ------------------------------------------------------------------------------
# Routing layers in the flow's settings
# ------------------------------------------------------------------------------

top_layer = settings.get("MAX_ROUTING_LAYER", "")
bottom_layer = settings.get("MIN_ROUTING_LAYER", "")
check(top_layer == "Metal5" and bottom_layer in SIGNAL_LAYERS,
      "routing layers", f"{bottom_layer or '(unset)'} to {top_layer or '(unset)'} (Metal1 to Metal5 allowed)")

signal_shapes_above = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for shape in wire.getShapes():
        layer = shape.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
            signal_shapes_above += 1
check(signal_shapes_above == 0, "signal wires above Metal5", f"{signal_shapes_above} shapes")

# ------------------------------------------------------------------------------
# Placement and scan flops
# ------------------------------------------------------------------------------

unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" + (f", e.g. {unplaced[0]}" if unplaced else ""))


def is_flop(master):
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() == "CLK" for mterm in master.getMTerms()) \
        and master.getName().startswith(("sg13g2_df", "sg13g2_sdf"))


flops = [inst for inst in cells if is_flop(inst.getMaster())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check(flops and not plain, "all flops are scan flops",
      f"{len(flops)} flops, {len(plain)} without scan" + (f", e.g. {plain[0]}" if plain else ""))


def clock_of(inst):
    """Name of the top clock port that reaches this flop through buffers and gates."""
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() != "CLK":
            continue
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if bterms:
                return bterms[0].getName()
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0].getInst()
            inputs = [it for it in driver.getITerms()
                      if it.isInputSignal() and it.getMTerm().getName() in ("A", "CLK")]
            net = inputs[0].getNet() if inputs else None
    return None


domains = {}
for inst in flops:
    domains.setdefault(clock_of(inst) or "(none)", []).append(inst)
if level == "tdl_path":
    capacity = {"clk": PARTITION_CHAINS * CHAIN_FLOPS_MAX}
else:
    capacity = {"clk": TOP_CHAINS_CLK * CHAIN_FLOPS_MAX, "pclk": TOP_CHAINS_PCLK * CHAIN_FLOPS_MAX}
for domain, members in sorted(domains.items()):
    limit = capacity.get(domain, 0)
    check(len(members) <= limit, f"chain room, {domain}",
          f"{len(members)} flops for {limit // CHAIN_FLOPS_MAX} chains of at most {CHAIN_FLOPS_MAX}")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def pin_side(bterm):
    sides = set()
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(pin_box)
            if abs(y1 - die[3]) < 0.01:
                sides.add("north")
            elif abs(y0 - die[1]) < 0.01:
                sides.add("south")
            elif abs(x0 - die[0]) < 0.01:
                sides.add("west")
            elif abs(x1 - die[2]) < 0.01:
                sides.add("east")
            else:
                sides.add("inside")
    return sides


def wanted_side(name):
    if level == "tdl_path":
        return "north"
    if name.startswith("in_"):
        return "west"
    if name.startswith("out_"):
        return "east"
    return "north"


wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    sides = pin_side(bterm)
    if sides != {wanted_side(bterm.getName())}:
        wrong.append(f"{bterm.getName()} on {'/'.join(sorted(sides)) or 'no pin'}")
    if level == "moose_tdl" and bterm.getName().startswith("out_"):
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if box_um(pin_box)[3] > die[3] - KEEPOUT_UM:
                    wrong.append(f"{bterm.getName()} beside the keep-out")
check(not wrong, "pin sides", f"{len(wrong)} misplaced" + (f", e.g. {wrong[0]}" if wrong else ""))

# ------------------------------------------------------------------------------
# Macros and utilization
# ------------------------------------------------------------------------------

core_area = (core[2] - core[0]) * (core[3] - core[1])
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in cells if inst.getMaster().getType() not in SPACER_TYPES)


# Halos of facing macros can touch or overlap, so the blocked area is the
# union of the grown boxes. A macro without a halo in the database is grown by
# the flow's MACRO_HALO, as in the routed figure.
def blocked_area(default_halo):
    boxes = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is not None:
            grow = (um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax()))
        else:
            grow = (default_halo,) * 4
        x0, y0, x1, y1 = box_um(inst.getBBox())
        x0, y0 = max(x0 - grow[0], core[0]), max(y0 - grow[1], core[1])
        x1, y1 = min(x1 + grow[2], core[2]), min(y1 + grow[3], core[3])
        if x1 > x0 and y1 > y0:
            boxes.append((x0, y0, x1, y1))
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


if level == "tdl_path":
    floor = UTILIZATION_PLACED - UTILIZATION_TOLERANCE
    ceiling = UTILIZATION_PLACED + UTILIZATION_TOLERANCE
    band = f"band {floor:.1f}% to {ceiling:.1f}%, {UTILIZATION_ROUTED:g}% routed / {CELL_GROWTH:g}"
    try:
        free = core_area - blocked_area(float(settings["MACRO_HALO"]))
    except (KeyError, ValueError):
        free = 0.0
    if free > 0 and macros:
        utilization = 100.0 * cell_area / free
        check(floor <= utilization <= ceiling, "utilization",
              f"{utilization:.1f}% of {free:.0f} um2 free core ({band})")
    else:
        check(False, "utilization",
              f"not measured, {len(macros)} macros, MACRO_HALO {settings.get('MACRO_HALO', '(unset)')} ({band})")

    names = sorted(inst.getName() for inst in macros if inst.getMaster().getName() == SRAM_MASTER)
    orient_faults = []
    for name in names:
        bank = re.search(r"u_bank\d", name)
        inst = block.findInst(name)
        want = SRAM_ORIENT.get(bank.group(0) if bank else "", "?")
        if inst.getOrient() != want:
            orient_faults.append(f"{name} {inst.getOrient()} (want {want})")
        if box_um(inst.getBBox())[0] - core[0] > 5.0:
            orient_faults.append(f"{name} not on the west side")
    check(len(names) == 4 and not orient_faults, "macro column",
          f"{len(names)} SRAMs" + (f", {orient_faults[0]}" if orient_faults else ", banks 0 and 2 MX, 1 and 3 R0, west side"))
else:
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "tdl_path"),
                        key=lambda inst: inst.getBBox().xMin())
    faults = []
    for index, inst in enumerate(partitions):
        x0, y0, x1, y1 = box_um(inst.getBBox())
        if inst.getOrient() != "R0":
            faults.append(f"{inst.getName()} {inst.getOrient()}")
        if y0 - die[1] > EDGE_MARGIN_UM + 0.01:
            faults.append(f"{inst.getName()} not on the south edge")
        if not inst.getName().endswith(f"u_path{index}"):
            faults.append(f"{inst.getName()} out of order")
        if index:
            channel = x0 - box_um(partitions[index - 1].getBBox())[2]
            if channel > CHANNEL_MAX_UM or channel < 0:
                faults.append(f"channel of {channel:.1f} um west of {inst.getName()}")
    check(len(partitions) == 4 and not faults, "partition row",
          f"{len(partitions)} partitions" + (f", {faults[0]}" if faults else ", R0, south edge, channels at most 40 um"))

    # --------------------------------------------------------------------------
    # Monitor keep-out
    # --------------------------------------------------------------------------

    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    inside = [inst.getName() for inst in insts if overlaps(box_um(inst.getBBox()), keepout)]
    check(not inside, "keep-out: no cells", f"{len(inside)} instances" + (f", e.g. {inside[0]}" if inside else ""))

    def covers(area):
        return area[0] <= keepout[0] + 0.01 and area[1] <= keepout[1] + 0.01 \
            and area[2] >= keepout[2] - 0.01 and area[3] >= keepout[3] - 0.01

    placement_blocked = any(not blockage.isSoft() and covers(box_um(blockage.getBBox()))
                            for blockage in block.getBlockages())
    check(placement_blocked, "keep-out: placement blockage", "hard blockage covering the square")

    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if covers(box_um(shape)):
            covered.add(shape.getTechLayer().getName())
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    check(not missing, "keep-out: routing blockage", "Metal1 to Metal4" + (f", missing {', '.join(missing)}" if missing else ""))

    grid_shapes = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_um(shape), keepout):
                    grid_shapes += 1
    check(grid_shapes == 0, "keep-out: no grid", f"{grid_shapes} supply shapes inside")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

print("\n".join(lines))
print(f"FLOORPLAN {'FAIL' if failures else 'PASS'}: {level}, {len(lines) - len(failures)} of {len(lines)} checks passed")
sys.exit(1 if failures else 0)
