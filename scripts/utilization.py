# ==============================================================================
# utilization.py : partition utilization and the outline it implies
# ==============================================================================
#
# openroad -python -exit scripts/utilization.py DATABASE SETTINGS.mk SUMMARY [options]

import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_inputs import Microns, read_block, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("settings")
parser.add_argument("summary")
parser.add_argument("--target", type=float, default=52.0, help="utilization target (%%)")
parser.add_argument("--tolerance", type=float, default=2.0,
                    help="how far below the target the figure may lie (percentage points)")
parser.add_argument("--aspect", type=float, default=2.0, help="width over height of the top die")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--spacing", type=float, default=40.0, help="channel between partitions (um)")
parser.add_argument("--edge", type=float, default=20.0, help="die edge to the partition row (um)")
parser.add_argument("--band", type=float, default=300.0, help="top logic band above the partitions (um)")
arguments = parser.parse_args()


def stop(message):
    print(f"UTILIZATION-ERROR: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if not os.path.isfile(arguments.settings):
    stop(f"no settings file {arguments.settings}")
settings = read_settings(arguments.settings)
for key in ("MACRO_HALO", "DIE_SIZE", "CORE_MARGIN"):
    if key not in settings:
        stop(f"{arguments.settings} sets no {key}")
default_halo = float(settings["MACRO_HALO"])
margin_x, margin_y = (float(value) for value in settings["CORE_MARGIN"].split())

block = read_block(arguments.database)
if isinstance(block, str):
    stop(block)
units = Microns(block)
dbu = units.dbu
um = units.um


# ------------------------------------------------------------------------------
# Cell area by class
# ------------------------------------------------------------------------------

core_box = block.getCoreArea()
core = (um(core_box.xMin()), um(core_box.yMin()), um(core_box.xMax()), um(core_box.yMax()))
core_area = (core[2] - core[0]) * (core[3] - core[1])
die_box = block.getDieArea()
die = (um(die_box.dx()), um(die_box.dy()))

macros = []
cell_area = 0.0
cell_count = 0
spacer_area = 0.0
spacer_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macros.append(inst)
    elif master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        spacer_area += area
        spacer_count += 1
    else:
        cell_area += area
        cell_count += 1

if cell_count == 0 or core_area <= 0:
    stop(f"no standard cells or no core area in {arguments.database}")
if not macros:
    stop(f"no macros in {arguments.database}")

# ------------------------------------------------------------------------------
# Macros grown by their halos
# ------------------------------------------------------------------------------

# Halos of facing macros can touch or overlap, so the blocked area is the area
# of the union of the grown boxes, each clipped to the core.
boxes = []
halo_sources = set()
for inst in macros:
    box = inst.getBBox()
    halo = inst.getHalo()
    if halo is not None:
        grow = (um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax()))
        halo_sources.add("database")
    else:
        grow = (default_halo,) * 4
        halo_sources.add(f"MACRO_HALO {default_halo:g} um")
    x0 = max(um(box.xMin()) - grow[0], core[0])
    y0 = max(um(box.yMin()) - grow[1], core[1])
    x1 = min(um(box.xMax()) + grow[2], core[2])
    y1 = min(um(box.yMax()) + grow[3], core[3])
    if x1 > x0 and y1 > y0:
        boxes.append((x0, y0, x1, y1))

xs = sorted({x for box in boxes for x in (box[0], box[2])})
ys = sorted({y for box in boxes for y in (box[1], box[3])})
blocked = 0.0
for left, right in zip(xs, xs[1:]):
    for bottom, top in zip(ys, ys[1:]):
        if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
            blocked += (right - left) * (top - bottom)

free = core_area - blocked
if free <= 0:
    stop("the macros and halos cover the whole core")
utilization = 100.0 * cell_area / free
if not math.isfinite(utilization):
    stop("utilization is not a number")

# ------------------------------------------------------------------------------
# Outline at the target
# ------------------------------------------------------------------------------

# The top die is W = n w + (n - 1) s + 2 e wide and H = h + band + e high, and
# W = aspect H ties the partition height to its width. The core then needs
# (w - 2 mx)(h - 2 my) = cell area / target + blocked area, which is solved
# for w. The macro column is assumed to keep its size.
def partition_height(width):
    top_width = arguments.partitions * width + (arguments.partitions - 1) * arguments.spacing + 2 * arguments.edge
    return top_width / arguments.aspect - arguments.band - arguments.edge


needed = cell_area / (arguments.target / 100.0) + blocked
low, high = 2 * margin_x + 1.0, 20000.0
for _ in range(200):
    width = (low + high) / 2
    height = partition_height(width)
    core_needed = (width - 2 * margin_x) * (height - 2 * margin_y) if height > 2 * margin_y else -1.0
    if core_needed < needed:
        low = width
    else:
        high = width
width = high
height = partition_height(width)
top_width = arguments.partitions * width + (arguments.partitions - 1) * arguments.spacing + 2 * arguments.edge
top_height = height + arguments.band + arguments.edge

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

floor = arguments.target - arguments.tolerance
ceiling = arguments.target + arguments.tolerance
verdict = "PASS" if floor <= utilization <= ceiling else "FAIL"
halo_text = " and ".join(sorted(halo_sources))
lines = [
    f"{verdict}  utilization {utilization:.1f}% (target {arguments.target:g}%, "
    f"pass from {floor:g}% to {ceiling:g}%)",
    f"database         {arguments.database}",
    f"die              {die[0]:.2f} x {die[1]:.2f} um",
    f"core             {core_area:12.0f} um2",
    f"macros + halos   {blocked:12.0f} um2  ({len(macros)} macros, halo from {halo_text})",
    f"free core        {free:12.0f} um2",
    f"standard cells   {cell_area:12.0f} um2  ({cell_count} instances, antenna diodes included)",
    f"fill and decap   {spacer_area:12.0f} um2  ({spacer_count} instances, not counted)",
    f"outline at {arguments.target:g}%   {width:.0f} x {height:.0f} um partition, "
    f"{top_width:.0f} x {top_height:.0f} um top die",
]
column_width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
column_height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
lines.append(f"macro column     {column_width:.0f} x {column_height:.0f} um with halos")
if column_width > width - 2 * margin_x or column_height > height - 2 * margin_y:
    lines.append(f"note             the macro column does not fit the core of the outline at {arguments.target:g}%")

os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
with open(arguments.summary, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict == "PASS" else 1)
