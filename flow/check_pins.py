#!/usr/bin/env python3
"""Checks that every signal pin of a DEF stands at the centre and on the layer that a place_pin
file lists for it, and that the file lists every signal pin and no other."""

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{\S+ \S+\}$")
TOLERANCE = 0.0015  # um, under one database unit and a half


def read_places(path):
    places, unread = {}, []
    for line in Path(path).read_text().splitlines():
        found = PLACE.match(line.strip())
        if found:
            places[found[1]] = (found[2], float(found[3]), float(found[4]))
        elif line.strip() and not line.startswith("#"):
            unread.append(line)
    return places, unread


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        return None
    dbu = float(units[1])
    pins = {}
    for block in re.split(r"^\s*- ", section[1], flags=re.M)[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (float(v) / dbu for v in layer.groups()[1:])
        pins[name] = (layer[1], float(place[1]) / dbu + (x0 + x1) / 2, float(place[2]) / dbu + (y0 + y1) / 2)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--places", required=True, help="place_pin file")
    parser.add_argument("def_file")
    args = parser.parse_args()

    places, unread = read_places(args.places)
    pins = read_pins(args.def_file)
    failures = []
    if unread:
        failures.append(f"{len(unread)} lines of {args.places} not read, first: {unread[0][:80]}")
    if not places:
        failures.append(f"{args.places} lists no pin")
    if pins is None:
        failures.append(f"{args.def_file}: no units or no PINS section")
        pins = {}
    elif not pins:
        failures.append(f"{args.def_file}: no signal pins")
    moved = []
    for name, pin in sorted(pins.items()):
        if name not in places:
            moved.append(f"{name} not listed")
        elif pin is None:
            moved.append(f"{name} has no layer or place")
        else:
            layer, x, y = places[name]
            if pin[0] != layer or abs(pin[1] - x) > TOLERANCE or abs(pin[2] - y) > TOLERANCE:
                moved.append(f"{name} at ({pin[1]:.4f}, {pin[2]:.4f}) on {pin[0]}, listed at ({x:.4f}, {y:.4f}) on {layer}")
    absent = sorted(set(places) - set(pins))
    if moved:
        failures.append(f"{len(moved)} pins elsewhere: " + "; ".join(moved[:3]))
    if absent:
        failures.append(f"{len(absent)} listed pins absent: " + ", ".join(absent[:3]))
    print(f"{args.def_file}: {len(pins)} signal pins, {len(places)} listed in {args.places}, "
          f"{len(pins) - len(moved)} at their listed centre and layer")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("PASS  pin places" if not failures else "FAIL  pin places")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
