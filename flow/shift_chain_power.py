#!/usr/bin/env python3
import argparse
import subprocess
import sys

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELLS_HEADER = ["group", "instance", "cell", "area_um2"]


class Unreadable(Exception):
    pass


def read_power(path):
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Unreadable(f"{path}: header is {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                powers[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line.strip()}") from None
    return powers


def read_cells(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != CELLS_HEADER:
            raise Unreadable(f"{path}: header is {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                groups.setdefault(fields[0], []).append((fields[1].replace("\\", ""), fields[2], float(fields[3])))
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line.strip()}") from None
    return groups


def read_sessions(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                mode, corner, name, value, note = fields
                figures[(mode, corner, name)] = (value, note)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tabulates the cost of reg_clk's delay chain.")
    parser.add_argument("--power", required=True, help="the sign-off's instance power table")
    parser.add_argument("--cells", required=True, help="a chain session's cell list with areas")
    parser.add_argument("--sessions", nargs="+", required=True, help="the chain sessions' figures")
    parser.add_argument("--layout", required=True, help="the layout that the sessions timed, for the record")
    args = parser.parse_args()

    try:
        powers = read_power(args.power)
        groups = read_cells(args.cells)
        figures = read_sessions(args.sessions)
    except (Unreadable, OSError) as error:
        sys.exit(f"unreadable input: {error}")

    # POWER AND AREA
    for group in ("chain", "tree", "top"):
        if not groups.get(group):
            sys.exit(f"{args.cells}: no {group} cells")
    sums = {}
    for group in ("chain", "tree"):
        power = 0.0
        for instance, cell, _ in groups[group]:
            if instance not in powers:
                sys.exit(f"{group} cell {instance} is not in the power table {args.power}")
            if powers[instance][0] != cell:
                sys.exit(f"{instance} is {cell} in the layout but {powers[instance][0]} in the power table")
            power += powers[instance][1]
        sums[group] = (len(groups[group]), power, sum(area for _, _, area in groups[group]))
    top_power = sum(power for _, power in powers.values())
    top_area = sum(area for _, _, area in groups["top"])

    # TIMING
    def value(mode, corner, name):
        key = (mode, corner, name)
        if key not in figures:
            sys.exit(f"no figure {name} for {mode} at {corner}")
        text = figures[key][0]
        try:
            return float(text)
        except ValueError:
            sys.exit(f"figure {name} for {mode} at {corner} is '{text}', not a number")

    def note(mode, corner, name):
        return figures[(mode, corner, name)][1]

    rows = []

    def pair(label, mode, name, digits=1, unit=" (ps)"):
        for corner in ("SS", "FF"):
            with_chain = value(mode, corner, f"with_{name}")
            without = value(mode, corner, f"without_{name}")
            rows.append((f"{label}, {mode} {corner}{unit}", f"{with_chain:.{digits}f}", f"{without:.{digits}f}"))

    buffers = {value(mode, corner, "chain_buffers") for mode in ("func", "shift") for corner in ("SS", "FF")}
    if len(buffers) != 1:
        sys.exit(f"the sessions found chains of different lengths: {sorted(buffers)}")
    rows.append(("delay buffers", f"{buffers.pop():.0f}", "0"))
    for corner in ("SS", "FF"):
        for edge in ("late", "early"):
            rows.append((f"chain delay, {edge}, {corner} (ps)", f"{value('func', corner, f'chain_delay_{edge}'):.1f}", "0"))
    pair("reg_clk insertion, late mean", "func", "reg_clk_insertion_late")
    pair("reg_clk insertion, early mean", "func", "reg_clk_insertion_early")
    pair("reg_clk early/late spread", "func", "reg_clk_spread")
    pair("clk insertion, late mean", "func", "clk_insertion_late")
    pair("worst hold, reg_* inputs", "func", "hold_reg_ports")
    pair("worst hold, whole top", "func", "hold")
    pair("worst setup, whole top", "func", "setup")
    pair("worst hold, reg_clk to clk", "shift", "hold_reg_clk_to_clk")
    pair("hold endpoints below 0, reg_clk to clk", "shift", "hold_fails_reg_clk_to_clk", 0, "")
    pair("total negative hold slack, reg_clk to clk", "shift", "hold_fails_reg_clk_to_clk_total", 0)
    pair("worst hold, clk to reg_clk", "shift", "hold_clk_to_reg_clk")
    pair("hold endpoints below 0, clk to reg_clk", "shift", "hold_fails_clk_to_reg_clk", 0, "")
    pair("worst hold, whole top", "shift", "hold")
    count, power, area = sums["chain"]
    rows.append(("chain power, TT (uW)", f"{power * 1e6:.2f}", "0"))
    rows.append(("chain area (um2)", f"{area:.3f}", "0"))
    count, power, area = sums["tree"]
    rows.append((f"reg_clk tree power, {count} buffers, TT (uW)", f"{power * 1e6:.2f}", ""))
    rows.append((f"reg_clk tree area, {count} buffers (um2)", f"{area:.3f}", ""))
    rows.append(("instance power table total, TT (uW)", f"{top_power * 1e6:.0f}", ""))
    rows.append((f"top standard cell area, {len(groups['top'])} cells (um2)", f"{top_area:.0f}", ""))

    width = max(len(row[0]) for row in rows)
    print(f"{'figure':<{width}}  {'with':>10}  {'without':>10}")
    for label, with_chain, without in rows:
        print(f"{label:<{width}}  {with_chain:>10}  {without:>10}")

    # WORST PATHS AND RECORD
    print()
    for mode, corner, name in (("func", "SS", "hold_reg_ports"), ("func", "FF", "hold_reg_ports"),
                               ("shift", "SS", "hold_reg_clk_to_clk"), ("shift", "FF", "hold_reg_clk_to_clk"),
                               ("shift", "SS", "hold_clk_to_reg_clk"), ("shift", "FF", "hold_clk_to_reg_clk")):
        for state in ("with", "without"):
            print(f"{mode} {corner} {name} {state}: {note(mode, corner, f'{state}_{name}')}")
    worst_bypass = max(abs(value(mode, corner, f"bypass_error_{edge}"))
                       for mode in ("func", "shift") for corner in ("SS", "FF") for edge in ("late", "early"))
    print(f"bypass: worst root arrival error {worst_bypass:.1f} ps over both edges, modes and corners")
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    print(f"make shift-chain at {commit or 'no commit'}: layout {args.layout}, power {args.power}")


if __name__ == "__main__":
    main()
