import bisect
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10.0, 0.6


def grid(gds, top):
    layout = db.Layout()
    layout.read(str(gds))
    box = layout.cell(top).dbbox()
    columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    xs = [box.left + (box.right - box.left) * i / columns for i in range(columns + 1)]
    ys = [box.bottom + (box.top - box.bottom) * j / lines for j in range(lines + 1)]
    return columns, lines, xs, ys


# The sign-off drc cuts every shape near a window whole, so the window is the square of the die's
# grid whose zone the cut shapes touch, all but the nearest tap cell's. The die's boundary is left
# out, since it touches every square.
def window_of(path, top, columns, lines, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    die = db.DBox(xs[0], ys[0], xs[-1], ys[-1])
    shapes = [shape.dbbox() for layer in layout.layer_indexes() for shape in cell.shapes(layer).each()]
    shapes = [box for box in shapes if box != die]
    if not shapes:
        raise SystemExit(f"FAIL  {path}: no shapes")
    # the median shape centre lies in the window, so only its square and the neighbours compete
    middle_x = sorted(box.center().x for box in shapes)[len(shapes) // 2]
    middle_y = sorted(box.center().y for box in shapes)[len(shapes) // 2]
    column = min(max(bisect.bisect_right(xs, middle_x) - 1, 0), columns - 1)
    line = min(max(bisect.bisect_right(ys, middle_y) - 1, 0), lines - 1)
    counts = {}
    for i in range(max(column - 1, 0), min(column + 2, columns)):
        for j in range(max(line - 1, 0), min(line + 2, lines)):
            zone = db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]).enlarged(MARGIN_UM, MARGIN_UM)
            counts[i, j] = sum(box.touches(zone) for box in shapes)
    ranked = sorted(counts, key=counts.get, reverse=True)
    best, second = ranked[0], ranked[1]
    if counts[best] < 0.95 * len(shapes) or counts[second] >= counts[best]:
        raise SystemExit(f"FAIL  {path}: no single square holds the cut ({counts[best]} and {counts[second]} "
                         f"of {len(shapes)} shapes)")
    return best


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) < 3:
        raise SystemExit("usage: drc_windows.py DIE.gds TOP DRC_FOLDER... [--list]")
    gds, top, folders = Path(args[0]), args[1], [Path(folder) for folder in args[2:]]
    columns, lines, xs, ys = grid(gds, top)
    covered = {}
    for folder in folders:
        files = sorted(folder.glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            raise SystemExit(f"FAIL  {folder}: no window files")
        for path in files:
            log = path.with_suffix(".log")
            if not log.exists() or "DECK FINISHED" not in log.read_text(errors="replace"):
                raise SystemExit(f"FAIL  {path}: the deck did not finish on this window")
        squares = [window_of(path, top, columns, lines, xs, ys) for path in files]
        if len(set(squares)) != len(squares):
            raise SystemExit(f"FAIL  {folder}: two window files on one square")
        new = len(set(squares) - set(covered))
        for square in squares:
            covered.setdefault(square, []).append(folder)
        print(f"draw {folder}: {len(squares)} windows, {new} not judged before")
    total = columns * lines
    print(f"covered {len(covered)} of {total} windows ({columns} x {lines}) in {len(folders)} draws")
    if "--list" in sys.argv:
        for j in reversed(range(lines)):
            print("".join("#" if (i, j) in covered else "." for i in range(columns)))
    missing = [(i, j) for i in range(columns) for j in range(lines) if (i, j) not in covered]
    if missing:
        print(f"not judged: {len(missing)} windows")
        sys.exit(1)
    print("every window judged at least once")


if __name__ == "__main__":
    main()
