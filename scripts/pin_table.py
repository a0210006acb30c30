# ==============================================================================
# pin_table.py : pin table of a level, written from or checked against a database
# ==============================================================================
#
#   openroad -python -exit scripts/pin_table.py DATABASE --write TABLE [--source NOTE]
#   openroad -python -exit scripts/pin_table.py DATABASE --check TABLE [--copy OUT]
#
# A pin table lists every signal port of a level: its side of the die, its
# layer, its order along that side (west to east, south to north), the
# position of its centre along the side and the pin's size, in um. The
# floorplan places the pins from the level's table (pins/LEVEL.pins).
# --write writes a table from the pins of a database; --check compares the
# pins of a database with a table, fails on any difference, and with --copy
# writes the hand-off copy of the table, marked as generated.

import argparse
import os
import sys

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--write")
parser.add_argument("--check")
parser.add_argument("--copy")
parser.add_argument("--source", default="")
arguments = parser.parse_args()

TOLERANCE = 0.005
COLUMNS = ("pin", "side", "layer", "order", "position", "width", "depth")


def stop(message):
    print(f"pin_table: {message}")
    sys.stdout.flush()
    os._exit(1)


def read_pins(path):
    """Rows of a database's signal ports, as the table holds them."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            stop(f"port {bterm.getName()} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        if distances[side] != 0:
            stop(f"port {bterm.getName()} does not touch the die edge")
        if side in ("north", "south"):
            position, width, depth = (box.xMin() + box.xMax()) / 2, box.getDX(), box.getDY()
        else:
            position, width, depth = (box.yMin() + box.yMax()) / 2, box.getDY(), box.getDX()
        rows.append({"pin": bterm.getName(), "side": side, "layer": box.getTechLayer().getName(),
                     "position": position / dbu, "width": width / dbu, "depth": depth / dbu})
    for side in ("north", "south", "east", "west"):
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["position"])
        for order, row in enumerate(on_side, 1):
            row["order"] = order
    return sorted(rows, key=lambda row: (row["side"], row["order"]))


def read_table(path):
    if not os.path.isfile(path):
        stop(f"no table {path}")
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != len(COLUMNS):
                stop(f"{path}:{number}: {len(text)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, text))
            try:
                row["order"] = int(row["order"])
                for name in ("position", "width", "depth"):
                    row[name] = float(row[name])
            except ValueError:
                stop(f"{path}:{number}: a number does not read")
            rows.append(row)
    return rows


def format_rows(rows):
    lines = [f"# {'pin':<24} {'side':<6} {'layer':<10} {'order':>5} {'position':>10} {'width':>6} {'depth':>6}"]
    for row in rows:
        lines.append(f"  {row['pin']:<24} {row['side']:<6} {row['layer']:<10} {row['order']:>5} "
                     f"{row['position']:>10.3f} {row['width']:>6.3f} {row['depth']:>6.3f}")
    return "\n".join(lines) + "\n"


pins = read_pins(arguments.database)

if arguments.write:
    with open(arguments.write, "w") as table:
        table.write(f"# Pin table of {os.path.basename(arguments.write).split('.')[0]}: the floorplan places "
                    "every signal pin from it.\n")
        table.write("# Columns: port, die side, layer, order along the side (west to east,\n"
                    "# south to north), centre along the side, width along the side and depth\n"
                    "# into the die, in um.\n")
        if arguments.source:
            table.write(f"# {arguments.source}\n")
        table.write(format_rows(pins))
    print(f"pin_table: {len(pins)} pins written to {arguments.write}")

if arguments.check:
    table = read_table(arguments.check)
    by_name = {row["pin"]: row for row in table}
    if len(by_name) != len(table):
        stop(f"{arguments.check} lists a pin twice")
    misses = []
    for row in pins:
        listed = by_name.pop(row["pin"], None)
        if listed is None:
            misses.append(f"{row['pin']}: not in the table")
            continue
        for name in ("side", "layer", "order"):
            if listed[name] != row[name]:
                misses.append(f"{row['pin']}: {name} {row[name]} in the database, {listed[name]} in the table")
        for name in ("position", "width", "depth"):
            if abs(listed[name] - row[name]) > TOLERANCE:
                misses.append(f"{row['pin']}: {name} {row[name]:.3f} in the database, "
                              f"{listed[name]:.3f} in the table")
    misses += [f"{name}: in the table, not in the database" for name in by_name]
    if misses:
        for miss in misses[:20]:
            print(f"pin_table: {miss}")
        stop(f"{len(misses)} differences between {arguments.database} and {arguments.check}")
    print(f"pin_table: the {len(pins)} pins of {arguments.database} match {arguments.check}")
    if arguments.copy:
        with open(arguments.copy, "w") as copy:
            copy.write(f"# Generated by scripts/pin_table.py from {arguments.check}, checked against\n"
                       f"# {arguments.database}. Do not edit: the source is {arguments.check}.\n")
            copy.write(format_rows(pins))

sys.stdout.flush()
os._exit(0)
