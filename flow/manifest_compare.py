"""Compare the view sums of two hand-off manifests, level by level."""

import argparse
import re
import sys

LEVELS = ("mlse_top", "mlse_tile")


def tables(path):
    try:
        with open(path) as document:
            lines = document.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {path}: {error}")
    found = {}
    for level in LEVELS:
        title = f"``{level}``:"
        if title not in lines:
            sys.exit(f"FAIL: {path} has no {level} view table")
        start = lines.index(title)
        if lines[start + 3].split()[:2] != ["view", "file"]:
            sys.exit(f"FAIL: {path}: the {level} view table has no header")
        rows = {}
        for line in lines[start + 5:]:
            if line.startswith("="):
                break
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                sys.exit(f"FAIL: {path}: unread row in the {level} view table: {line}")
            rows[fields[0]] = (fields[1], fields[3])
        if not rows:
            sys.exit(f"FAIL: {path}: the {level} view table is empty")
        found[level] = rows
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("reference")
    parser.add_argument("--differ", nargs="*", default=[], metavar="LEVEL:VIEW",
                        help="views whose sums may differ, compared otherwise")
    args = parser.parse_args()

    ours = tables(args.manifest)
    theirs = tables(args.reference)
    allowed = set(args.differ)
    failures = []
    for level in LEVELS:
        for view in sorted(ours[level].keys() | theirs[level].keys()):
            if view not in ours[level] or view not in theirs[level]:
                failures.append(f"{level} {view}: only in {'the reference' if view in theirs[level] else 'the manifest'}")
                continue
            name, digest = ours[level][view]
            other_name, other = theirs[level][view]
            if name != other_name:
                failures.append(f"{level} {view}: file {name} against {other_name}")
            elif digest == other:
                print(f"same      {level:9} {view:11} {digest[:16]}")
            elif f"{level}:{view}" in allowed:
                print(f"differs   {level:9} {view:11} {digest[:16]} against {other[:16]} (compared otherwise)")
            else:
                failures.append(f"{level} {view}: sha256 {digest[:16]} against {other[:16]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"pass  every view sum of {args.manifest} equals {args.reference}'s, or differs where listed")


if __name__ == "__main__":
    main()
