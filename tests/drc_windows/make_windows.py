#!/usr/bin/env python3
"""Writes a drc folder of small window GDS files, cut the way the sign-off cuts the die."""

import argparse
import json
import os

import klayout.db as db

DIE_WIDTH, DIE_HEIGHT = 288.9, 231.12
WIDTH, HEIGHT = DIE_WIDTH / 29, DIE_HEIGHT / 24


def window(path, column, row, drop=(), die=(DIE_WIDTH, DIE_HEIGHT)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("prach_fe")
    x0, y0 = column * WIDTH, row * HEIGHT
    x1, y1 = x0 + WIDTH, y0 + HEIGHT

    def add(layer, left, bottom, right, top_edge):
        if layer not in drop:
            top.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top_edge))

    add(235, 0, 0, *die)

    # straps cross the window whole: M5, M7 and M9 vertical, M6 and M8 horizontal
    for layer, offset in ((50, 0.4), (70, 0.6), (90, 1.2)):
        add(layer, x0 + offset, 2.1, x0 + offset + 0.5, DIE_HEIGHT - 2.1)
        add(layer, x1 - offset - 0.5, 2.1, x1 - offset, DIE_HEIGHT - 2.1)
    for layer, offset in ((60, 0.5), (80, 3.5)):
        add(layer, 2.1, y0 + offset, DIE_WIDTH - 2.1, y0 + offset + 0.5)
    add(60, 2.1, y1 - 1.0, DIE_WIDTH - 2.1, y1 - 0.5)

    # vias and a long M4 wire, clipped to the window
    for layer in (45, 55, 65):
        add(layer, x0 + 0.5, y0 + 0.6, x1 - 0.5, y1 - 0.6)
    add(40, x0 - 8.0, y0 + 0.2, x1 + 8.0, y1 - 0.2)

    # a stray cell far off, as over a macro
    add(1, x1 + 11.0, y0 + 4.0, x1 + 11.1, y0 + 4.2)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--case", default="good")
    args = parser.parse_args()

    drc = os.path.join(args.folder, "drc")
    os.makedirs(drc)
    windows = [(3, 4, ()), (12, 20, ((70,))), (28, 0, ((60,))), (0, 23, ((60, 70)))]
    drawn = len(windows)
    if args.case == "no_shapes":
        windows[1] = (12, 20, (40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90))
    elif args.case == "repeated":
        windows[2] = (3, 4, ())
    elif args.case == "count":
        drawn += 1
    for number, (column, row, drop) in enumerate(windows):
        die = (DIE_WIDTH / 2, DIE_HEIGHT) if args.case == "die" and number == 3 else (DIE_WIDTH, DIE_HEIGHT)
        window(os.path.join(drc, f"window{number}.gds"), column, row, drop, die)
    if args.case == "unreadable":
        with open(os.path.join(drc, "window0.gds"), "wb") as file:
            file.write(b"not a GDS file")
    if args.case == "empty":
        for number in range(len(windows)):
            os.remove(os.path.join(drc, f"window{number}.gds"))
    note = f"the deck ran on {drawn} of the die's 696 windows; --seed draws others"
    with open(os.path.join(args.folder, "report.json"), "w") as file:
        json.dump({"checks": {"drc": {"notes": [note]}}}, file)


if __name__ == "__main__":
    main()
