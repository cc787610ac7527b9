#!/usr/bin/env python3
"""Checks a placed DEF against the floorplan and scan settings of its level."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in Path(path).read_text().splitlines():
        # A grade's overlay sources the base settings from the flow folder first.
        sourced = re.match(r"\s*source\s+\$::env\(FLOW_DIR\)/(\S+)", line)
        if sourced:
            read_settings(Path(path).parent / sourced[1], settings)
            continue
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            value = found[2].strip("{}").split()
            settings[found[1]] = value if found[2].startswith("{") else value[0]
    return settings


def read_sizes(lef_paths):
    sizes, name = {}, None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_directions(lef_paths):
    directions, name, pin = {}, None, None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                directions[name] = {}
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[name][pin] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return directions


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        box = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(count), float(step) / self.dbu)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)]
        self.components = {}
        for name, master, body in re.findall(r"^\s*- (\S+) (\S+)((?:(?!;\s*$).)*?);\s*$", self.section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", body)
            self.components[name] = {
                "master": master,
                "at": (float(place[1]) / self.dbu, float(place[2]) / self.dbu) if place else None,
                "orient": place[3] if place else None,
                "halo": "+ HALO" in body,
            }
        self.pins = {}
        for block in re.split(r"^\s*- ", self.section(text, "PINS"), flags=re.M)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            self.pins[name] = {
                "layer": layer[1] if layer else None,
                "at": (float(place[1]) / self.dbu, float(place[2]) / self.dbu) if place else None,
                "use": use[1] if use else "SIGNAL",
            }
        self.blockages = re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "BLOCKAGES"), re.S)
        # Connections come before the first option, so routing points are never read as pins.
        self.nets = [re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", body, maxsplit=1)[0])
                     for body in re.findall(r"^\s*- \S+(.*?);\s*$", self.section(text, "NETS"), re.M | re.S)]
        self.supply_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+|Pad)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found[1] if found else ""

    def side(self, point):
        x, y = point
        lx, ly, ux, uy = self.die
        gaps = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        return min(gaps, key=gaps.get)


def layer_number(name):
    return int(name[1:]) if name and name[1:].isdigit() else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slvt-max", type=float, help="largest share of SLVT cells, as a fraction")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    layout = Def(args.def_file)
    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures.append(name)

    def area(master):
        width, height = sizes[master]
        return width * height

    missing = sorted({c["master"] for c in layout.components.values()} - sizes.keys())
    check("views", not missing, f"{len(sizes)} masters read" + (f", no size for {missing[:5]}" if missing else ""))
    if missing:
        return 1

    blocks = {name: c for name, c in layout.components.items() if c["master"].startswith(("fakeram", "mlse_"))}
    cells = {name: c for name, c in layout.components.items() if name not in blocks}

    # PLACEMENT
    unplaced = [name for name, c in layout.components.items() if c["at"] is None]
    check("placed", not unplaced, f"{len(unplaced)} of {len(layout.components)} instances unplaced")
    taps = [c for c in cells.values() if c["master"].startswith("TAPCELL")]
    check("taps", bool(taps), f"{len(taps)} tap cells")

    # UTILIZATION
    row_height = min(h for w, h in (sizes[c["master"]] for c in taps)) if taps else 0.27
    core = sum(count * step * row_height for _, _, count, step in layout.rows)
    logic = sum(area(c["master"]) for c in cells.values() if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    if "utilization" in settings:
        target = float(settings["utilization"])
        tolerance = float(settings.get("utilization_tolerance", 0.04))
        share = logic / core if core else 0.0
        check("utilization", abs(share - target) <= tolerance,
              f"{100 * share:.1f}% of {core:.0f} um2 of rows, target {100 * target:.0f}% +- {100 * tolerance:.0f}")
    if "aspect_ratio" in settings:
        lx, ly, ux, uy = layout.die
        ratio = (uy - ly) / (ux - lx)
        target = float(settings["aspect_ratio"])
        check("aspect", abs(ratio - target) <= 0.1 * target, f"height over width {ratio:.2f}, target {target:g}")

    # THRESHOLD VOLTAGE
    # Taps, fill and decaps are left out of the count, so the share is that of the cells that switch.
    if args.slvt_max is not None:
        switching = [c for c in cells.values() if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
        fast = [c for c in switching if c["master"].endswith("_SL")]
        share = len(fast) / len(switching) if switching else 1.0
        check("slvt_share", bool(switching) and share <= args.slvt_max,
              f"{len(fast)} of {len(switching)} cells are SLVT ({100 * share:.1f}%), limit {100 * args.slvt_max:g}%")

    # PINS
    sides = {side: settings.get(f"pins_{side}", []) for side in ("west", "east", "south", "north")}
    wrong, unlisted = [], []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            unlisted.append(name)
        elif pin["at"] is None or layout.side(pin["at"]) != wanted[0]:
            wrong.append(f"{name} on {layout.side(pin['at']) if pin['at'] else 'no'} edge, not {wanted[0]}")
    signal_pins = [p for p in layout.pins.values() if p["use"] not in ("POWER", "GROUND")]
    check("pin_sides", not wrong and not unlisted,
          f"{len(signal_pins)} signal pins" + (f"; {'; '.join(wrong[:5])}" if wrong else "") +
          (f"; no side given for {unlisted[:5]}" if unlisted else ""))

    # ROUTING LAYERS
    top = layer_number(settings["max_routing_layer"])
    high = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"]) > top]
    check("pin_layers", not high, f"signal pins up to {settings['max_routing_layer']}" + (f"; above it: {high[:5]}" if high else ""))
    supply_pins = {pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
    if "supply_pin_layer" in settings:
        check("supply_pins", supply_pins == {settings["supply_pin_layer"]},
              f"supply pins on {sorted(supply_pins)}, wanted {settings['supply_pin_layer']}")
    supply_top = max(map(layer_number, layout.supply_layers), default=0)
    wanted_top = layer_number(settings.get("supply_top_layer", settings["max_routing_layer"]))
    check("supply_layers", 0 < supply_top <= wanted_top, f"grid up to M{supply_top}, limit M{wanted_top}")

    # SCAN
    plain = [c for c in cells.values() if re.match(r"DFF|DFFH|DFFL", c["master"])]
    scan = [c for c in cells.values() if c["master"].startswith("SDF")]
    flops = len(plain) + len(scan)
    share = len(scan) / flops if flops else 0.0
    check("scan_share", share >= float(settings["scan_share_min"]),
          f"{len(scan)} of {flops} flops are scan flops ({100 * share:.1f}%)")

    # MACROS
    if blocks:
        check_macros(layout, blocks, settings, sizes, read_directions(args.lef), check)
    return 1 if failures else 0


def pin_edge(orient):
    """The edge of a macro that holds its pins, which lie on the left edge of its own outline."""
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient)


PASSING = ("BUF", "INV", "CKINVDC", "HB")
TIES = ("TIEHI", "TIELO")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def centre(layout, sizes, name):
    component = layout.components[name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["at"][0] + width / 2, component["at"][1] + height / 2


class Tracer:
    """Follows a net through buffers and inverters to the logic cells that finally drive or load it."""

    def __init__(self, layout, directions, skipped):
        self.layout, self.directions, self.skipped = layout, directions, skipped
        self.unknown = set()
        self.attached = {}
        for index, net in enumerate(layout.nets):
            for inst, pin in net:
                self.attached.setdefault(inst, []).append((pin, index))

    def direction(self, inst, pin):
        component = self.layout.components.get(inst)
        found = self.directions.get(component["master"], {}).get(pin) if component else None
        if found is None:
            self.unknown.add(f"{inst}/{pin}")
        return found

    def reach(self, net, forward):
        wanted, onward = ("INPUT", "OUTPUT") if forward else ("OUTPUT", "INPUT")
        logic, seen, pending = set(), set(), [net]
        while pending:
            index = pending.pop()
            if index in seen:
                continue
            seen.add(index)
            for inst, pin in self.layout.nets[index]:
                if inst == "PIN" or inst in self.skipped or self.direction(inst, pin) not in (wanted, "INOUT"):
                    continue
                master = self.layout.components[inst]["master"]
                if master.startswith(TIES + PHYSICAL):
                    continue
                if master.startswith(PASSING):
                    pending += [other for name, other in self.attached[inst] if self.direction(inst, name) == onward]
                else:
                    logic.add(inst)
        return logic


def check_macros(layout, blocks, settings, sizes, directions, check):
    memories = {name: c for name, c in blocks.items() if c["master"].startswith("fakeram")}
    tiles = {name: c for name, c in blocks.items() if c["master"] == "mlse_tile"}

    # Each memory's pin edge must face the logic that its nets reach through buffers and inverters.
    # Every pin counts once, at the centre of the cells that it reaches, so one wide fanout cannot
    # outweigh the other pins. Ties and other memories count nothing.
    tracer = Tracer(layout, directions, set(memories))
    faced, away, silent, margins = 0, [], 0, []
    for name, memory in memories.items():
        edge = pin_edge(memory["orient"])
        pin_centres, cells = [], set()
        for pin, net in tracer.attached.get(name, []):
            direction = tracer.direction(name, pin)
            if direction not in ("INPUT", "OUTPUT"):
                continue
            logic = tracer.reach(net, forward=direction == "OUTPUT")
            if not logic:
                silent += 1
                continue
            pin_centres.append(sum(centre(layout, sizes, cell)[0] for cell in logic) / len(logic))
            cells |= logic
        if not pin_centres or edge is None:
            away.append(f"{name} ({memory['orient']}, logic reached from {len(pin_centres)} pins)")
            continue
        x, _ = memory["at"]
        width, _ = sizes[memory["master"]]
        logic_x = sum(pin_centres) / len(pin_centres)
        ahead = x - logic_x if edge == "west" else logic_x - (x + width)
        if ahead > -width / 2:
            faced += 1
            margins.append((ahead + width / 2, name, ahead))
        else:
            away.append(f"{name} ({memory['orient']}) pins face {edge}, its logic lies {'west' if edge == 'east' else 'east'}, "
                        f"centre {-ahead:.1f} um behind the pin edge ({len(cells)} cells from {len(pin_centres)} pins)")
    if tracer.unknown:
        away.append(f"no direction for {len(tracer.unknown)} pins such as {sorted(tracer.unknown)[:3]}")
    closest = min(margins, default=None)
    check("memory_orientation", not away and len(memories) == int(settings.get("memory_count", len(memories))),
          f"{faced} of {len(memories)} memories face their logic, {silent} of their pins reach none" +
          (f", closest {closest[1]}, logic centre {abs(closest[2]):.1f} um {'ahead of' if closest[2] >= 0 else 'behind'} "
           f"its pin edge" if closest else "") + (f"; {'; '.join(away[:4])}" if away else ""))

    # Keep-outs: a placement blockage around every macro.
    boxes = [tuple(float(v) / layout.dbu for v in box) for box in layout.blockages]
    bare = []
    for name, block in blocks.items():
        x, y = block["at"]
        width, height = sizes[block["master"]]
        if not block["halo"] and not any(bx <= x and by <= y and ux >= x + width and uy >= y + height and
                                         (bx < x or by < y or ux > x + width or uy > y + height) for bx, by, ux, uy in boxes):
            bare.append(name)
    check("keep_outs", not bare, f"{len(blocks) - len(bare)} of {len(blocks)} macros have a keep-out" + (f"; none on {bare[:4]}" if bare else ""))

    # Tiles: two rows of four in R0, with channels no wider than the limit.
    if tiles:
        rows = sorted({round(t["at"][1], 3) for t in tiles.values()})
        turned = [name for name, t in tiles.items() if t["orient"] != "N"]
        limit = float(settings["tile_channel_max"])
        width, height = sizes["mlse_tile"]
        gaps = []
        for row in rows:
            xs = sorted(t["at"][0] for t in tiles.values() if round(t["at"][1], 3) == row)
            gaps += [b - a - width for a, b in zip(xs, xs[1:])]
        gaps += [b - a - height for a, b in zip(rows, rows[1:])]
        arranged = len(rows) == 2 and all(sum(1 for t in tiles.values() if round(t["at"][1], 3) == row) == 4 for row in rows)
        check("tile_array", arranged and not turned and all(0 <= gap <= limit for gap in gaps),
              f"{len(tiles)} tiles in {len(rows)} rows, channels {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um"
              + (f"; turned: {turned}" if turned else ""))


if __name__ == "__main__":
    sys.exit(main())
