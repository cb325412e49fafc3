import re
import sys

import klayout.db as db

gds, lef = sys.argv[1:3]
failures = 0
passes = 0


def result(ok, item, detail):
    global failures, passes
    print(f"{'PASS' if ok else 'FAIL'} {item} {detail}")
    if ok:
        passes += 1
    else:
        failures += 1


try:
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == ["mmcs"], "gds/top", f"top cells {tops}")
    top = layout.cell("mmcs")

    # outline against the abstract's size
    with open(lef) as file:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.M)
    box = top.dbbox()
    width, height = float(size[1]), float(size[2])
    ok = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - width) < 1e-6 and abs(box.top - height) < 1e-6
    result(ok, "gds/outline", f"{box}, abstract {width} x {height} um")

    # The kit ships no layout for the SRAM, so its cell is the only empty one.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    result(empty in ([], ["fakeram7_128x64"]), "gds/cells",
           f"{top.child_instances()} instances of {layout.cells() - 1} cells, empty {empty}")
except Exception as error:
    print(f"FAIL gds/read could not run: {error}")
    failures += 1

if failures or not passes:
    print(f"HANDOFF CHECK gds FAIL ({failures} items)")
    sys.exit(1)
print(f"HANDOFF CHECK gds PASS ({passes} items)")
