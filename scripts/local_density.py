"""Standard-cell density of a placed or routed database, overall and in square bins.

Usage: openroad -python -no_init scripts/local_density.py DB [--bin UM]

Prints the cell count and area, the area of the rows, their ratio, and the share of
cell area in bins by local density (cell area over row area of each bin), so that the
clustering of a placement can be read beside its average. Tap cells count as cells;
blocks (tiles, memories) do not. Exits 1 if the database has no rows or no cells.
"""
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--bin", type=float, default=10.0, help="bin side in um")
parser.add_argument("--list", type=int, default=10, help="densest bins to list")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
chip = db.getChip()
if chip is None:
    sys.exit(f"{args.db}: no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
side = int(args.bin * dbu)

rows = {}
row_area = 0
for row in block.getRows():
    box = row.getBBox()
    row_area += box.dx() * box.dy()
    # split each row over the bins it crosses
    for bx in range(box.xMin() // side, (box.xMax() - 1) // side + 1):
        x1 = max(box.xMin(), bx * side)
        x2 = min(box.xMax(), (bx + 1) * side)
        by = ((box.yMin() + box.yMax()) // 2) // side
        rows[(bx, by)] = rows.get((bx, by), 0) + (x2 - x1) * box.dy()

cells = {}
count = 0
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    area = box.getDX() * box.getDY()
    count += 1
    cell_area += area
    key = (((box.xMin() + box.xMax()) // 2) // side, ((box.yMin() + box.yMax()) // 2) // side)
    cells[key] = cells.get(key, 0) + area

if row_area == 0 or count == 0:
    sys.exit(f"{args.db}: no rows or no placed cells")

print(f"{count} cells, {cell_area / dbu / dbu:.0f} um2 in {row_area / dbu / dbu:.0f} um2 of rows: "
      f"{100.0 * cell_area / row_area:.1f}%")
edges = [0.0, 0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 10.0]
shares = [0] * (len(edges) - 1)
densest = 0.0
for key, area in cells.items():
    # a cell whose centre falls in a bin with no rows counts at full density
    density = area / rows[key] if rows.get(key) else 10.0
    densest = max(densest, density if rows.get(key) else densest)
    for i in range(len(shares)):
        if edges[i] <= density < edges[i + 1]:
            shares[i] += area
            break
print(f"cell area by the density of its {args.bin:g} um bin:")
for i, share in enumerate(shares):
    high = "up" if edges[i + 1] > 1.5 else f"{100 * edges[i + 1]:.0f}%"
    print(f"  {100 * edges[i]:3.0f}% to {high:>4}: {100.0 * share / cell_area:5.1f}% of cell area")
print(f"densest bin with rows: {100.0 * densest:.0f}%")
ranked = sorted((area / rows[key], key) for key, area in cells.items() if rows.get(key, 0) > 0.25 * side * side)
print(f"densest bins with at least a quarter of rows (x, y of the lower left corner in um):")
for density, (bx, by) in reversed(ranked[-args.list:]):
    print(f"  {bx * args.bin:7.1f} {by * args.bin:7.1f}: {100.0 * density:.0f}%")
