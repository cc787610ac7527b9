#!/usr/bin/env python3
"""Copies a DEF with its first west-edge signal pin moved to the east edge, for a check that must fail."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    lx, ly, ux, uy = map(int, re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in re.finditer(r"^\s*- (\S+) .*?;\s*$", pins[1], re.M | re.S):
        body = block[0]
        if "USE SIGNAL" not in body:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", body)
        if place and int(place[2]) - lx < min(ux - int(place[2]), int(place[3]) - ly, uy - int(place[3])):
            moved = body.replace(place[0], f"+ {place[1]} ( {ux - (int(place[2]) - lx)} {place[3]} ) {place[4]}")
            start = pins.start(1) + block.start()
            text = text[:start] + moved + text[start + len(body):]
            Path(target).write_text(text)
            print(f"moved {block[1]} from the west edge to the east edge")
            return 0
    print("no signal pin on the west edge")
    return 1


if __name__ == "__main__":
    sys.exit(main())
