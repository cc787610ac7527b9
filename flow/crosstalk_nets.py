#!/usr/bin/env python3
"""Lists the nets with the most coupling and the largest change of delay with coupling, and judges the crosstalk runs."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

from spef_coupling import SpefError, coupling_table

SUPPLY = 0.7  # V, the kit's nominal supply, for the glitch bound in mV
COPY = re.compile(r"^(u_tile)\d+/")
LEVELS = ("tile", "top", "flat")
CHECKS = ("setup", "hold")


class InputError(Exception):
    pass


# INPUTS
def read_table(path):
    """Header words and rows of one run's per-net table."""
    with open(path) as source:
        first = source.readline().split()
        if len(first) != 6 or first[0] != "#":
            raise InputError(f"{path}: first line is not '# level mode corner check edge'")
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no nets")
    for row in rows:
        if None in row or len(row) != 14:
            raise InputError(f"{path}: row not understood: {row.get('net')}")
    return dict(zip(("level", "mode", "corner", "check", "edge"), first[1:])), rows


def prefixed(specs):
    """[(pattern or None, value)] from 'VALUE' or 'PATTERN=VALUE'."""
    result = []
    for spec in specs or []:
        pattern, _, value = spec.rpartition("=")
        result.append((pattern or None, value))
    return result


def lookup(name, sources):
    """The value for a net in the source that its instance prefix selects."""
    head, _, tail = name.partition("/")
    for pattern, table in sources:
        if pattern and tail and fnmatch.fnmatch(head, pattern):
            return table.get(tail)
    for pattern, table in sources:
        if pattern is None:
            return table.get(name)
    return None


def number(text):
    return float(text) if text not in ("", None) else None


# NETS OF ONE LEVEL
def level_nets(tables, spefs, lengths):
    """One record per net, with coupling, routed length and the worst change at each edge over the modes."""
    nets = {}
    for header, rows in tables:
        for row in rows:
            net = nets.get(row["net"])
            if net is None:
                parts = row["parts"].split(",")
                caps = [lookup(part, spefs) for part in parts]
                missing = [part for part, cap in zip(parts, caps) if cap is None]
                if missing:
                    raise InputError(f"{row['net']}: {', '.join(missing[:3])} not in the parasitics")
                total = sum(cap[0] for cap in caps)
                coupling = sum(cap[1] for cap in caps)
                length, layers = number(row["length"]), row["layers"]
                if lengths:
                    routed = [lookup(part, lengths) for part in parts]
                    length = sum(entry[0] for entry in routed if entry and entry[0] is not None) or None
                    layers = "; ".join(entry[1] for entry in routed if entry and entry[1])
                net = nets[row["net"]] = {
                    "name": row["net"], "total": total, "coupling": coupling,
                    "share": coupling / total if total > 0 else 0.0, "clock": row["clock"] == "1",
                    "driver_cell": row["driver_cell"], "fanout": int(row["fanout"]), "holds": set(),
                    "length": length, "layers": layers,
                }
            net["clock"] |= row["clock"] == "1"
            if row["holds"]:
                net["holds"].update(row["holds"].split(","))
            for value, key in ((row["delta"], "delta"), (row["clock_bound"], "bound")):
                value = number(value)
                if value is None:
                    continue
                edge = f"{header['edge']}_{key}"
                if net.get(edge) is None or abs(value) > abs(net[edge][0]):
                    net[edge] = (value, header["mode"], row["load"])
    return nets


def routed_lengths(paths):
    sources = []
    for pattern, path in prefixed(paths):
        _, rows = read_table(path)
        sources.append((pattern, {row["net"]: (number(row["length"]), row["layers"]) for row in rows}))
    return sources


# LISTS
def grouped(nets, key):
    """Copies of one block net in the flat design become one row with the worst value and a count."""
    groups = {}
    for net in nets:
        name = COPY.sub(r"\1*/", net["name"])
        value = key(net)
        if name not in groups or value > key(groups[name][0]):
            groups[name] = (net, groups.get(name, (None, 0))[1] + 1)
        else:
            groups[name] = (groups[name][0], groups[name][1] + 1)
    return sorted(((name, net, count) for name, (net, count) in groups.items()), key=lambda item: -key(item[1]))


def layer_text(net):
    return (net["layers"] or "-")[:44]


def length_text(net):
    return f"{net['length']:.1f}" if net["length"] is not None else "-"


def share_list(out, title, nets, count, copies):
    out.write(f"\n{title}\n")
    out.write(f"  {'net':<52} {'share':>6} {'coupl fF':>8} {'total fF':>8} {'um':>7}  {'layers':<44} "
              f"{'driver':<22} {'fanout':>6}{'  copies' if copies else ''}\n")
    for name, net, number_of in grouped(nets, lambda net: net["share"])[:count]:
        out.write(f"  {name:<52} {100 * net['share']:5.1f}% {net['coupling']:8.2f} {net['total']:8.2f} "
                  f"{length_text(net):>7}  {layer_text(net):<44} {net['driver_cell']:<22} {net['fanout']:>6}"
                  f"{f'  {number_of:>6}' if copies else ''}\n")


def delta_list(out, title, nets, key, count, copies):
    out.write(f"\n{title}\n")
    out.write(f"  {'net':<52} {'ps':>7} {'mode':<5} {'um':>7}  {'layers':<44} {'driver':<22} {'fanout':>6}  "
              f"{'worst load':<40}{'  copies' if copies else ''}\n")
    timed = [net for net in nets if net.get(key) is not None]
    for name, net, number_of in grouped(timed, lambda net: abs(net[key][0]))[:count]:
        value, mode, load = net[key]
        if copies:
            load = COPY.sub(r"\1*/", load)
        out.write(f"  {name:<52} {value:7.2f} {mode:<5} {length_text(net):>7}  {layer_text(net):<44} "
                  f"{net['driver_cell']:<22} {net['fanout']:>6}  {load:<40}"
                  f"{f'  {number_of:>6}' if copies else ''}\n")


def write_lists(args):
    tables = [read_table(path) for path in args.tables]
    levels = {header["level"] for header, _ in tables}
    edges = {(header["mode"], header["edge"]) for header, _ in tables}
    if len(levels) != 1 or len(edges) != len(tables):
        raise InputError("the tables must be of one level, one for each mode and edge")
    spefs = [(pattern, coupling_table(path)) for pattern, path in prefixed(args.spef)]
    nets = level_nets(tables, spefs, routed_lengths(args.lengths)).values()
    level = levels.pop()
    copies = level == "flat"
    wired = [net for net in nets if net["total"] >= args.floor]
    clocks = [net for net in wired if net["clock"]]
    data = [net for net in wired if not net["clock"]]
    holding = [net for net in wired if net["holds"] and not net["clock"]]

    with open(args.out, "w") as out:
        out.write(f"Crosstalk by net, {level}, from {', '.join(Path(path).name for path in args.tables)}\n")
        out.write(f"{len(nets)} nets, {len(wired)} with at least {args.floor:g} fF of wire and coupling, "
                  f"{len(clocks)} of them clock nets\n")
        if copies:
            out.write("A row stands for every copy of a block net (u_tile*), with the worst copy's values.\n")
        share_list(out, "Coupled share, clock nets", clocks, args.count, copies)
        share_list(out, "Coupled share, data nets", data, args.count, copies)
        for edge, corner in (("late", "SS"), ("early", "FF")):
            delta_list(out, f"Change of the stage with coupling, {edge} edges at {corner}, clock nets, "
                       f"couplings {'doubled' if edge == 'late' else 'dropped'}",
                       [net for net in nets if net["clock"]], f"{edge}_bound", args.count, copies)
            moved = [abs(net[f"{edge}_delta"][0]) for net in nets if net["clock"] and net.get(f"{edge}_delta")]
            out.write(f"\nThe router's timer moves {edge} edges on clock nets by at most "
                      f"{max(moved, default=0.0):.2f} ps ({len(moved)} clock nets timed).\n")
            delta_list(out, f"Change of the stage with coupling, {edge} edges at {corner}, data nets, router's timer",
                       [net for net in nets if not net["clock"]], f"{edge}_delta", args.count, copies)
        out.write(f"\nCharge-sharing bound on quiet nets into D, SI, SE, clock-gate enables and memory pins "
                  f"(coupling over total, in mV at {SUPPLY:g} V, at least {args.floor:g} fF)\n")
        out.write(f"  {'net':<52} {'share':>6} {'mV':>5} {'coupl fF':>8} {'total fF':>8} {'um':>7}  "
                  f"{'driver':<22} {'fanout':>6}  {'pins':<14}{'  copies' if copies else ''}\n")
        for name, net, number_of in grouped(holding, lambda net: net["share"])[:args.count]:
            out.write(f"  {name:<52} {100 * net['share']:5.1f}% {1000 * SUPPLY * net['share']:5.0f} "
                      f"{net['coupling']:8.2f} {net['total']:8.2f} {length_text(net):>7}  {net['driver_cell']:<22} "
                      f"{net['fanout']:>6}  {','.join(sorted(net['holds'])):<14}"
                      f"{f'  {number_of:>6}' if copies else ''}\n")
    print(f"{args.out}: {len(nets)} nets of {level}")


# VERDICT
SLACK = re.compile(r"^worst slack \(ps\)\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s*$", re.M)
CLOCK_LOSS = re.compile(r"^clock nets in the checks: worst loss of slack (-?[\d.]+) ps at (\S+)", re.M)
TITLE = re.compile(r"^(setup|hold) at (\w+) in (\w+), (\w+) ")


def read_result(path, columns):
    """(level, mode, check, corner), the worst slacks of one run's result and, for runs with the
    router's terms, the clock nets' worst loss of a check's slack and its endpoint."""
    text = Path(path).read_text()
    title, slack = TITLE.match(text), SLACK.search(text)
    if not title or not slack or len([value for value in slack.groups() if value is not None]) != columns:
        raise InputError(f"{path}: no title or no worst slack line of {columns} columns")
    check, corner, mode, level = title.groups()
    slacks = [float(value) for value in slack.groups() if value is not None]
    loss = None
    if columns == 2:
        found = CLOCK_LOSS.search(text)
        if not found:
            raise InputError(f"{path}: no line of the clock nets' loss in the checks")
        loss = (float(found.group(1)), found.group(2))
    return (level, mode, check, corner), slacks, loss


def read_sinks(path):
    """(level, mode, check, corner), the edge and the rows of one run's clock sinks."""
    with open(path) as source:
        first = source.readline().split()
        if len(first) != 6 or first[0] != "#":
            raise InputError(f"{path}: first line is not '# level mode corner check edge'")
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no clock sinks")
    for row in rows:
        if None in row or len(row) != 7 or number(row["shift"]) is None:
            raise InputError(f"{path}: row not understood: {row.get('sink')}")
    level, mode, corner, check, edge = first[1:]
    return (level, mode, check, corner), edge, rows


def keyed(paths, reader):
    table = {}
    for path in paths or []:
        key, *rest = reader(path)
        if key in table:
            raise InputError(f"{path}: a second run of {' '.join(key)}")
        table[key] = rest
    return table


# CLASSES OF HOLD CHECK
# A check is classed by its two ends: a tile's pin or a register inside a tile, a lockup latch,
# one of the step decision's registers, a scan input, and at the top the band that holds each
# register. At the tile level the tile's ports are its boundary and the whole tile is one band.
# In the flat design a check between two registers of one tile copy is inside that tile.
CLASSES = ("tile boundary", "tile to tile", "lockup hop", "cross-band step registers", "cross-band scan hops",
           "within-band scan hops", "inside one tile", "others")
TILE = re.compile(r"^(u_tile\d+)/")
LOCKUP = re.compile(r"^scan_lockup_")
STEP = re.compile(r"^step_(west|east|south|tile\[\d+\])\$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_checks(path):
    """(level, mode, check, corner) and the rows of one run's loss by check."""
    with open(path) as source:
        first = source.readline().split()
        if len(first) != 6 or first[0] != "#":
            raise InputError(f"{path}: first line is not '# level mode corner check edge'")
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no checks")
    for row in rows:
        if None in row or len(row) != 4 or number(row["loss"]) is None or not row["startpoint"]:
            raise InputError(f"{path}: row not understood: {row.get('endpoint')}")
    level, mode, corner, check, _ = first[1:]
    return (level, mode, check, corner), rows


class Bands:
    """The band of each of the top's cells, from its placement against the tile array."""

    def __init__(self, def_path, block_lef):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(block_lef).read_text(), re.M)
        if not size:
            raise InputError(f"{block_lef} gives no SIZE")
        self.places = {}
        tiles = []
        units = None
        inside = False
        with open(def_path) as source:
            for line in source:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    inside = line.startswith("COMPONENTS")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y = found.groups()
                    self.places[name.replace("\\", "")] = (int(x), int(y))
                    if master == "mlse_tile":
                        tiles.append((int(x), int(y)))
        if not units or not tiles:
            raise InputError(f"{def_path}: no units or no placed mlse_tile")
        self.west = min(x for x, _ in tiles)
        self.east = max(x for x, _ in tiles) + float(size.group(1)) * units
        self.south = min(y for _, y in tiles)

    def band(self, cell):
        if cell not in self.places:
            raise InputError(f"{cell} is not placed in the top's DEF")
        x, y = self.places[cell]
        if x < self.west:
            return "west"
        if x >= self.east:
            return "east"
        return "south" if y < self.south else "centre"


def check_class(level, start, end, bands):
    """The class of a hold check from its startpoint and endpoint pins."""
    start_cell, end_cell = (pin.rpartition("/")[0] or None for pin in (start, end))
    if level == "tile":
        if start_cell is None or end_cell is None:
            return "tile boundary"
        if LOCKUP.match(start_cell) or LOCKUP.match(end_cell):
            return "lockup hop"
        return "within-band scan hops" if end.endswith("/SI") else "others"
    start_tile, end_tile = (TILE.match(pin) for pin in (start, end))
    if start_tile and end_tile:
        inside = level == "flat" and start_tile.group(1) == end_tile.group(1)
        return "inside one tile" if inside else "tile to tile"
    if start_tile or end_tile:
        return "tile boundary"
    if any(cell and LOCKUP.match(cell) for cell in (start_cell, end_cell)):
        return "lockup hop"
    if start_cell is None or end_cell is None:
        return "others"
    crossing = bands.band(start_cell) != bands.band(end_cell)
    if crossing and (STEP.match(start_cell) or STEP.match(end_cell)):
        return "cross-band step registers"
    if end.endswith("/SI"):
        return "cross-band scan hops" if crossing else "within-band scan hops"
    return "others"


def class_lines(checks, results, bands, bound):
    """Per level and class: checks, worst loss over the modes and its check, and the checks over the bound."""
    lines = [f"\nClock nets' loss of hold slack by class of check, ps (worst over the modes; over: checks above "
             f"{bound:g} ps)",
             f"{'level':<5} {'class':<26} {'checks':>7} {'worst':>7} {'over':>6}   worst check (mode)"]
    for level in LEVELS:
        keys = [key for key in checks if key[0] == level]
        if not keys:
            continue
        worst = {}
        counted = {name: set() for name in CLASSES}
        over = {name: set() for name in CLASSES}
        for key in keys:
            rows = checks[key][0]
            most = max(float(row["loss"]) for row in rows)
            if abs(most - results[key][1][0]) > 0.01:
                raise InputError(f"{' '.join(key)}: the checks' worst loss {most:.2f} ps differs from the run's "
                                 f"{results[key][1][0]:.2f} ps")
            for row in rows:
                name = check_class(level, row["startpoint"], row["endpoint"], bands)
                loss = float(row["loss"])
                counted[name].add(row["endpoint"])
                if loss > bound:
                    over[name].add(row["endpoint"])
                if name not in worst or loss > worst[name][0]:
                    worst[name] = (loss, key[1], row["startpoint"], row["endpoint"])
        for name in CLASSES:
            if name not in worst:
                lines.append(f"{level:<5} {name:<26} {0:>7} {'-':>7} {0:>6}")
                continue
            loss, mode, start, end = worst[name]
            lines.append(f"{level:<5} {name:<26} {len(counted[name]):>7} {loss:7.2f} {len(over[name]):>6}   "
                         f"{start} -> {end} ({mode})")
    return lines


PENDING_KEY = "crosstalk_clock_hold_loss"


def read_pending(path):
    """The keys of the pending list, which may be missing or empty."""
    if not path or not Path(path).exists():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def judge(args):
    results = keyed(args.results, lambda path: read_result(path, 2))
    classic = keyed(args.classic, lambda path: read_result(path, 1))
    sinks = keyed(args.sinks, read_sinks)
    if args.classic and set(classic) != set(results):
        raise InputError("the classic runs do not match the runs with the router's terms")
    if set(sinks) != set(results):
        raise InputError("the clock sink tables do not match the runs")
    checks = keyed(args.checks, read_checks)
    holds = {key for key in results if key[2] == "hold"}
    if args.checks and set(checks) != holds:
        raise InputError("the tables of loss by check do not match the hold runs")
    bands = None
    if any(key[0] != "tile" for key in checks):
        if not args.top_def or not args.block_lef:
            raise InputError("classes at the top and flat need --top-def and --block-lef")
        bands = Bands(args.top_def, args.block_lef)

    failures = []
    clock_misses = []
    lines = [f"{'level':<5} {'mode':<6} {'check':<6} {'at':<3} {'plain':>8} {'router':>8} {'classic':>8}   "
             f"{'clock loss':>10}   clock sinks (ps), worst sink, clock nets on its path that move it most"]
    for key in sorted(results, key=lambda key: (LEVELS.index(key[0]), key[1], CHECKS.index(key[2]))):
        level, mode, check, corner = key
        (plain, coupled), (loss, loss_end) = results[key]
        bound = classic[key][0][0] if key in classic else None
        edge, rows = sinks[key]
        worst = max(rows, key=lambda row: abs(float(row["shift"])))
        shift = float(worst["shift"])
        lines.append(f"{level:<5} {mode:<6} {check:<6} {corner:<3} {plain:8.1f} {coupled:8.1f} "
                     f"{f'{bound:8.1f}' if bound is not None else '       -'} {loss:10.2f}   {edge:<5} {shift:+6.2f} "
                     f"{worst['sink']} ({worst['edge']}), {worst['path'] or '-'}")
        if coupled < 0:
            failures.append(f"{level} {mode}: {check} at {corner} with the router's terms misses by {-coupled:.1f} ps")
        if bound is not None and bound < 0:
            failures.append(f"{level} {mode}: {check} at {corner} under the classic bound misses by {-bound:.1f} ps")
        if check == "hold" and loss > args.clock_shift_max:
            clock_misses.append(f"{level} {mode}: the clock nets' couplings take {loss:.2f} ps of hold slack at {corner} "
                            f"from {loss_end}, over {args.clock_shift_max:g} ps")
    # A miss of the clock nets' bound that signoff/pending lists with its figure stays open, and a
    # row with nothing under it is stale.
    listed = PENDING_KEY in read_pending(args.pending)
    opened = clock_misses if listed else []
    if not listed:
        failures += clock_misses
    elif not clock_misses:
        failures.append(f"{args.pending} lists {PENDING_KEY}, but every hold check keeps the clock nets' bound")
    if checks:
        lines += class_lines(checks, results, bands, args.clock_shift_max)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.writelines(f"FAIL  {failure}\n" for failure in failures)
        out.writelines(f"OPEN  {miss} (listed in {args.pending})\n" for miss in opened)
        out.write(f"crosstalk {'fails' if failures else 'open' if opened else 'passes'}: {len(results)} runs, "
                  f"{len(classic)} under the classic bound, clock nets' loss of hold slack bound {args.clock_shift_max:g} ps\n")
    print(Path(args.out).read_text(), end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists", help="the lists of one level")
    lists.add_argument("--spef", action="append", required=True, help="PATH, or PATTERN=PATH for nets under instances")
    lists.add_argument("--lengths", action="append", help="a level's table for routed lengths, PATH or PATTERN=PATH")
    lists.add_argument("--floor", type=float, default=1.0, help="fF of wire and coupling below which a net is left out")
    lists.add_argument("--count", type=int, default=20)
    lists.add_argument("--out", required=True)
    lists.add_argument("tables", nargs="+")
    check = commands.add_parser("check", help="the verdict over all runs")
    check.add_argument("--clock-shift-max", type=float, required=True,
                       help="ps of hold slack that the clock nets' couplings may take from a check")
    check.add_argument("--results", nargs="+", required=True, help="the runs with the router's terms")
    check.add_argument("--classic", nargs="+", help="the same runs under the classic bound")
    check.add_argument("--sinks", nargs="+", required=True, help="the clock sinks of the runs")
    check.add_argument("--checks", nargs="+", help="the loss by check of the hold runs, for the classes")
    check.add_argument("--top-def", help="the top's placed DEF, for the bands of its registers")
    check.add_argument("--block-lef", help="the tile's LEF, for its size")
    check.add_argument("--pending", help="the pending list, whose rows keep a listed miss open")
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "lists":
            write_lists(args)
            return 0
        return judge(args)
    except (InputError, SpefError, OSError) as error:
        sys.exit(f"crosstalk_nets.py: {error}")


if __name__ == "__main__":
    sys.exit(main())
