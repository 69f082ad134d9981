# Read-back of a hand-off GDS against its LEF abstract
import re
import sys

import klayout.db as db

design, gds, lef, report = sys.argv[1:5]

with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
if not size:
    sys.exit(f"FAIL {lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [design]:
    faults.append(f"top cells {tops}, expected [{design}]")
top = layout.cell(design)

# A cell with neither shapes nor children is a layout that the stream lost.
empty = []
for cell in layout.each_cell():
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    faults.append(f"{len(empty)} empty cells, first {empty[:5]}")

lines = []
if top is not None:
    box = top.dbbox()
    lines.append(f"bbox_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    lines.append(f"lef_size_um {width:.3f} {height:.3f}")
    tolerance = 0.001
    if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
        faults.append(f"shapes outside the LEF outline {width} x {height} um")
    children = {}
    for instance in top.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    blocks = {name: count for name, count in children.items()
              if "_ASAP7_75t_" not in name and not name.upper().startswith("VIA")}
    lines.append(f"cells {layout.cells()} layers {len(layout.layer_indexes())} instances {sum(children.values())}")
    lines.append("blocks " + (" ".join(f"{name}:{count}" for name, count in sorted(blocks.items())) or "none"))
for fault in faults:
    lines.append(f"FAIL {fault}")
lines.append(f"GDS {'FAIL' if faults else 'PASS'} {design}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
