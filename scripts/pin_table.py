#!/usr/bin/env python3
# Run under OpenROAD for its database module:
#   openroad -python scripts/pin_table.py DATABASE [TABLE]
import argparse
import os
import sys

import odb

EDGES = ("south", "west", "north", "east")


def edge_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def stop(text):
    print(f"pin_table: {text}")
    sys.stdout.flush()
    os._exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("table", nargs="?", help="output file, standard output if left out")
args = parser.parse_args()

if not os.path.exists(args.database):
    stop(f"no database {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
    if not pins:
        stop(f"port {name} has no placed pin")
    for pin in pins:
        box = pin.getBBox()
        edge = edge_of(box, die)
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        position = x if edge in ("south", "north") else y
        rank = EDGES.index(edge) if edge in EDGES else len(EDGES)
        rows.append((rank, position, name, edge, pin.getBoxes()[0].getTechLayer().getName(), x, y))

lines = [f"# generated from {args.database} by openroad -python {' '.join(sys.argv)}, do not edit",
         f"# signal pins of {block.getName()}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, x and y at the pin center in um, "
         "south and north edges from west to east, west and east edges from south to north",
         f"{'name':<16} {'edge':<6} {'layer':<5} {'x':>9} {'y':>9}"]
for _, _, name, edge, layer, x, y in sorted(rows):
    lines.append(f"{name:<16} {edge:<6} {layer:<5} {x:9.3f} {y:9.3f}")

if args.table:
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} pins written to {args.table}")
else:
    print("\n".join(lines))
sys.stdout.flush()
os._exit(0)
