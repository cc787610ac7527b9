#!/usr/bin/env python3
import argparse
import re
import statistics
import subprocess
import sys
from collections import defaultdict

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY_LINE = "foreach {objects setter}"
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# A flop counts as quiet when its D and Q pins change on fewer than 1% of its clock edges.
QUIET_SHARE = 0.01


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# READERS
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
                powers[unescape(fields[0])] = (fields[1], *(float(value) for value in fields[2:5]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line.strip()}") from None
    if not powers:
        raise Unreadable(f"{path}: no instances")
    return powers


def read_activity(path):
    activity = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applied or not line.startswith("set "):
                if line.startswith(APPLY_LINE):
                    applied = True
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: {line}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line}") from None
    # The loop that applies the figures is the file's last statement, so a file without it was cut short.
    if not applied:
        raise Unreadable(f"{path}: no '{APPLY_LINE}' loop after {len(activity)} figures, so the file is cut short")
    return activity


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"\bendmodule\s*$", text):
            raise Unreadable(f"{path}: no endmodule at the end, so the file is cut short")
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise Unreadable(f"{path}: not a flat netlist of one module")
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("wire", "output", "inout"):
                continue
            if words[0] == "input":
                self.inputs.update(unescape(name) for name in re.findall(r"(\\\S+|[\w\[\]]+)\s*$", words[1]))
                continue
            if words[0] == "assign":
                raise Unreadable(f"{path}: assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: unread statement {statement[:80]}")
            cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            self.cells[name] = cell
            self.pins[name] = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", connections)}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# CLOCK NETWORK
class ClockTrace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.known = {}
        self.tree = set()

    def source(self, net):
        """The clock port that drives a net, with the clock gates on the way, the innermost first."""
        path = []
        while net not in self.known:
            if net in self.netlist.inputs:
                self.known[net] = (net, ())
                break
            if net not in self.netlist.driver:
                raise Unreadable(f"clock net {net} has no driver in the netlist")
            instance, _ = self.netlist.driver[net]
            cell = self.netlist.cells[instance]
            if CLOCK_GATE.match(cell):
                path.append((net, instance))
                net = self.netlist.pins[instance].get("CLK")
            elif BUFFER.match(cell):
                path.append((net, None))
                net = self.netlist.pins[instance].get("A")
            else:
                raise Unreadable(f"clock net {net} is driven by {instance} ({cell}), neither a buffer nor a clock gate")
            self.tree.add(instance)
            if not net:
                raise Unreadable(f"{instance} ({cell}) has no clock input connected")
        root, gates = self.known[net]
        for below, gate in reversed(path):
            if gate:
                gates = (gate,) + gates
            self.known[below] = (root, gates)
        return root, gates

    def cells(self):
        """Every buffer and gate of the clock trees, from the roots down to the last clock net."""
        found = set()
        nets = list({self.known[net][0] for net in self.known})
        while nets:
            net = nets.pop()
            for instance, pin in self.netlist.loads.get(net, ()):
                cell = self.netlist.cells[instance]
                if instance in found:
                    continue
                if (BUFFER.match(cell) and pin == "A") or (CLOCK_GATE.match(cell) and pin == "CLK"):
                    found.add(instance)
                    output = self.netlist.pins[instance].get("GCLK" if CLOCK_GATE.match(cell) else "Y")
                    if output:
                        nets.append(output)
        return found


# NAMES
def split_name(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return parts[:-1], parts[-1]


def unit_and_group(name, level):
    hierarchy, last = split_name(name)
    hierarchy = [re.sub(r"\[\d+\]", "[*]", part) for part in hierarchy]
    unit = ".".join(hierarchy) or level
    if not SYNTHESIS_SUFFIX.search(last):
        return unit, "(flow) " + re.sub(r"_\d+(_\d+)*$", "_*", last)
    register = re.sub(r"(\[\d+\])+$", "", SYNTHESIS_SUFFIX.sub("", last))
    return unit, register


def copy_of(name):
    hierarchy, _ = split_name(name)
    return ".".join(hierarchy)


def merged(names):
    return " ".join(sorted({re.sub(r"\[\d+\]", "[*]", name) for name in names}))


def mw(watts):
    return watts * 1e3


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Reports the power of a level's registers by unit and group.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--power", required=True, help="the sign-off's instance power table")
    parser.add_argument("--activity", required=True, help="the sign-off's activity annotation")
    parser.add_argument("--netlist", required=True, help="the netlist that the power was computed on")
    parser.add_argument("--clock", default="clk", help="the level's free-running clock port")
    parser.add_argument("--groups", help="a tab-separated copy of the group table")
    parser.add_argument("--rank", type=int, default=25, help="rows of the ranking")
    args = parser.parse_args()

    try:
        powers = read_power(args.power)
        activity = read_activity(args.activity)
        netlist = Netlist(args.netlist)
    except (Unreadable, OSError) as error:
        sys.exit(f"unreadable input: {error}")

    # NETLIST AGAINST POWER TABLE
    registers = sorted(name for name, cell in netlist.cells.items() if REGISTER.match(cell))
    if not registers:
        sys.exit(f"{args.netlist}: no registers")
    for name, cell in netlist.cells.items():
        if name not in powers:
            sys.exit(f"{name} ({cell}) of the netlist is not in the power table {args.power}")
        if powers[name][0] != cell:
            sys.exit(f"{name} is {cell} in the netlist but {powers[name][0]} in the power table")
    # The netlist leaves out fill, decap and tap cells, which the table lists with no power.
    extra = sorted(name for name in set(powers) - set(netlist.cells)
                   if not PHYSICAL.match(powers[name][0]) or any(powers[name][1:4]))
    if extra:
        sys.exit(f"{len(extra)} instances of the power table are not in the netlist, such as {extra[0]}")
    if args.clock not in netlist.inputs:
        sys.exit(f"{args.clock} is not an input of {args.netlist}")

    def density(name):
        if name not in activity:
            sys.exit(f"no activity for {name} in {args.activity}")
        return activity[name][0]

    # REGISTERS
    trace = ClockTrace(netlist)
    rows = []
    for name in registers:
        pins = netlist.pins[name]
        output = "QN" if "QN" in pins else "Q"
        if "CLK" not in pins or output not in pins:
            sys.exit(f"register {name} ({netlist.cells[name]}) has no CLK or Q pin")
        try:
            root, gates = trace.source(pins["CLK"])
        except Unreadable as error:
            sys.exit(f"register {name}: {error}")
        root_density = density(root)
        if root_density <= 0:
            sys.exit(f"clock {root} has no activity in {args.activity}")
        cell, internal, switching, leakage = powers[name]
        clock = density(f"{name}.CLK")
        unit, group = unit_and_group(name, args.level)
        rows.append({
            "name": name, "cell": cell, "unit": unit, "group": group, "copy": copy_of(name),
            "internal": internal, "switching": switching, "leakage": leakage,
            "clock": clock, "root": root, "relative": clock / root_density, "gates": gates,
            "q_rate": density(f"{name}.{output}") / (root_density / 2),
            "d_density": density(f"{name}.D") if "D" in pins else 0.0, "q_density": density(f"{name}.{output}"),
        })

    # ENERGY OF A CLOCK EDGE
    # The table gives only each register's sum, so its clock pin's share is the energy per clock transition
    # of the quiet flops of its master (median), times its own clock transitions.
    energies = {}
    by_cell = defaultdict(list)
    for row in rows:
        if row["clock"] > 0:
            by_cell[row["cell"]].append(row)
    for cell, members in sorted(by_cell.items()):
        quiet = [row["internal"] / row["clock"] for row in members
                 if max(row["q_density"], row["d_density"]) <= QUIET_SHARE * row["clock"]]
        if quiet:
            energies[cell] = (statistics.median(quiet), f"median of {len(quiet)} quiet")
        else:
            energies[cell] = (min(row["internal"] / row["clock"] for row in members), "least of all, none quiet")
    for row in rows:
        energy = energies.get(row["cell"], (0.0, ""))[0]
        row["clock_internal"] = min(row["internal"], energy * row["clock"])

    # GROUPS AND UNITS
    def gather(key):
        table = defaultdict(list)
        for row in rows:
            table[key(row)].append(row)
        return table

    groups = gather(lambda row: (row["unit"], row["group"]))
    units = gather(lambda row: row["unit"])

    def summary(members):
        count = len(members)
        most = max(row["q_rate"] for row in members)
        clocks = merged(row["gates"][0] if row["gates"] else "free-running" for row in members)
        # A gate can save at most the clock edges on which no bit of the group changes.
        bound = sum(row["clock_internal"] * max(0.0, 1 - most / row["relative"]) for row in members if row["relative"] > 0)
        return {
            "flops": count, "copies": len({row["copy"] for row in members}),
            "internal": sum(row["internal"] for row in members), "switching": sum(row["switching"] for row in members),
            "leakage": sum(row["leakage"] for row in members),
            "total": sum(row["internal"] + row["switching"] + row["leakage"] for row in members),
            "clock_internal": sum(row["clock_internal"] for row in members),
            "relative": sum(row["relative"] for row in members) / count,
            "q_mean": sum(row["q_rate"] for row in members) / count, "q_max": most,
            "gated": sum(1 for row in members if row["gates"]),
            "clock": clocks, "roots": merged(row["root"] for row in members), "bound": bound,
        }

    group_rows = sorted(((key, summary(members)) for key, members in groups.items()), key=lambda item: -item[1]["total"])
    unit_rows = sorted(((key, summary(members)) for key, members in units.items()), key=lambda item: -item[1]["total"])
    everything = summary(rows)

    # CLOCK TREES
    tree = trace.cells()
    missing = trace.tree - tree
    if missing:
        sys.exit(f"clock cells {sorted(missing)[:3]} were met tracing back but not tracing forward")
    tree_power = sum(sum(powers[name][1:4]) for name in tree)
    gate_cells = [name for name in tree if CLOCK_GATE.match(netlist.cells[name])]
    gate_power = sum(sum(powers[name][1:4]) for name in gate_cells)
    level_power = sum(sum(values[1:4]) for values in powers.values())

    # PRINT
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    print(f"Register power of {args.level} at {commit or 'no commit'}")
    print(f"power {args.power}")
    print(f"activity {args.activity}")
    print(f"netlist {args.netlist}")
    print()
    roots = sorted({row["root"] for row in rows})
    for root in roots:
        print(f"clock {root}: {density(root) / 2 / 1e6:.1f} MHz of edges, {sum(1 for row in rows if row['root'] == root)} register clock pins")
    for cell, (energy, basis) in energies.items():
        print(f"clock pin energy {cell}: {energy * 1e15:.3f} fJ a transition ({basis}, {len(by_cell[cell])} registers)")
    print()

    totals = [
        ("level power (instance table)", f"{mw(level_power):.3f} mW"),
        ("registers", f"{everything['flops']}"),
        ("registers' power, total", f"{mw(everything['total']):.3f} mW"),
        ("registers' power, internal / switching / leakage",
         f"{mw(everything['internal']):.3f} / {mw(everything['switching']):.3f} / {mw(everything['leakage']):.4f} mW"),
        ("registers' clock pin internal power", f"{mw(everything['clock_internal']):.3f} mW"),
        ("register clock pins behind a gate", f"{everything['gated']} of {everything['flops']} "
                                              f"({100 * everything['gated'] / everything['flops']:.1f}%)"),
        ("register clock pins off, weighted by time off", f"{100 * (1 - everything['relative']):.1f}%"),
        ("clock tree, buffers and gates", f"{len(tree)} cells, {mw(tree_power):.3f} mW"),
        ("clock gates", f"{len(gate_cells)} cells, {mw(gate_power):.3f} mW"),
        ("registers and clock tree", f"{mw(everything['total'] + tree_power):.3f} mW "
                                     f"({100 * (everything['total'] + tree_power) / level_power:.1f}% of the level)"),
    ]
    width = max(len(label) for label, _ in totals)
    for label, value in totals:
        print(f"{label:<{width}}  {value}")
    print()

    def table(title, items, label):
        print(title)
        heading = (f"{label:<58} {'flops':>6} {'total':>8} {'int':>8} {'sw':>8} {'leak':>8} {'clkpin':>8} "
                   f"{'clk':>5} {'q_mean':>7} {'q_max':>7} {'bound':>8}  clock")
        print(heading)
        for name, figures in items:
            print(f"{name:<58} {figures['flops']:>6} {mw(figures['total']):>8.4f} {mw(figures['internal']):>8.4f} "
                  f"{mw(figures['switching']):>8.4f} {mw(figures['leakage']):>8.5f} {mw(figures['clock_internal']):>8.4f} "
                  f"{figures['relative']:>5.3f} {figures['q_mean']:>7.4f} {figures['q_max']:>7.4f} {mw(figures['bound']):>8.4f}  "
                  f"{figures['clock']} ({figures['roots']})")
        print()

    print("Power in mW at TT. clk is the clock pins' edges relative to their root clock, q_mean and q_max the")
    print("output changes per root clock cycle, clkpin the clock pins' internal power, and bound the most")
    print("that a gate of the group could save, counting a load on every cycle in which its busiest bit changes.")
    print()
    table("UNITS", unit_rows, "unit")
    table("GROUPS BY POWER", [(f"{unit} {group}", figures) for (unit, group), figures in group_rows], "group")
    ranked = sorted(group_rows, key=lambda item: -item[1]["bound"])[:args.rank]
    table(f"GROUPS BY BOUND OF A GATE'S SAVING (first {len(ranked)})",
          [(f"{unit} {group}", figures) for (unit, group), figures in ranked], "group")

    if args.groups:
        with open(args.groups, "w") as handle:
            handle.write("unit\tgroup\tflops\tcopies\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw\t"
                         "clock_relative\tq_mean\tq_max\tbound_mw\tclock\troot\n")
            for (unit, group), figures in group_rows:
                handle.write("\t".join([unit, group, str(figures["flops"]), str(figures["copies"])]
                                       + [f"{mw(figures[key]):.6f}" for key in ("total", "internal", "switching", "leakage", "clock_internal")]
                                       + [f"{figures[key]:.5f}" for key in ("relative", "q_mean", "q_max")]
                                       + [f"{mw(figures['bound']):.6f}", figures["clock"], figures["roots"]]) + "\n")


if __name__ == "__main__":
    main()
