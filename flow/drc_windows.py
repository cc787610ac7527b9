#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)
CUTS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}  # V1 to V8


def window_of(clip, columns, rows):
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    die = None
    cuts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            die = top.dbbox_per_layer(index)
        elif (info.layer, info.datatype) in CUTS:
            cuts.append(index)
    if die is None or die.empty():
        raise SystemExit(f"{clip}: no die boundary")

    # A clip keeps whole shapes that reach into its window and a margin round it, the same on
    # every side. Vias are small, so the middle of their span is the window's middle.
    left = bottom = float("inf")
    right = top_edge = float("-inf")
    for index in cuts:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            centre = box.center()
            left, right = min(left, centre.x), max(right, centre.x)
            bottom, top_edge = min(bottom, centre.y), max(top_edge, centre.y)
            shapes.next()
    if left > right:
        raise SystemExit(f"{clip}: no via in the clip")
    dbu = layout.dbu
    x, y = (left + right) / 2 * dbu, (bottom + top_edge) / 2 * dbu
    column = int((x - die.left) / (die.width() / columns))
    row = int((y - die.bottom) / (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(f"{clip}: window ({column}, {row}) lies off the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description="Distinct DRC windows judged over several draws")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("draws", nargs="+", help="LABEL=FOLDER of each run's drc folder")
    args = parser.parse_args()

    total = args.columns * args.rows
    seen = set()
    for draw in args.draws:
        label, folder = draw.split("=", 1)
        clips = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not clips:
            raise SystemExit(f"{folder}: no window clips of a DRC run")
        judged = {window_of(clip, args.columns, args.rows) for clip in clips}
        if len(judged) != len(clips):
            raise SystemExit(f"{folder}: {len(clips)} clips fall in only {len(judged)} windows")
        new = len(judged - seen)
        seen |= judged
        print(f"{label:24s} {len(judged):5d} windows, {new:5d} not judged before, {len(seen):5d} in all "
              f"({100.0 * len(seen) / total:.1f}% of {total})")


if __name__ == "__main__":
    sys.exit(main())
