import re
import sys
from pathlib import Path

import klayout.db as kdb


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def die_from_def(path):
    units = None
    with path.open() as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    fail(f"no DIEAREA in {path}")


def main():
    if len(sys.argv) != 4:
        fail("handoff_check_gds.py GDS DEF TOP_CELL")
    gds, def_file, top_name = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    for path in (gds, def_file):
        if not path.is_file():
            fail(f"cannot read {path}")

    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"top cells {tops}, not {top_name} alone")
    top = layout.cell(top_name)
    box = top.dbbox()
    die = die_from_def(def_file)
    print(f"GDS  top cell {top_name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, database unit {layout.dbu} um")
    print(f"GDS  bounding box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
    print(f"DEF  die ({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f}) um")
    if any(abs(measured - expected) > 0.0005 for measured, expected in zip((box.left, box.bottom, box.right, box.top), die)):
        fail("the GDS bounding box is not the die")

    # macros without a layout of their own come out as empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"GDS  empty cells: {', '.join(empty) if empty else 'none'}")
    print(f"PASS  GDS read-back of {gds}")


main()
