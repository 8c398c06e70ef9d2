import glob
import sys

import klayout.db as db

# Map of the windows that sign-off's DRC runs checked, from their window files. Each window is placed by the
# extent of its V2 shapes (GDS 25/0), which the clip holds to the window, while the supply rails span the die.
# Usage: drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]
WINDOW_UM = 10
V2 = (25, 0)

checked = set()
for folder in sys.argv[1:]:
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}")
    placed = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        shapes = db.Region(top.begin_shapes_rec(layout.find_layer(*V2)))
        if shapes.is_empty():
            sys.exit(f"drc_windows: no V2 shape in {path}")
        center = shapes.bbox().to_dtype(layout.dbu).center()
        placed.add((int(center.x // WINDOW_UM), int(center.y // WINDOW_UM)))
    print(f"drc_windows: {folder}: {len(files)} windows, {len(placed)} places")
    checked |= placed

die = db.Layout()
die.read(files[0])
box = die.top_cell().dbbox()
columns = int(-(-box.width() // WINDOW_UM))
rows = int(-(-box.height() // WINDOW_UM))
print(f"drc_windows: {len(checked)} of {columns * rows} windows checked")
for row in reversed(range(rows)):
    print("".join("#" if (column, row) in checked else "." for column in range(columns)))
