# ==============================================================================
# floorplan.py : die, rows, macros, pins and blockages on OpenDB
# ==============================================================================

import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import design, env, fail, tcl

def numbers(name):
    return [float(value) for value in env[name].split()]



# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

out = env["OUT"]
tcl("source flow/common.tcl")
tcl("read_lefs")
tcl("read_libs slow_1p08V_125C_aged")
tcl(f"read_verilog {out}/1_synth.v")
tcl(f"link_design {env['DESIGN_NAME']}")

block = openroad.get_db_block()
layers = block.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Die, core and tracks
# ------------------------------------------------------------------------------

site_width, row_height = 0.48, 3.78
die_width, die_height = numbers("DIE_SIZE")
margin_x, margin_y = numbers("CORE_MARGIN")
core = (margin_x, margin_y,
        margin_x + site_width * int((die_width - 2 * margin_x) / site_width),
        margin_y + row_height * int((die_height - 2 * margin_y) / row_height))

tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site CoreSite")

# Every signal layer gets tracks at 0.48 um in x and 0.42 um in y, the grid of
# the cells' pins. The kit's stock tracks miss that grid.
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# ------------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ------------------------------------------------------------------------------

# The mapper's buffers are removed, and repair_design buffers again from the
# placed wire lengths.
tcl("remove_buffers")

# Scan flops replace plain ones here, because the command fails once the grid
# exists. The chains are stitched later.
tcl("scan_replace")

tcl(f"report_cell_usage -file {env['REPORTS']}/2_floorplan_cells.rpt")

units = {}
for inst in block.getInsts():
    unit = inst.getName().split(".")[0] if "." in inst.getName() else "(top)"
    units[unit] = units.get(unit, 0) + 1
with open(f"{env['REPORTS']}/2_floorplan_units.rpt", "w") as report:
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        report.write(f"{unit:40s} {count:8d}\n")
    report.write(f"{'total':40s} {sum(units.values()):8d}\n")

# ------------------------------------------------------------------------------
# Row cutting
# ------------------------------------------------------------------------------


def cut_rows(x0, y0, x1, y1):
    """Remove the sites of every row inside the rectangle, given in DBU."""
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= y0 or box.yMin() >= y1 or box.xMax() <= x0 or box.xMin() >= x1:
            continue
        site = row.getSite()
        step = site.getWidth()
        name = row.getName()
        orient = row.getOrient()
        pieces = []
        if box.xMin() < x0:
            pieces.append((box.xMin(), (x0 - box.xMin()) // step))
        if box.xMax() > x1:
            start = box.xMin() + -(-(x1 - box.xMin()) // step) * step
            pieces.append((start, (box.xMax() - start) // step))
        odb.dbRow_destroy(row)
        for index, (start, count) in enumerate(pieces):
            if count >= 10:
                odb.dbRow_create(block, f"{name}_{index}", site, start, box.yMin(),
                                 orient, "HORIZONTAL", count, step)


def halo_box(inst, halo):
    box = inst.getBBox()
    return (box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo),
            box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))


def snap_up(value, origin, step):
    return origin + step * -(-(value - origin) // step)


def insts_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


# ------------------------------------------------------------------------------
# Macro checks
# ------------------------------------------------------------------------------


def check_macros(macros):
    core_box = block.getCoreArea()
    halo = to_dbu(float(env["MACRO_HALO"]))
    for inst in macros:
        box = inst.getBBox()
        if not (core_box.xMin() <= box.xMin() and box.xMax() <= core_box.xMax()
                and core_box.yMin() <= box.yMin() and box.yMax() <= core_box.yMax()):
            fail(f"{inst.getName()} lies outside the core")
        if box.xMin() % 5 or box.yMin() % 5:
            fail(f"{inst.getName()} is off the manufacturing grid")
        for other in macros:
            if other is inst:
                continue
            near = other.getBBox()
            if (box.xMin() < near.xMax() + halo and near.xMin() < box.xMax() + halo
                    and box.yMin() < near.yMax() + halo and near.yMin() < box.yMax() + halo):
                fail(f"{inst.getName()} overlaps {other.getName()} or its halo")
    for inst in macros:
        box = inst.getBBox()
        print(f"{inst.getName():28s} {inst.getMaster().getName():34s} {inst.getOrient():3s}"
              f" {to_um(box.xMin()):9.2f} {to_um(box.yMin()):9.2f} {to_um(box.xMax()):9.2f} {to_um(box.yMax()):9.2f}")


# ------------------------------------------------------------------------------
# Partition: SRAM column on the west side
# ------------------------------------------------------------------------------


def floorplan_partition():
    srams = insts_of(env["SRAM_MASTER"])
    if len(srams) != 4:
        fail(f"expected four {env['SRAM_MASTER']} instances, found {len(srams)}")
    halo = float(env["MACRO_HALO"])
    channel = float(env["SRAM_PIN_CHANNEL"])
    back_gap = float(env["SRAM_BACK_GAP"])
    x, y = numbers("SRAM_ORIGIN")
    height = to_um(srams[0].getMaster().getHeight())

    # Banks pair up across a pin channel: the lower bank of each pair is
    # mirrored so that its pins face north, the upper one faces south.
    for index, inst in enumerate(srams):
        facing_north = index % 2 == 0
        place_macro(inst, x, y, "MX" if facing_north else "R0")
        gap = channel if facing_north else back_gap
        y = snap_up(y + height + gap, core[1], row_height)
    check_macros(srams)

    for inst in srams:
        cut_rows(*halo_box(inst, halo))
    place_channel_flops(srams)
    place_channel_drivers(srams)
    block_channels(srams)
    fence_column(srams)
    return srams


def channel_flops(sram):
    """Flops on the channel side of an SRAM: read capture and write data."""
    found = []
    for iterm in sram.getITerms():
        name = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None or not name.startswith(("B_DOUT", "A_DIN")):
            continue
        others = [other for other in net.getITerms() if other.getInst() != sram]
        if name.startswith("B_DOUT"):
            flops = [other.getInst() for other in others
                     if design.isSequential(other.getInst().getMaster())]
        else:
            drivers = [other for other in others if other.isOutputSignal()]
            flops = [driver.getInst() for driver in drivers
                     if len(others) == 1 and design.isSequential(driver.getInst().getMaster())]
        rank = 0 if name.startswith("B_DOUT") else 1
        found += [(rank, iterm.getBBox().xCenter(), flop) for flop in flops]
    return found


def place_channel_flops(srams):
    """Fix each capture and write flop in the rows beside its SRAM pin."""
    gap = to_dbu(float(env["MACRO_HALO"]))
    step = to_dbu(site_width)
    rows = list(block.getRows())
    placed = 0
    for sram in srams:
        box = sram.getBBox()
        facing_north = sram.getOrient() == "MX"
        edge = box.yMax() + gap if facing_north else box.yMin() - gap
        candidates = [row for row in rows if row.getBBox().xMin() <= box.xMin() + to_dbu(2)]
        if facing_north:
            line = sorted([row for row in candidates if row.getBBox().yMin() >= edge],
                          key=lambda row: row.getBBox().yMin())
        else:
            line = sorted([row for row in candidates if row.getBBox().yMax() <= edge],
                          key=lambda row: -row.getBBox().yMin())
        line = line[:int(env["CHANNEL_FLOP_ROWS"])]
        occupied = {id(row): [] for row in line}
        # Capture flops first, as theirs is the critical read path
        for rank, pin_x, flop in sorted(channel_flops(sram), key=lambda item: item[:2]):
            if flop.isFixed():
                continue
            width = flop.getMaster().getWidth()
            row_start = line[0].getBBox().xMin()
            left = max(row_start, snap_up(pin_x - width // 2, row_start, step))
            # Nearest free spot over all flop rows, counting the row distance
            # as well as the shift along the edge.
            best = None
            for depth, row in enumerate(line):
                span = row.getBBox()
                for offset in sorted(range(-200, 201), key=abs):
                    spot = left + offset * step
                    if spot < span.xMin() or spot + width > span.xMax():
                        continue
                    if all(spot + width <= start or spot >= end for start, end in occupied[id(row)]):
                        cost = abs(offset * step) + depth * span.dy()
                        if best is None or cost < best[0]:
                            best = (cost, row, spot)
                        break
            if best is None:
                fail(f"no room beside {sram.getName()} for {flop.getName()}")
            cost, row, spot = best
            occupied[id(row)].append((spot, spot + width))
            flop.setOrient(row.getOrient())
            flop.setLocation(spot, row.getBBox().yMin())
            flop.setPlacementStatus("FIRM")
            placed += 1
    print(f"Placed {placed} capture and write flops beside the SRAM pins")
    if placed == 0:
        fail("no capture or write flop found on an SRAM pin")


# ------------------------------------------------------------------------------
# Channel drivers
# ------------------------------------------------------------------------------

# Address and control nets shared by banks in both channels would be buffered
# by the repair with a tree that crosses the banks upright, where there is no
# track. Each such net gets a buffer at the east mouth of each channel, which
# drives only that channel's SRAM pins.
def place_channel_drivers(srams):
    master = block.getDataBase().findMaster(env["CHANNEL_DRIVER"])
    halo = to_dbu(float(env["MACRO_HALO"]))
    mouth_x = snap_up(max(inst.getBBox().xMax() for inst in srams) + halo, to_dbu(core[0]), to_dbu(site_width))
    channels = []
    for lower, upper in zip(srams[0::2], srams[1::2]):
        middle = (lower.getBBox().yMax() + upper.getBBox().yMin()) // 2
        channels.append(({lower.getName(), upper.getName()}, middle))
    nets = {}
    for sram in srams:
        for iterm in sram.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            nets.setdefault(net.getName(), (net, []))[1].append(iterm)
    added = 0
    for name, (net, iterms) in sorted(nets.items()):
        groups = [[iterm for iterm in iterms if iterm.getInst().getName() in members]
                  for members, _ in channels]
        if sum(1 for group in groups if group) < 2:
            continue
        for index, (group, (_, middle)) in enumerate(zip(groups, channels)):
            buffer = odb.dbInst_create(block, master, f"channel_driver_{added}")
            inner = odb.dbNet_create(block, f"channel_net_{added}")
            for iterm in group:
                iterm.disconnect()
                iterm.connect(inner)
            pins = {iterm.getMTerm().getIoType(): iterm for iterm in buffer.getITerms()
                    if iterm.getSigType() == "SIGNAL"}
            pins["INPUT"].connect(net)
            pins["OUTPUT"].connect(inner)
            slot = added // len(channels)
            row = row_at(origin_row(middle) + to_dbu(row_height) * (slot // 4 - 3), mouth_x)
            buffer.setOrient(row.getOrient())
            buffer.setLocation(mouth_x + to_dbu(12.0) * (slot % 4), row.getBBox().yMin())
            buffer.setPlacementStatus("FIRM")
            added += 1
    print(f"Channel drivers: {added} buffers on {added // max(len(channels), 1)} shared nets")


def row_at(y, x):
    for row in block.getRows():
        box = row.getBBox()
        if box.yMin() == y and box.xMin() <= x < box.xMax():
            return row
    fail(f"no row at {to_um(x):.2f} {to_um(y):.2f}")


def origin_row(y):
    """Lower edge of the row that holds y."""
    origin = to_dbu(core[1])
    step = to_dbu(row_height)
    return origin + step * ((y - origin) // step)


# ------------------------------------------------------------------------------
# Channel blockages and the east column fence
# ------------------------------------------------------------------------------

# No signal layer crosses a bank upright. The macro obstructs Metal1 to
# Metal3, and its own shapes cover 95% of Metal4 with no free track over its
# height. A net whose pins all lie west of the banks' east edge, on both sides
# of a bank, therefore cannot be routed. Only the flop rows of each channel
# stay open, and the logic that talks to the channels is fenced east of the
# banks, where the upright tracks are.


def block_channels(srams):
    halo = to_dbu(float(env["MACRO_HALO"]))
    depth = int(env["CHANNEL_FLOP_ROWS"]) * to_dbu(row_height)
    origin = to_dbu(core[1])
    step = to_dbu(row_height)
    west = to_dbu(core[0])
    east = max(inst.getBBox().xMax() for inst in srams) + halo
    for lower, upper in zip(srams[0::2], srams[1::2]):
        bottom = snap_up(lower.getBBox().yMax() + halo, origin, step)
        top = origin + step * ((upper.getBBox().yMin() - halo - origin) // step)
        floor, ceiling = bottom + depth, top - depth
        if ceiling > floor:
            odb.dbBlockage_create(block, west, floor, east, ceiling)
            print(f"Channel blockage {to_um(west):.2f} {to_um(floor):.2f} {to_um(east):.2f} {to_um(ceiling):.2f}")
        # The flop rows are closed to global placement alone (see place.tcl)
        for low, high in ((bottom, min(floor, top)), (max(ceiling, bottom), top)):
            odb.dbBlockage_create(block, west, low, east, high)
            print(f"Flop row blockage {to_um(west):.2f} {to_um(low):.2f} {to_um(east):.2f} {to_um(high):.2f}")


def fan_out(starts):
    """Cells behind the given cells' outputs, through logic, up to and including the next flops."""
    found = set()
    front = list(starts)
    while front:
        inst = front.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            for load in net.getITerms():
                cell = load.getInst()
                if (not load.isInputSignal() or cell.getName() in found or cell.getMaster().isBlock()
                        or cell.isFixed()):
                    continue
                found.add(cell.getName())
                if not design.isSequential(cell.getMaster()):
                    front.append(cell)
    return found


def fence_column(srams):
    units = env.get("COLUMN_UNITS", "").split()
    if not units:
        return
    halo = to_dbu(float(env["MACRO_HALO"]))
    step = to_dbu(site_width)
    west = snap_up(max(inst.getBBox().xMax() for inst in srams) + halo, to_dbu(core[0]), step)
    top = max(inst.getBBox().yMax() for inst in srams) + halo
    box = (west, to_dbu(core[1]), to_dbu(core[2]), top)
    tcl("set column [odb::dbRegion_create [ord::get_db_block] column]")
    tcl("$column setRegionType EXCLUSIVE")
    tcl(f"odb::dbBox_create $column {box[0]} {box[1]} {box[2]} {box[3]}")
    tcl("set column_group [odb::dbGroup_create $column column]")
    group = block.findGroup("column")
    extra = tuple(["channel_driver_"] + env.get("COLUMN_CELLS", "").split())

    # Logic of the top module that reads the channel flops (the parity checks
    # of the read data) would otherwise land in the band, and every captured
    # bit would cross into it.
    channel_flops = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "FIRM"
                     and not inst.getMaster().isBlock() and not inst.getName().startswith("channel_driver_")]
    readers = {name for name in fan_out(channel_flops) if "." not in name}

    members = 0
    for inst in block.getInsts():
        unit = inst.getName().split(".")[0]
        if (unit in units and not inst.isFixed()) or inst.getName().startswith(extra) or inst.getName() in readers:
            group.addInst(inst)
            members += 1
    if members == 0:
        fail(f"no instance of {units} for the column fence")
    print(f"Column fence {to_um(box[0]):.2f} {to_um(box[1]):.2f} {to_um(box[2]):.2f} {to_um(box[3]):.2f}"
          f" holds {members} instances of {' '.join(units)}")


# ------------------------------------------------------------------------------
# Top: partitions in a row along the south edge, monitor keep-out
# ------------------------------------------------------------------------------


def floorplan_top():
    blocks = insts_of(env["BLOCK_MASTER"])
    if len(blocks) != 4:
        fail(f"expected four {env['BLOCK_MASTER']} instances, found {len(blocks)}")
    x, y = numbers("BLOCK_ORIGIN")
    spacing = float(env["BLOCK_SPACING"])
    halo = float(env["MACRO_HALO"])
    for inst in blocks:
        place_macro(inst, x, y, "R0")
        x += to_um(inst.getMaster().getWidth()) + spacing
    check_macros(blocks)

    # Rows only in the band above the partitions
    band_floor = max(inst.getBBox().yMax() for inst in blocks) + to_dbu(halo)
    cut_rows(0, 0, to_dbu(die_width), band_floor)

    size = float(env["KEEPOUT_SIZE"])
    keepout = (to_dbu(die_width - size), to_dbu(die_height - size),
               to_dbu(die_width), to_dbu(die_height))
    cut_rows(*keepout)
    odb.dbBlockage_create(block, *keepout)
    for name in env["KEEPOUT_LAYERS"].split():
        odb.dbObstruction_create(block, layers.findLayer(name), *keepout)
    if env.get("GUIDES"):
        from guides import guide_units
        guide_units(block, core, site_width, row_height)
    return blocks


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def place_pins_from_table(path):
    """Every signal port at the side, layer, position and size its row gives."""
    if not os.path.isfile(path):
        fail(f"no pin table {path}")
    rows = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, not 7")
            name, side, layer, order, position, width, depth = fields
            if name in rows:
                fail(f"{path}:{number}: {name} listed twice")
            if side not in ("north", "south", "east", "west"):
                fail(f"{path}:{number}: no side {side}")
            rows[name] = (side, layer, int(order), float(position), float(width), float(depth))
    ports = {bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    if ports - set(rows):
        fail(f"ports missing from {path}: {sorted(ports - set(rows))[:8]}")
    if set(rows) - ports:
        fail(f"{path} lists pins the netlist lacks: {sorted(set(rows) - ports)[:8]}")
    # The order column must follow the positions along each side
    for side in ("north", "south", "east", "west"):
        on_side = sorted((row[3], row[2], name) for name, row in rows.items() if row[0] == side)
        if [order for _, order, _ in on_side] != list(range(1, len(on_side) + 1)):
            fail(f"{path}: the order on the {side} side does not follow the positions")
    for name, (side, layer, order, position, width, depth) in rows.items():
        x, y = {"north": (position, die_height), "south": (position, 0),
                "west": (0, position), "east": (die_width, position)}[side]
        size = f"{width} {depth}" if side in ("north", "south") else f"{depth} {width}"
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary")
    print(f"Pins placed from {path}: {len(rows)}")


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------


def report_utilization(macros):
    core_box = block.getCoreArea()
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
        for blockage in block.getBlockages():
            cover = blockage.getBBox()
            width = min(box.xMax(), cover.xMax()) - max(box.xMin(), cover.xMin())
            height = min(box.yMax(), cover.yMax()) - max(box.yMin(), cover.yMin())
            if width > 0 and height > 0:
                row_area -= width * height
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not inst.getMaster().isBlock())
    print(f"Core area           {to_um(core_box.dx()) * to_um(core_box.dy()):12.0f} um2")
    print(f"Open row area       {row_area / dbu / dbu:12.0f} um2")
    print(f"Standard-cell area  {cell_area / dbu / dbu:12.0f} um2")
    print(f"Utilization         {100 * cell_area / row_area:12.1f} %")


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

if env["FLOORPLAN_STYLE"] == "partition":
    macros = floorplan_partition()
else:
    macros = floorplan_top()
place_pins_from_table(env["PIN_TABLE"])

report_utilization(macros)
tcl(f"write_db {out}/2_floorplan.odb")
