# ==============================================================================
# damage_floorplan.py : damaged and shifted copies for check_floorplan.py
# ==============================================================================
#
# openroad -python -exit tests/damage_floorplan.py LEVEL CASE IN.odb OUT.odb SETTINGS.mk

import bisect
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from flow_inputs import read_block, read_settings  # noqa: E402

# The band is 44.69% to 49.69%. The sparse and dense copies lie 0.3 points
# outside it and the lean and full copies 0.3 points inside, so a band that is
# widened, narrowed or shifted by more than that is caught.
UTILIZATION_CASES = {"sparse": 44.4, "lean": 45.0, "full": 49.4, "dense": 50.0}
CASES             = {"tdl_path": ("orientation", *UTILIZATION_CASES), "moose_tdl": ("keepout",)}
DUMMY_MASTER      = "sg13g2_antennanp"
SPACER_TYPES      = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

if len(sys.argv) != 6 or sys.argv[2] not in CASES.get(sys.argv[1], ()):
    print(f"usage: damage_floorplan.py LEVEL CASE IN.odb OUT.odb SETTINGS.mk, cases {CASES}")
    sys.exit(2)
level, case, source, target, settings_file = sys.argv[1:6]

settings = read_settings(settings_file)
block = read_block(source)
if isinstance(block, str):
    print(block)
    sys.exit(1)
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def area_of(master):
    return master.getWidth() * master.getHeight()


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Core less the union of the macros grown by MACRO_HALO, in DBU squared
def free_core():
    core = block.getCoreArea()
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        boxes.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                      min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    blocked = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                blocked += (right - left) * (top - bottom)
    return core.dx() * core.dy() - blocked


# Fixed cells, flops and the clock network stay, so that only the utilization
# moves
def thin_out(cell_area, goal):
    clock_nets = {net.getId() for net in block.getNets() if net.getSigType() == "CLOCK"}
    clock_nets |= {iterm.getNet().getId() for inst in cells for iterm in inst.getITerms()
                   if iterm.getMTerm().getName() == "CLK" and iterm.getNet() is not None}
    for inst in cells:
        if cell_area <= goal:
            break
        if inst.getPlacementStatus() != "PLACED" or inst.getMaster().getType() in SPACER_TYPES:
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getId() in clock_nets for iterm in inst.getITerms()):
            continue
        cell_area -= area_of(inst.getMaster())
        odb.dbInst_destroy(inst)
    return cell_area


# The routed figure counts antenna cells, so a check that left them out would
# misjudge a copy filled with them. They avoid every cell, halo, blockage and
# region, so the placement stays legal.
def fill_up(cell_area, goal):
    master = db.findMaster(DUMMY_MASTER)
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    row_bottoms = [row.getBBox().yMin() for row in rows]
    taken = [[] for _ in rows]

    def occupy(x0, y0, x1, y1):
        first = max(bisect.bisect_right(row_bottoms, y0) - 1, 0)
        for index in range(first, len(rows)):
            box = rows[index].getBBox()
            if box.yMin() >= y1:
                break
            if box.yMax() > y0:
                taken[index].append((x0, x1))

    for inst in block.getInsts():
        box = inst.getBBox()
        grow = halo if inst.getMaster().isBlock() else 0
        occupy(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for region in block.getRegions():
        for box in region.getBoundaries():
            occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    count = 0
    for index, row in enumerate(rows):
        box = row.getBBox()
        step = row.getSite().getWidth()
        x = box.xMin()
        for start, end in sorted(taken[index]) + [(box.xMax(), box.xMax())]:
            while x + master.getWidth() <= min(start, box.xMax()) and cell_area < goal:
                dummy = odb.dbInst_create(block, master, f"damage_dummy_{count}")
                dummy.setOrient(row.getOrient())
                dummy.setLocation(x, box.yMin())
                dummy.setPlacementStatus("PLACED")
                cell_area += area_of(master)
                count += 1
                x += master.getWidth()
            if end > x:
                x = box.xMin() + -(-(end - box.xMin()) // step) * step
    return cell_area


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

if case == "orientation":
    # Bank 0 turned to face south, away from its pin channel, on its own
    # footprint so that the blocked area stays the same
    bank = [inst for inst in macros if inst.getName().startswith("u_bank0")][0]
    corner = (bank.getBBox().xMin(), bank.getBBox().yMin())
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R0")
    bank.setLocation(*corner)

elif case == "keepout":
    # One standard cell dropped into the monitor keep-out
    die = block.getDieArea()
    cells[0].setLocation(die.xMax() - 20 * dbu, die.yMax() - 20 * dbu)

else:
    free = free_core()
    goal = UTILIZATION_CASES[case] * free / 100
    cell_area = sum(area_of(inst.getMaster()) for inst in cells if inst.getMaster().getType() not in SPACER_TYPES)
    if cell_area > goal:
        cell_area = thin_out(cell_area, goal)
        reached = cell_area <= goal
    else:
        cell_area = fill_up(cell_area, goal)
        reached = cell_area >= goal
    print(f"utilization {100 * cell_area / free:.2f}% in the {case} copy")
    if not reached:
        print(f"the {case} copy fell short of {UTILIZATION_CASES[case]}%")
        sys.exit(1)

odb.write_db(db, target)
print(f"{level} {case} copy written to {target}")
