# Distinct DRC windows of one or more sign-off drc runs, from their window GDS files
#
# usage: $PYTHON_EXE flow/drc_windows.py RUN_DRC_FOLDER...
#
# The sign-off clips the layout into 29 x 24 windows of the die and runs the
# deck on a draw of them. We locate each window by the extent of its clipped
# M7 (in x) and M6 (in y) shapes, since straps on those layers run across the
# whole window. A window near a macro may lack one of them, and is then placed
# by the part that it holds, so the count is an estimate.
import glob
import sys

import klayout.db as db

COLUMNS, ROWS = 29, 24
DIE_WIDTH, DIE_HEIGHT = 288.9, 231.12
width, height = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS

runs = {}
for folder in sys.argv[1:]:
    paths = glob.glob(folder + "/window*.gds")
    if not paths:
        sys.exit(f"{folder}: no window GDS files")
    windows = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        x_span = y_span = None
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = top.dbbox_per_layer(index)
            if box.empty():
                continue
            if (info.layer, info.datatype) == (70, 0):
                x_span = (box.left, box.right)
            if (info.layer, info.datatype) == (60, 0):
                y_span = (box.bottom, box.top)
        if x_span is None or y_span is None:
            sys.exit(f"{path}: no M6 or M7 shapes to place the window by")
        column = int(sum(x_span) / 2 / width)
        row = int(sum(y_span) / 2 / height)
        windows.add((column, row))
    runs[folder] = windows
    print(f"{folder}: {len(paths)} windows, {len(windows)} distinct")

union = set().union(*runs.values())
print(f"all runs: {len(union)} distinct windows of {COLUMNS * ROWS}")
