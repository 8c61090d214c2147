# Which windows of the ECO layout the sampled DRC runs have checked, the changed ones first
#
# Run with klayout -b -r eco/drc_windows.py -rd before=A.gds -rd after=B.gds -rd draws=DIR1,DIR2,...
# Each DIR is the drc folder of one sign-off run on the after layout, holding one GDS a checked window. The die is
# cut into a grid of about 10 um squares (24 x 15 on this outline), and each window file holds one square with a
# halo. A window's square is found from the middle of its vias, which are clipped to it. A square is changed where
# a wire of the top cell differs, or where a cell or via placement was added or removed. The report ends with the
# windows of the die that no draw checked.

import glob
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_diff import changed_wiring, fail, placement_changes, read_layout  # noqa: E402

WINDOW_UM = 10.0
# The via layers V1 to V8, which a window file keeps only inside its square and halo
# Wires and cell layouts reach beyond it, and a window over an SRAM has no V1.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def grid_of(layout):
    # Columns and rows of the window grid, and the size of a square in um
    box = layout.top_cell().dbbox()
    if box.empty():
        fail("the layout has no outline")
    columns = max(1, round(box.width() / WINDOW_UM))
    rows = max(1, round(box.height() / WINDOW_UM))
    return box, columns, rows, box.width() / columns, box.height() / rows


def squares_of(box, grid):
    # Every square that a box in um touches
    die, columns, rows, width, height = grid
    first_column = max(0, int((box.left - die.left) // width))
    last_column = min(columns - 1, int((box.right - die.left) // width))
    first_row = max(0, int((box.bottom - die.bottom) // height))
    last_row = min(rows - 1, int((box.top - die.bottom) // height))
    return {(c, r) for c in range(first_column, last_column + 1) for r in range(first_row, last_row + 1)}


def changed_squares(before, after, grid):
    # Squares with changed wiring in the top cell, or an added or removed placement
    squares = {}
    for changed in changed_wiring(before, after).values():
        for polygon in changed.each():
            for square in squares_of(polygon.bbox().to_dtype(after.dbu), grid):
                squares.setdefault(square, set()).add("wiring")
    added, removed = placement_changes(before, after)
    for label, changes in (("added", added), ("removed", removed)):
        for (name, _), box in changes:
            kind = "via" if name.startswith("VIA") else ("filler" if "FILL" in name.upper() else "cell")
            for square in squares_of(box, grid):
                squares.setdefault(square, set()).add(f"{kind} {label}")
    return squares


def checked_squares(folder, grid):
    # The square of each window file in one draw
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail(f"no window files in {folder}")
    die, columns, rows, width, height = grid
    squares = set()
    for path in files:
        layout = read_layout(path)
        box = pya.DBox()
        for layer in VIA_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                box += layout.top_cell().dbbox_per_layer(index)
        if box.empty():
            fail(f"{path} has no vias to place the window by")
        if box.width() > 1.5 * width or box.height() > 1.5 * height:
            fail(f"{path} holds vias over {box}, not one window")
        center = box.center()
        square = (int((center.x - die.left) // width), int((center.y - die.bottom) // height))
        if not (0 <= square[0] < columns and 0 <= square[1] < rows):
            fail(f"{path} lies outside the die")
        squares.add(square)
    if len(squares) != len(files):
        fail(f"{len(files)} window files in {folder} give only {len(squares)} squares")
    return squares


def main():
    before = read_layout(before_file)  # noqa: F821 (set by klayout -rd)
    after = read_layout(after_file)  # noqa: F821
    grid = grid_of(after)
    die, columns, rows, width, height = grid
    print(f"Grid: {columns} x {rows} windows of {width:.3f} x {height:.3f} um")
    changed = changed_squares(before, after, grid)
    if not changed:
        fail("the two layouts do not differ")
    with_cells = {square for square, kinds in changed.items() if "cell added" in kinds}
    print(f"Changed windows: {len(changed)}, of which {len(with_cells)} hold an added cell")
    union = set()
    for folder in draw_folders:
        checked = checked_squares(folder, grid)
        union |= checked
        print(f"Draw {folder}: {len(checked)} windows, {len(checked & set(changed))} changed, "
              f"{len(checked & with_cells)} with an added cell")
    print(f"All draws: {len(union)} windows, {len(union & set(changed))} of {len(changed)} changed, "
          f"{len(union & with_cells)} of {len(with_cells)} with an added cell")
    for square in sorted(changed):
        state = "checked" if square in union else "not checked"
        print(f"  window column {square[0]} row {square[1]}: {', '.join(sorted(changed[square]))}: {state}")
    unchecked = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in union)
    print(f"Windows of the die that no draw checked: {len(unchecked)} of {columns * rows}")
    for column, row in unchecked:
        print(f"  window column {column} row {row}: not checked")


before_file = globals().get("before")
after_file = globals().get("after")
draws_text = globals().get("draws")
if not before_file or not after_file or not draws_text:
    fail("give -rd before=A.gds -rd after=B.gds -rd draws=DIR1,DIR2")
draw_folders = [folder for folder in draws_text.split(",") if folder]
main()
