#!/usr/bin/env python3
"""Reads the coupling capacitance of each net from a SPEF, or copies it with the couplings of some or all nets scaled or folded into ground capacitance."""

import argparse
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class SpefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Yields the header lines, then (name line, net lines) for every *D_NET, with the name map."""
    names = {}
    header = []
    net = None
    in_map = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                if net:
                    yield names, net
                net = [line]
                continue
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    yield names, net
                    net = None
                continue
            header.append(line)
            words = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif in_map and words and not words[0].startswith("*"):
                raise SpefError(f"{path}:{number}: line in the name map not understood: {line.strip()}")
            elif words and words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                in_map = False
            if line.startswith("*C_UNIT"):
                yield "unit", header
    if net:
        yield names, net
    yield "header", header


def capacitance_unit(header, path):
    for line in header:
        if line.startswith("*C_UNIT"):
            words = line.split()
            if len(words) == 3 and words[2].upper() in UNITS:
                return float(words[1]) * UNITS[words[2].upper()]
    raise SpefError(f"{path} has no *C_UNIT that is understood")


def net_caps(lines, path):
    """Ground and coupling capacitance of one *D_NET, in the file's unit."""
    ground = coupling = 0.0
    section = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0].startswith("*"):
            section = words[0]
            continue
        if section != "*CAP":
            continue
        if len(words) == 3:
            ground += float(words[2])
        elif len(words) == 4:
            coupling += float(words[3])
        else:
            raise SpefError(f"{path}: capacitance not understood in {lines[0].strip()}: {line.strip()}")
    return ground, coupling


def net_name(names, key):
    return unescape(names.get(key, key))


def coupling_table(path):
    """{net: (total fF, coupling fF)} for every net of the file."""
    table = {}
    unit = None
    for names, lines in read_nets(path):
        if names == "unit":
            unit = capacitance_unit(lines, path)
            continue
        if names == "header":
            continue
        if unit is None:
            raise SpefError(f"{path} has a *D_NET before its *C_UNIT")
        words = lines[0].split()
        if len(words) != 3:
            raise SpefError(f"{path}: net header not understood: {lines[0].strip()}")
        ground, coupling = net_caps(lines, path)
        table[net_name(names, words[1])] = ((ground + coupling) * unit, coupling * unit)
    if not table:
        raise SpefError(f"{path} has no nets")
    return table


def scaled_net(lines, factor, fold=False):
    """The lines of one *D_NET with every coupling scaled by factor and the total made to match.

    With fold, each coupling becomes a ground capacitance at this net's own node."""
    body = []
    total = 0.0
    section = None
    key = lines[0].split()[1]
    own = set()
    for line in lines[1:]:
        words = line.split()
        if words and words[0].startswith("*") and words[0] not in ("*I", "*P"):
            section = words[0]
        elif section == "*CONN" and len(words) >= 2:
            own.add(words[1])
        elif section == "*CAP" and len(words) == 4:
            value = float(words[3]) * factor
            total += value
            if fold:
                node = next((node for node in words[1:3] if node in own or node.startswith(key + ":")), None)
                if node is None:
                    raise SpefError(f"coupling {words[0]} of {key} touches none of its nodes: {line.strip()}")
                line = f"{words[0]} {node} {value:g}\n"
            else:
                line = f"{words[0]} {words[1]} {words[2]} {value:g}\n"
        elif section == "*CAP" and len(words) == 3:
            total += float(words[2])
        body.append(line)
    return [f"*D_NET {key} {total:g}\n"] + body


def copy_nets(source, target, factor, wanted, fold=False, others=False):
    """Writes the header and the wanted nets (all if wanted is None) with their couplings scaled.

    With others, the nets that are not wanted are copied too, as they are."""
    written = 0
    nets = []
    header = []
    for names, lines in read_nets(source):
        if names == "unit":
            continue
        if names == "header":
            header = lines
            continue
        name = net_name(names, lines[0].split()[1])
        if wanted is None or name in wanted:
            nets.append(scaled_net(lines, factor, fold))
            written += 1
        elif others:
            nets.append(lines)
    if not written:
        raise SpefError(f"{source} has no nets to copy")
    with open(target, "w") as out:
        out.writelines(header)
        for lines in nets:
            out.writelines(lines)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True, help="factor on the coupling capacitances")
    parser.add_argument("--nets", help="file with the names of the nets to copy, one a line; all if not given")
    parser.add_argument("--fold", action="store_true", help="counts each coupling as ground capacitance at the net's own node")
    parser.add_argument("--others", action="store_true", help="with --nets, copies the other nets unchanged")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    wanted = None
    if args.nets:
        wanted = {line.strip() for line in open(args.nets) if line.strip()}
    try:
        written = copy_nets(args.source, args.target, args.factor, wanted, args.fold, args.others)
    except SpefError as error:
        sys.exit(f"spef_coupling.py: {error}")
    if wanted is not None and written != len(wanted):
        sys.exit(f"spef_coupling.py: {args.source} has {written} of the {len(wanted)} nets asked for")
    print(f"{written} nets with couplings {'folded into ground capacitance ' if args.fold else ''}times {args.factor:g} "
          f"in {args.target}{' with the other nets as they are' if args.others else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
