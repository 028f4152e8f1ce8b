# Usage: $PYTHON_EXE scripts/handoff_gds.py LAYOUT.gds ABSTRACT.lef DESIGN
# Opens the hand-off GDS and holds its top cell to the abstract's outline. Ends with GDS PASS or GDS FAIL.
import re
import sys

import klayout.db

gds, lef, design = sys.argv[1:4]

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
width, height = float(size.group(1)), float(size.group(2))

layout = klayout.db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox()
print(f"top cells {tops}, outline {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
      f"{layout.top_cell().child_instances()} instances of {layout.cells() - 1} cells, {len(layout.layer_indexes())} layers")

failures = []
if tops != [design]:
    failures.append(f"top cells are {tops}, not {design} alone")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
    failures.append(f"outline differs from the abstract's {width} x {height} um")
for failure in failures:
    print(f"FAIL  {failure}")
print("GDS FAIL" if failures else "GDS PASS")
sys.exit(1 if failures else 0)
