"""Setup guard of the power recovery, from the baseline's own correlation.

The recovery stage times the routed database with the flow's extraction, and sign-off times the
layout with its own. Over every endpoint whose sign-off slack lies in the guard window (up to
--window ps above the floor), the largest amount by which the flow's slack exceeds sign-off's is
what the flow can overstate. Flat timing puts the tiles' clock trees on boundary paths, which the
top's view of the tile does not, so the largest amount by which the top's slack on paths into or
out of a tile exceeds the flat slack of the same class is added. The guard is the floor plus both,
each counted only where positive.
"""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def signoff_slacks(path, tiles=False):
    """Setup slack (ps) of every endpoint in a sign-off timing table, with its startpoint."""
    slacks = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                    if len(fields) < 6:
                        fail(f"{path}: slack line with {len(fields)} fields")
                    start = fields[6] if len(fields) > 6 else ""
                    slacks[fields[5]] = (float(fields[4]) * 1000.0, start)
    except OSError as error:
        fail(f"{path}: {error}")
    if not slacks:
        fail(f"{path}: no setup slacks")
    return slacks


def flow_slacks(path):
    slacks = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if reader.fieldnames != ["endpoint", "slack_ps"]:
                fail(f"{path}: header {reader.fieldnames}")
            for row in reader:
                slacks[row["endpoint"]] = float(row["slack_ps"]) if row["slack_ps"] else None
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def flat_boundary(path):
    """Worst flat setup slack into and out of a tile, from the flat timing report."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    for key in ("into", "out of"):
        match = re.search(rf"worst, {key} \S+\s+(-?[0-9.]+) ps", text)
        if not match:
            fail(f"{path}: no line 'worst, {key}'")
        found[key] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=SIGNOFF_TABLE,FLOW_TABLE for each level")
    parser.add_argument("--top", required=True, help="the top's sign-off timing table (func, SS)")
    parser.add_argument("--flat", required=True, help="the flat setup report at SS")
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--tile-pattern", default=r"^u_tile\d+/")
    args = parser.parse_args()

    # FLOW AGAINST SIGN-OFF
    lines = []
    worst_flow = None
    for entry in args.level:
        name, _, tables = entry.partition("=")
        signoff_table, _, flow_table = tables.partition(",")
        signoff = signoff_slacks(signoff_table)
        flow = flow_slacks(flow_table)
        missing = sorted(endpoint for endpoint in signoff if flow.get(endpoint) is None)
        if missing:
            fail(f"{name}: {len(missing)} sign-off endpoints not timed by the flow, first {missing[0]}")
        window = [endpoint for endpoint, (slack, _) in signoff.items() if slack < args.floor + args.window]
        if not window:
            fail(f"{name}: no endpoint in the guard window")
        difference, endpoint = max((flow[endpoint] - signoff[endpoint][0], endpoint) for endpoint in window)
        lines.append(f"{name}: {len(window)} endpoints under {args.floor + args.window:g} ps at sign-off; "
                     f"flow less sign-off at most {difference:+.1f} ps ({endpoint})")
        worst_flow = difference if worst_flow is None else max(worst_flow, difference)

    # TOP AGAINST FLAT ON BOUNDARY PATHS
    pattern = re.compile(args.tile_pattern)
    top = signoff_slacks(args.top)
    into = [slack for endpoint, (slack, _) in top.items() if pattern.search(endpoint)]
    out_of = [slack for endpoint, (slack, start) in top.items() if pattern.search(start)]
    if not into or not out_of:
        fail(f"{args.top}: no paths into or out of a tile")
    flat = flat_boundary(args.flat)
    top_flat = max(min(into) - flat["into"], min(out_of) - flat["out of"])
    lines.append(f"boundary: top {min(into):.1f} / {min(out_of):.1f} ps into / out of a tile, flat "
                 f"{flat['into']:.1f} / {flat['out of']:.1f} ps; top less flat at most {top_flat:+.1f} ps")

    guard = args.floor + max(0.0, worst_flow) + max(0.0, top_flat)
    for line in lines:
        print(line)
    print(f"guard: {args.floor:g} + {max(0.0, worst_flow):.1f} + {max(0.0, top_flat):.1f} = {guard:.1f} ps")


if __name__ == "__main__":
    main()
