"""Cells that a layout holds and its start does not, fillers and decaps aside, with their places."""
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")


def components(path):
    found = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return found
            elif inside:
                if not line.lstrip().startswith("- "):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    sys.exit(f"{path}: a component that is not placed or not read: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    sys.exit(f"{path}: no END COMPONENTS, the file is cut short")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start = {n: c for n, c in components(args.start).items() if not PHYSICAL.match(c[0])}
    layout = {n: c for n, c in components(args.layout).items() if not PHYSICAL.match(c[0])}
    added = sorted(set(layout) - set(start))
    removed = sorted(set(start) - set(layout))
    moved = sorted(n for n in start if n in layout and start[n][1:] != layout[n][1:])
    resized = sorted(n for n in start if n in layout and start[n][0] != layout[n][0])
    with open(args.output, "w") as out:
        for name in added:
            master, x, y, _ = layout[name]
            out.write(f"{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\n")
    kinds = Counter(layout[n][0].split("_")[0] for n in added)
    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print("added by cell: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items(), key=lambda i: -i[1])))
    for name in (removed + moved)[:10]:
        print(f"changed: {name}")
    if removed or moved:
        sys.exit(1)


if __name__ == "__main__":
    main()
