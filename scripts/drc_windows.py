#!/usr/bin/env python3
"""Count the distinct DRC windows over several sign-off draws of one layout."""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def window_index(path, columns):
    """The window's place on the sign-off grid, from the shapes the cut kept.

    A window holds the die's outline and a few long straps whole, so only
    layers whose shapes span less than two windows place it."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    pitch_x = die.width() / columns
    pitch_y = die.height() / columns
    centres = []
    for layer in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 2 * pitch_x and box.height() < 2 * pitch_y:
            centres.append(box.center())
    if not centres:
        sys.exit("no layer places %s" % path)
    x = sum(point.x for point in centres) / len(centres)
    y = sum(point.y for point in centres) / len(centres)
    return int(x // pitch_x), int(y // pitch_y)


def windows(folder, columns):
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit("no window in %s" % folder)
    found = {window_index(path, columns) for path in paths}
    if len(found) != len(paths):
        sys.exit("%s: %d windows fall on %d places" % (folder, len(paths), len(found)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=28, help="windows along each edge")
    arguments = parser.parse_args()
    union = set()
    for folder in arguments.folders:
        drawn = windows(folder, arguments.columns)
        new = len(drawn - union)
        union |= drawn
        print("%s: %d windows, %d not drawn before" % (folder, len(drawn), new))
    print("distinct windows: %d of %d" % (len(union), arguments.columns ** 2))


if __name__ == "__main__":
    main()
