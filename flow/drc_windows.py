# Distinct DRC windows of one or more sign-off drc runs, from their window GDS files
#
# usage: $PYTHON_EXE flow/drc_windows.py [--list] [--without-straps] RUN_DRC_FOLDER...
#
# The sign-off clips the layout into 29 x 24 windows of the die and runs the
# deck on a draw of them. A window keeps every strap that crosses it whole, so
# we locate it by the extent of its M7 straps (in x) and M6 straps (in y). A
# window near a macro may lack one of them, and is then placed on that axis by
# the median centre of its other layers from M4 to M9 that stay within two
# windows on that axis. The cell layers are left out, because over a macro
# they hold only a few stray shapes. The count is an estimate.
import argparse
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db

COLUMNS, ROWS = 29, 24
DIE_WIDTH, DIE_HEIGHT = 288.9, 231.12
width, height = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS

BOUNDARY = (235, 0)
STRAPS = {"x": (70, 0), "y": (60, 0)}
UPPER = [(layer, 0) for layer in (40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)]
DRAWN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class InputError(Exception):
    pass


def layer_boxes(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise InputError(f"{path}: no top cell")
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes[(info.layer, info.datatype)] = box
    return boxes


def centre(boxes, axis, path, straps):
    """The window's centre on one axis, and what placed it."""
    size = width if axis == "x" else height

    def span(box):
        return (box.left, box.right) if axis == "x" else (box.bottom, box.top)

    strap = boxes.get(STRAPS[axis])
    if strap is not None and straps:
        return sum(span(strap)) / 2, "strap"
    centres = [sum(span(boxes[layer])) / 2 for layer in UPPER
               if layer in boxes and layer != STRAPS[axis]
               and span(boxes[layer])[1] - span(boxes[layer])[0] <= 2 * size]
    if not centres:
        raise InputError(f"{path}: no shapes from M4 to M9 to place the window by in {axis}")
    return statistics.median(centres), "other layers"


def place(path, straps):
    boxes = layer_boxes(path)
    die = boxes.get(BOUNDARY)
    if die is None or abs(die.width() - DIE_WIDTH) > 0.001 or abs(die.height() - DIE_HEIGHT) > 0.001:
        raise InputError(f"{path}: the die boundary is {die}, not {DIE_WIDTH} x {DIE_HEIGHT} um")
    x, x_by = centre(boxes, "x", path, straps)
    y, y_by = centre(boxes, "y", path, straps)
    column, row = int((x - die.left) / width), int((y - die.bottom) / height)
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise InputError(f"{path}: placed at column {column}, row {row}, off the {COLUMNS} x {ROWS} windows")
    return (column, row), "strap" if x_by == y_by == "strap" else "other layers"


def drawn_windows(folder):
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        with open(report) as file:
            notes = json.load(file)["checks"]["drc"]["notes"]
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"{report}: no drc check to read the draw from ({error})")
    for note in notes:
        match = DRAWN.search(note)
        if match:
            if int(match.group(2)) != COLUMNS * ROWS:
                raise InputError(f"{report}: the die has {match.group(2)} windows, not {COLUMNS * ROWS}")
            return int(match.group(1))
    raise InputError(f"{report}: the drc check does not say how many windows it drew")


def folder_windows(folder, straps=True, listing=False):
    """The windows of one drc run, and how many were placed by other layers."""
    paths = sorted(glob.glob(folder + "/window*.gds"))
    if not paths:
        raise InputError(f"{folder}: no window GDS files")
    drawn = drawn_windows(folder)
    if len(paths) != drawn:
        raise InputError(f"{folder}: {len(paths)} window GDS files, but the check drew {drawn}")

    # A draw never repeats a window, so two files at one place mean one was misplaced.
    windows = {}
    fallback = 0
    for path in paths:
        window, placed_by = place(path, straps)
        if window in windows:
            raise InputError(f"{path} and {windows[window]} are both placed at {window}")
        windows[window] = path
        fallback += placed_by != "strap"
        if listing:
            print(f"{path}: column {window[0]}, row {window[1]}, by {placed_by}")
    return set(windows), fallback, len(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="store_true", help="print where each window was placed")
    parser.add_argument("--without-straps", action="store_true",
                        help="place every window by its other layers, to compare with the straps")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    runs = {}
    try:
        for folder in args.folders:
            windows, fallback, count = folder_windows(folder, not args.without_straps, args.list)
            runs[folder] = windows
            print(f"{folder}: {count} windows, {len(windows)} distinct, {fallback} placed by other layers")
    except (OSError, RuntimeError, InputError) as error:
        print(f"FAIL {error}")
        return 1

    union = set().union(*runs.values())
    print(f"all runs: {len(union)} distinct windows of {COLUMNS * ROWS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
