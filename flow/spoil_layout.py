#!/usr/bin/env python3
"""Copies a DEF with some cells swapped to SLVT, some removed or the upper row of tiles raised, for checks that must fail."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slvt", type=float, default=0.0, help="share of the switching cells swapped to SLVT")
    parser.add_argument("--remove", type=float, default=0.0, help="share of the switching cells removed")
    parser.add_argument("--raise-tiles", type=float, default=0.0, help="microns by which the upper row of tiles moves up")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^\s*- .*?;\s*\n", section[2], re.M | re.S)

    masters = [entry.split()[2] for entry in entries]
    switching = [index for index, master in enumerate(masters) if master.endswith(("_R", "_L")) and not master.startswith(PHYSICAL)]
    swapped = set(switching[::round(1 / args.slvt)]) if args.slvt else set()
    removed = set(switching[1::round(1 / args.remove)]) if args.remove else set()

    tile_rows = sorted({int(y) for y in re.findall(r"^\s*- \S+ mlse_tile \+ \w+ \( \S+ (\S+) \)", section[2], re.M)})
    upper = tile_rows[-1] if len(tile_rows) > 1 else None
    lift = round(args.raise_tiles * dbu)

    kept = []
    for index, entry in enumerate(entries):
        if index in removed:
            continue
        if index in swapped:
            entry = re.sub(r"_ASAP7_75t_[RL] ", "_ASAP7_75t_SL ", entry, count=1)
        place = re.search(r"^(\s*- \S+ mlse_tile \+ \w+ \( \S+ )(\S+)( \))", entry)
        if lift and place and int(place[2]) == upper:
            entry = entry.replace(place[0], f"{place[1]}{upper + lift}{place[3]}")
        kept.append(entry)

    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    text = text[:section.start()] + body + text[section.start(2) + len(section[2]):]
    Path(args.target).write_text(text)
    print(f"swapped {len(swapped)} and removed {len(removed)} of {len(switching)} cells"
          + (f", raised the tiles at y = {upper / dbu:g} um by {args.raise_tiles:g} um" if lift and upper is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
