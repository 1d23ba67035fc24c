#!/usr/bin/env python3
# Run under OpenROAD for its database module:
#   openroad -python scripts/pin_table.py DATABASE [TABLE]
#   openroad -python scripts/pin_table.py --tech TECH.lef ABSTRACT.lef [TABLE]
# DATABASE is a placed block (.odb); an abstract LEF of the top is read with the
# technology LEF, and its pins are taken from its macro of the same outline.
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
parser.add_argument("--tech", help="technology LEF, when DATABASE is an abstract LEF")
parser.add_argument("--macro", default="abe_top", help="macro of the abstract LEF")
args = parser.parse_args()

if not os.path.exists(args.database):
    stop(f"no database {args.database}")
database = odb.dbDatabase.create()
rows = []


def add_row(name, box, layer, dbu, die):
    edge = edge_of(box, die)
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    position = x if edge in ("south", "north") else y
    rank = EDGES.index(edge) if edge in EDGES else len(EDGES)
    rows.append((rank, position, name, edge, layer, x, y))


if args.database.endswith(".lef"):
    if not args.tech or not os.path.exists(args.tech):
        stop("an abstract LEF needs --tech with the technology LEF")
    odb.read_lef(database, args.tech)
    library = odb.read_lef(database, args.database)
    master = library.findMaster(args.macro) if library else None
    if master is None:
        stop(f"no macro {args.macro} in {args.database}")
    dbu = database.getTech().getDbUnitsPerMicron()
    die = odb.Rect(0, 0, master.getWidth(), master.getHeight())
    design = master.getName()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() is not None]
        if not boxes:
            stop(f"pin {mterm.getName()} has no shape")
        # the shape on the highest layer is the pin's landing
        box = max(boxes, key=lambda box: box.getTechLayer().getRoutingLevel())
        add_row(mterm.getName().replace("\\", ""), box, box.getTechLayer().getName(), dbu, die)
else:
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    design = block.getName()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not pins:
            stop(f"port {name} has no placed pin")
        for pin in pins:
            add_row(name, pin.getBBox(), pin.getBoxes()[0].getTechLayer().getName(), dbu, die)

lines = [f"# generated from {args.database} by openroad -python {' '.join(sys.argv)}, do not edit",
         f"# signal pins of {design}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, x and y at the pin center in um, "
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
