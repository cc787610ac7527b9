#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)


def window_of(clip, columns, rows):
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    die = None
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        extent = top.dbbox_per_layer(index)
        if extent.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = extent
        else:
            centres.append(extent.center())
    if die is None or not centres:
        raise SystemExit(f"{clip}: no die boundary or no shapes")

    # A clip keeps whole shapes that reach into its window, so each layer spreads a little
    # differently; the middle of the layers' centres lies in the window.
    x = statistics.median(point.x for point in centres)
    y = statistics.median(point.y for point in centres)
    column = int((x - die.left) / (die.width() / columns))
    row = int((y - die.bottom) / (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(f"{clip}: centre ({x:.2f}, {y:.2f}) lies off the die")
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
