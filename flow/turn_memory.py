#!/usr/bin/env python3
"""Copies a DEF with one memory mirrored about its vertical axis, so its pins face the other way, for a check that must fail."""

import argparse
import re
import sys
from pathlib import Path

MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    place = re.search(rf"^\s*- {re.escape(args.instance)} fakeram\S* \+ (?:FIXED|PLACED) \( \S+ \S+ \) (\S+)", text, re.M)
    if not place or place[1] not in MIRRORED:
        print(f"no memory {args.instance} in a mirrorable orientation")
        return 1

    # The origin stays, because a DEF origin is the lower left corner of the outline in every orientation.
    text = text[:place.start(1)] + MIRRORED[place[1]] + text[place.end(1):]
    Path(args.target).write_text(text)
    print(f"turned {args.instance} from {place[1]} to {MIRRORED[place[1]]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
