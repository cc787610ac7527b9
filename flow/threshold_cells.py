#!/usr/bin/env python3
"""Counts a level's placed cells and their area by threshold and kind, from its DEF."""

import argparse
import re
import sys
from collections import Counter

from check_layout import Def, read_sizes

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kind(master):
    if master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffers"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--area-budget", type=float, help="um2 of cells that the level may hold")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = Def(args.def_file)
    counts = Counter()
    areas = Counter()
    for name, component in layout.components.items():
        master = component["master"]
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not found or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"FAIL no LEF size for {master}")
        width, height = sizes[master]
        key = (THRESHOLDS[found[1]], kind(master))
        counts[key] += 1
        areas[key] += width * height
    if not counts:
        sys.exit(f"FAIL no standard cell in {args.def_file}")

    total = sum(counts.values())
    area = sum(areas.values())
    kinds = ["flops", "clock gates", "buffers", "logic", "ties"]
    print(f"{'threshold':<10}" + "".join(f"{k:>13}" for k in kinds) + f"{'cells':>9}{'share':>8}{'area um2':>11}")
    for threshold in ("RVT", "LVT", "SLVT"):
        row = [counts[(threshold, k)] for k in kinds]
        cells = sum(row)
        cell_area = sum(areas[(threshold, k)] for k in kinds)
        print(f"{threshold:<10}" + "".join(f"{n:>13}" for n in row)
              + f"{cells:>9}{100.0 * cells / total:>7.1f}%{cell_area:>11.1f}")
    print(f"{'all':<10}" + "".join(f"{sum(counts[(t, k)] for t in THRESHOLDS.values()):>13}" for k in kinds)
          + f"{total:>9}{100.0:>7.1f}%{area:>11.1f}")
    if args.area_budget is not None:
        verdict = "PASS" if area <= args.area_budget else "FAIL"
        print(f"{verdict}  cell area {area:.1f} um2 against {args.area_budget:.1f} um2")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
