#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter, defaultdict

from cell_growth import BLOCKS, BUFFER, FLOP, LATCH, Failure, Layout, read_masters
from check_layout import read_settings

HOLD_BUFFER = re.compile(r"^(\w+_)?hold\d+$")
CLASSES = ["within one leaf", "across leaves of one clock", "lockup latch", "tile boundary", "port"]


# SCAN ELEMENTS
# Every pin that a chain enters: a flop's SI, a lockup latch's D, a tile's scan input and a scan
# output port.
def scan_inputs(layout):
    inputs = []
    for instance, master in sorted(layout.components.items()):
        if FLOP.match(master) and "SI" in layout.masters[master]["pins"]:
            inputs.append((instance, "SI"))
        elif LATCH.match(master) and instance.startswith("scan_lockup"):
            inputs.append((instance, "D"))
        elif master.startswith(BLOCKS) and not master.startswith("fakeram"):
            inputs += [(instance, pin) for pin in layout.masters[master]["pins"] if pin.startswith("scan_in")]
    inputs += [("PIN", pin) for pin, direction in sorted(layout.port_directions.items())
               if direction == "OUTPUT" and pin.startswith("scan_out")]
    return inputs


def kind(layout, instance):
    if instance == "PIN":
        return "port"
    master = layout.master(instance)
    if FLOP.match(master):
        return "flop"
    if LATCH.match(master):
        return "lockup"
    if master.startswith(BLOCKS) and not master.startswith("fakeram"):
        return "tile"
    return None


# The element that drives a scan input, through buffers and delay cells, and the hold buffers passed.
def trace(layout, instance, pin):
    if (instance, pin) not in layout.pin_net:
        raise Failure(f"{instance}/{pin} is not connected")
    net = layout.pin_net[(instance, pin)]
    holds = 0
    for _ in range(100):
        driver = layout.driver(net)
        if driver is None:
            raise Failure(f"net {net} at {instance}/{pin} has no driver")
        source, source_pin = driver
        if source != "PIN" and BUFFER.match(layout.master(source)) and layout.input_net(source):
            holds += bool(HOLD_BUFFER.match(source))
            net = layout.input_net(source)
            continue
        if kind(layout, source) is None or (source == "PIN" and not source_pin.startswith("scan_in")):
            where = source_pin if source == "PIN" else f"{source}/{source_pin} ({layout.master(source)})"
            raise Failure(f"{instance}/{pin} is driven by {where}, which is no scan element")
        return (source, source_pin), holds
    raise Failure(f"{instance}/{pin} is buffered more than 100 deep")


# Leaf clock net and clock of a flop or latch.
def clocking(layout, instance):
    if (instance, "CLK") not in layout.pin_net:
        raise Failure(f"{instance} has no clock")
    leaf = layout.pin_net[(instance, "CLK")]
    root = layout.source(leaf)
    if root not in layout.port_directions:
        raise Failure(f"clock net {leaf} of {instance} comes from {root}, not from a port")
    return leaf, root


def hop_class(layout, source, target, leaves):
    kinds = {kind(layout, source[0]), kind(layout, target[0])}
    if "port" in kinds:
        return "port"
    if "tile" in kinds:
        return "tile boundary"
    if "lockup" in kinds:
        return "lockup latch"
    (source_leaf, source_clock), (target_leaf, target_clock) = leaves[source[0]], leaves[target[0]]
    if source_clock != target_clock:
        raise Failure(f"{source[0]} ({source_clock}) feeds {target[0]} ({target_clock}) with no lockup latch")
    return "within one leaf" if source_leaf == target_leaf else "across leaves of one clock"


# A spoiled layout deals the leaf nets of each clock out to its flops at random.
def spoil(leaves):
    by_clock = defaultdict(list)
    for instance, (leaf, clock) in sorted(leaves.items()):
        by_clock[clock].append(instance)
    dealer = random.Random(1)
    spoiled = {}
    for clock, instances in by_clock.items():
        nets = [leaves[instance][0] for instance in instances]
        dealer.shuffle(nets)
        spoiled.update({instance: (net, clock) for instance, net in zip(instances, nets)})
    return spoiled


def main():
    parser = argparse.ArgumentParser(description="Scan hops of a layout with a clock tree, by class.")
    parser.add_argument("--settings", required=True, help="the level's settings, with scan_leaf_share_min")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spoil", action="store_true", help="deal the leaf nets out at random first")
    parser.add_argument("layout", help="DEF after the clock tree")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        if "scan_leaf_share_min" not in settings:
            raise Failure(f"{args.settings} sets no scan_leaf_share_min")
        floor = float(settings["scan_leaf_share_min"])
        layout = Layout(args.layout, read_masters(args.lef))
        layout.check_connections()

        # HOPS
        inputs = scan_inputs(layout)
        if not inputs:
            raise Failure(f"{args.layout} has no scan elements")
        leaves = {instance: clocking(layout, instance) for instance, _ in inputs
                  if kind(layout, instance) in ("flop", "lockup")}
        if args.spoil:
            leaves = spoil(leaves)
        hops = Counter()
        holds = Counter()
        fed = {}
        for target in inputs:
            source, passed = trace(layout, *target)
            if source in fed:
                raise Failure(f"{source[0]}/{source[1]} feeds both {'/'.join(fed[source])} and {'/'.join(target)}")
            fed[source] = target
            found = hop_class(layout, source, target, leaves)
            hops[found] += 1
            holds[found] += passed
    except (Failure, OSError) as error:
        sys.exit(f"scan_leaf_share.py: FAIL: {error}")

    # REPORT
    total = sum(hops.values())
    print(f"scan hops in {args.layout}{' (leaf nets dealt at random)' if args.spoil else ''}")
    line = f"{'class':28s} {'hops':>6s} {'share':>7s} {'hold buffers':>13s}"
    print(line)
    print("-" * len(line))
    for name in CLASSES:
        print(f"{name:28s} {hops[name]:6d} {100 * hops[name] / total:6.1f}% {holds[name]:13d}")
    print("-" * len(line))
    print(f"{'all':28s} {total:6d} {100.0:6.1f}% {sum(holds.values()):13d}")
    between_flops = hops["within one leaf"] + hops["across leaves of one clock"]
    share = hops["within one leaf"] / between_flops if between_flops else 0.0
    verdict = "PASS" if share >= floor else "FAIL"
    print(f"{verdict}: {100 * share:.1f}% of the {between_flops} hops between flops of one clock stay within "
          f"one leaf, floor {100 * floor:.1f}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
