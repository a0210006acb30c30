# ==============================================================================
# region_density.py : cell density per floorplan region of the partition
# ==============================================================================
#
# openroad -python -exit scripts/region_density.py DATABASE

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_inputs import Microns, read_block  # noqa: E402

block = read_block(sys.argv[1])
if isinstance(block, str):
    print(block)
    sys.exit(1)
units = Microns(block)
dbu = units.dbu
um = units.um
box_um = units.box


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


core = box_um(block.getCoreArea())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    print("no macros: not a partition database")
    sys.exit(1)

# Region edges follow the macro column
column_east = max(box_um(inst.getBBox())[2] for inst in macros)
column_north = max(box_um(inst.getBBox())[3] for inst in macros)
regions = {
    "macro column and channels": (core[0], core[1], column_east, column_north),
    "east column": (column_east, core[1], core[2], column_north),
    "north band": (core[0], column_north, core[2], core[3]),
}

# Halos count as blocked, as in the utilization figure
blocked_boxes = []
for inst in macros:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    halo = inst.getHalo()
    if halo is not None:
        x0, y0 = x0 - um(halo.xMin()), y0 - um(halo.yMin())
        x1, y1 = x1 + um(halo.xMax()), y1 + um(halo.yMax())
    blocked_boxes.append((x0, y0, x1, y1))

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]

print(f"{'Region':28s} {'Free um2':>12s} {'Cell um2':>12s} {'Density':>8s} {'Cells':>7s}")
total_free = 0.0
total_cells = 0.0
for name, region in regions.items():
    free = overlap(region, region) - sum(overlap(region, blocked) for blocked in blocked_boxes)
    area = 0.0
    count = 0
    for inst in cells:
        box = box_um(inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
            area += (box[2] - box[0]) * (box[3] - box[1])
            count += 1
    total_free += free
    total_cells += area
    print(f"{name:28s} {free:12.0f} {area:12.0f} {100.0 * area / free:7.1f}% {count:7d}")
print(f"{'whole core':28s} {total_free:12.0f} {total_cells:12.0f} {100.0 * total_cells / total_free:7.1f}%")
