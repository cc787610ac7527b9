#!/usr/bin/env python3
"""Copies one level's SDF for the flat design, without the stages at the level's edge, whose delays depend on the other level."""

import argparse
import gzip
import re
import sys

CELL_START = re.compile(r"^\s*\(CELL\s*$")
CELL_TYPE = re.compile(r'\(CELLTYPE\s+"([^"]*)"\)')
INSTANCE = re.compile(r"\(INSTANCE\s*([^)\s]*)\s*\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s")
TIMING_CHECK = re.compile(r"^\s*\(TIMINGCHECK\s*$")


def open_text(path, mode):
    return gzip.open(path, mode + "t") if path.endswith(".gz") else open(path, mode)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    """(instance, pin) of an SDF pin name, with instance None for a port."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", name)
    if not match:
        return None, unescape(name)
    return unescape(match[1]), unescape(match[2])


def depth_change(line):
    text = re.sub(r"\\.", "", line)
    return text.count("(") - text.count(")")


def cells(path):
    """Yields (celltype, instance, lines) for each CELL block and (None, None, [line]) for all else."""
    block = None
    depth = 0
    with open_text(path, "r") as source:
        for line in source:
            if block is None and CELL_START.match(line):
                block = [line]
                depth = depth_change(line)
                continue
            if block is None:
                yield None, None, [line]
                continue
            block.append(line)
            depth += depth_change(line)
            if depth == 0:
                text = "".join(block[:4])
                kind = CELL_TYPE.search(text)
                instance = INSTANCE.search(text)
                if not kind or not instance:
                    raise SystemExit(f"{path}: CELL without CELLTYPE or INSTANCE: {text.strip()[:200]}")
                yield kind[1], unescape(instance[1]), block
                block = None
    if block is not None:
        raise SystemExit(f"{path} ends inside a CELL block")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    edge = parser.add_mutually_exclusive_group(required=True)
    edge.add_argument("--ports", action="store_true", help="the level's edge is its ports (a block read under a path)")
    edge.add_argument("--block", help="the level's edge is the pins of the instances of this cell (the top)")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # EDGE OF THE LEVEL
    blocks = set()
    ends = []
    for kind, instance, lines in cells(args.source):
        if kind is None:
            continue
        if kind == args.block:
            blocks.add(instance)
        for line in lines:
            match = INTERCONNECT.match(line)
            if match:
                ends.append((split_pin(match[1])[0], split_pin(match[2])[0]))
    if not ends:
        raise SystemExit(f"{args.source} has no INTERCONNECT")
    if args.block and not blocks:
        raise SystemExit(f"{args.source} has no instance of {args.block}")

    def at_edge(instance):
        return instance is None if args.ports else instance in blocks

    edge_cells = set()
    for start, end in ends:
        if at_edge(start) and not at_edge(end):
            edge_cells.add(end)
        if at_edge(end) and not at_edge(start):
            edge_cells.add(start)

    # COPY
    # The checks are left out too: the router's crosstalk terms change setup and hold times, which
    # the SDF does not carry, so the flat timing works them out itself.
    kept_cells = dropped_cells = kept_wires = dropped_wires = dropped_checks = 0
    with open_text(args.target, "w") as target:
        for kind, instance, lines in cells(args.source):
            if kind is None:
                target.writelines(lines)
                continue
            if instance in edge_cells or instance in blocks:
                dropped_cells += 1
                continue
            kept_cells += 1
            checks = 0
            for line in lines:
                if checks or TIMING_CHECK.match(line):
                    checks += depth_change(line)
                    dropped_checks += not checks
                    continue
                match = INTERCONNECT.match(line)
                if match:
                    start = split_pin(match[1])[0]
                    end = split_pin(match[2])[0]
                    if at_edge(start) or at_edge(end) or start in edge_cells:
                        dropped_wires += 1
                        continue
                    kept_wires += 1
                target.write(line)
    print(f"{args.target}: {kept_cells} cells and {kept_wires} wire delays kept, {dropped_cells} cells "
          f"({len(edge_cells)} at the edge, {len(blocks)} blocks), {dropped_wires} wire delays and the checks of "
          f"{dropped_checks} cells left to the flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
