#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BLOCKS = ("fakeram", "mlse_")
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def area(size):
    width, height = size
    return round(width * 1000) * round(height * 1000)


def um2(value):
    return value / 1e6


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, pin = words[1], None
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    unsized = [name for name, master in masters.items() if master["size"] is None]
    if not masters or unsized:
        raise Failure(f"LEF files give no size for {unsized[:5] or 'any master'}")
    return masters


# DEF
class Layout:
    def __init__(self, path, masters, components_only=False):
        self.path = path
        self.masters = masters
        self.components = {}
        self.port_directions = {}
        self.nets = {}
        self.pin_net = {}
        self.net = None
        declared = {}
        section = None
        statement = []
        ended = set()
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if section is None:
                    if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[:2] == ["END", "DESIGN"]:
                        ended.add("DESIGN")
                    continue
                if words[:2] == ["END", section]:
                    if statement or self.net is not None:
                        raise Failure(f"{path}:{number}: {section} ends inside a statement")
                    ended.add(section)
                    section = None
                    if components_only and "COMPONENTS" in ended:
                        break
                    continue
                if section == "NETS":
                    self.read_net_line(path, number, line)
                    continue
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                body = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    found = re.match(r"^- (\S+) (\S+) .*;$", body)
                    if not found:
                        raise Failure(f"{path}:{number}: unparsed component: {body[:80]}")
                    self.components[unescape(found[1])] = found[2]
                else:
                    found = re.match(r"^- (\S+) .*\+ DIRECTION (\w+)", body)
                    if not found:
                        raise Failure(f"{path}:{number}: unparsed pin: {body[:80]}")
                    self.port_directions[unescape(found[1])] = found[2]
        counts = {"COMPONENTS": len(self.components)}
        if not components_only:
            counts.update({"PINS": len(self.port_directions), "NETS": len(self.nets)})
        missing = [name for name in list(counts) + ([] if components_only else ["DESIGN"]) if name not in ended]
        if missing:
            raise Failure(f"{path}: no END {' or END '.join(missing)}, so the file is cut short")
        for name, count in counts.items():
            if count != declared[name]:
                raise Failure(f"{path}: {count} {name.lower()} read, {declared[name]} declared")
        unknown = sorted({master for master in self.components.values() if master not in masters})
        if unknown:
            raise Failure(f"{path}: no LEF view of {unknown[:5]}")

    # Connections stand ahead of the first option, routing follows it and a semicolon ends the net.
    def read_net_line(self, path, number, line):
        text = line.strip()
        if text.startswith("- "):
            name, _, text = text[2:].partition(" ")
            self.net = {"name": unescape(name), "pins": [], "use": "SIGNAL", "head": True}
            if self.net["name"] in self.nets:
                raise Failure(f"{path}:{number}: net {self.net['name']} twice")
            self.nets[self.net["name"]] = self.net
        elif self.net is None:
            if text:
                raise Failure(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
            return
        net = self.net
        if net["head"]:
            head, plus, rest = text.partition("+")
            head = head.rstrip()
            ends = head.endswith(";")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.rstrip(";")):
                connection = (unescape(instance), unescape(pin))
                net["pins"].append(connection)
                self.pin_net[connection] = net["name"]
            if plus or ends:
                net["head"] = False
            text = plus + rest
        use = re.search(r"\+ USE (\w+)", text)
        if use:
            net["use"] = use[1]
        if text.endswith(";") or (not net["head"] and line.rstrip().endswith(";")):
            self.net = None

    def check_connections(self):
        for net in self.nets.values():
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    if pin not in self.port_directions:
                        raise Failure(f"{self.path}: net {net['name']} names no port {pin}")
                elif instance not in self.components:
                    raise Failure(f"{self.path}: net {net['name']} names no instance {instance}")

    def master(self, instance):
        return self.components[instance]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.port_directions[pin] == "INPUT" else "INPUT"
        return self.masters[self.components[instance]]["pins"].get(pin)

    def driver(self, net):
        for instance, pin in self.nets[net]["pins"]:
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]["pins"] if self.direction(instance, pin) == "INPUT"]

    def pins_of(self, instance, direction):
        return [pin for pin, kind in self.masters[self.components[instance]]["pins"].items()
                if kind == direction and (instance, pin) in self.pin_net]

    def output_nets(self, instance):
        return [self.pin_net[(instance, pin)] for pin in self.pins_of(instance, "OUTPUT")]

    def input_net(self, instance):
        pins = self.pins_of(instance, "INPUT")
        return self.pin_net[(instance, pins[0])] if len(pins) == 1 else None

    # The input port or cell pin that a net comes from through buffers, clock buffers and clock gates.
    def source(self, net):
        for _ in range(100):
            driver = self.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.components[instance]
            if CLOCK_GATE.match(master) and (instance, "CLK") in self.pin_net:
                net = self.pin_net[(instance, "CLK")]
            elif BUFFER.match(master) and self.input_net(instance):
                net = self.input_net(instance)
            else:
                return f"{instance}/{pin}"
        raise Failure(f"net {net} is buffered more than 100 deep")


# VERILOG
def read_netlist(path, masters):
    cells = {}
    pins = defaultdict(dict)
    instance = None
    ended = False
    with open(path) as text:
        for line in text:
            header = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
            if header:
                if header[1] not in masters:
                    raise Failure(f"{path}: no LEF view of {header[1]}")
                instance = unescape(header[2].lstrip("\\"))
                if instance in cells:
                    raise Failure(f"{path}: instance {instance} twice")
                cells[instance] = header[1]
                continue
            connection = re.match(r"^\s+\.(\w+)\((.*?)\s*\),?$", line)
            if connection and instance is not None and "{" not in connection[2]:
                pins[instance][connection[1]] = unescape(connection[2].strip().lstrip("\\").strip())
            elif line.startswith("endmodule"):
                ended = True
    if not ended:
        raise Failure(f"{path}: no endmodule, so the file is cut short")
    cells = {name: master for name, master in cells.items() if not master.startswith(BLOCKS)}
    if not cells:
        raise Failure(f"{path}: no cells found")
    return cells, pins


# HOLD ENDPOINTS
HOLD_CLASSES = ["memory inputs", "tile inputs", "scan paths", "reset paths", "register port paths",
                "other flop D pins", "clock gate enables", "output ports", "no load"]
HOLD_ROWS = {
    "memory inputs": "memory",
    "tile inputs": "tile",
    "scan paths": "scan",
    "reset paths": "reset",
    "register port paths": "reg port",
    "flop D pins from input ports": "input D",
    "other flop D pins": "other D",
    "clock gate enables": "gate enable",
    "output ports": "output",
    "no load": "no load",
}


def unit_of(instance):
    parts = re.sub(r"\[\d+\]", "[*]", instance).split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:2]) if parts[0] == "u_south" and len(parts) > 2 else parts[0]


def endpoint_class(layout, instance, pin):
    if instance == "PIN":
        if pin.startswith("reg_"):
            return "register port paths"
        return "scan paths" if pin.startswith("scan_out") else "output ports"
    master = layout.master(instance)
    if master.startswith("fakeram"):
        return "memory inputs"
    if master.startswith(BLOCKS):
        return "scan paths" if pin.startswith("scan_in") else "tile inputs"
    if LATCH.match(master):
        return "scan paths"
    if CLOCK_GATE.match(master):
        return "clock gate enables"
    if FLOP.match(master):
        if pin in ("SI", "SE"):
            return "scan paths"
        if ".u_reset_sync." in f".{instance}":
            return "reset paths"
        clock = layout.source(layout.pin_net[(instance, "CLK")]) if (instance, "CLK") in layout.pin_net else None
        if clock == "reg_clk" or instance.startswith("u_south.u_reg_port."):
            return "register port paths"
        return "other flop D pins"
    return None


# Follows a hold buffer's output through buffers to the pins it ends at.
def chain_ends(layout, start):
    ends = []
    seen = {start}
    stack = [start]
    while stack:
        cell = stack.pop()
        for net in layout.output_nets(cell):
            for instance, pin in layout.loads(net):
                if instance != "PIN" and BUFFER.match(layout.master(instance)) and instance not in seen:
                    seen.add(instance)
                    stack.append(instance)
                elif instance not in seen:
                    ends.append((instance, pin))
    return ends


# The timing endpoints in the fanout of logic pins.
def cone_ends(layout, starts):
    ends = []
    seen = set()
    stack = [instance for instance, _ in starts]
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for net in layout.output_nets(cell):
            for instance, pin in layout.loads(net):
                if endpoint_class(layout, instance, pin) is not None:
                    ends.append((instance, pin))
                else:
                    stack.append(instance)
    return ends


# A chain that meets a timing endpoint is classed by it. One that ends at logic alone is classed by
# the endpoints behind that logic. Where several classes are reached, the first in HOLD_CLASSES
# is taken.
def hold_class(layout, buffer):
    ends = chain_ends(layout, buffer)
    classed = [(endpoint_class(layout, *end), end) for end in ends]
    timed = [(kind, end) for kind, end in classed if kind is not None]
    if not timed and ends:
        timed = [(endpoint_class(layout, *end), end) for end in cone_ends(layout, ends)]
    if not timed:
        return "no load", None, 1
    kinds = {kind for kind, _ in timed}
    kind = min(kinds, key=HOLD_CLASSES.index)
    end = next(end for found, end in timed if found == kind)
    return kind, end, len(kinds)


# REBUILT CONES
# Synthesized cells that are gone and remap cells are joined into cones by the nets between them,
# by nets driven before and after, and by the pins that their outputs reached before and reach now.
def rebuilt_cones(layout, synthesized, synth_pins, masters, removed, remapped):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[find(first)] = find(second)

    old_driver = {}
    old_loads = defaultdict(list)
    for cell, master in synthesized.items():
        for pin, net in synth_pins[cell].items():
            if masters[master]["pins"].get(pin) == "OUTPUT":
                if cell in removed:
                    old_driver[net] = cell
            else:
                old_loads[net].append((cell, pin))
    for net, cell in old_driver.items():
        find(("old", cell))
        for load, _ in old_loads[net]:
            if load in removed:
                join(("old", cell), ("old", load))

    new_driver = {}
    for cell in remapped:
        find(("new", cell))
        for net in layout.output_nets(cell):
            new_driver[net] = cell
    for net, cell in new_driver.items():
        for load, _ in layout.loads(net):
            if load in remapped:
                join(("new", cell), ("new", load))

    def remap_behind(net):
        for _ in range(100):
            driver = layout.driver(net)
            if driver is None or driver[0] == "PIN":
                return None
            cell = driver[0]
            if cell in remapped:
                return cell
            if cell in synthesized or not BUFFER.match(layout.master(cell)) or not layout.input_net(cell):
                return None
            net = layout.input_net(cell)
        return None

    for net, cell in old_driver.items():
        if net in new_driver:
            join(("old", cell), ("new", new_driver[net]))
        for load, pin in old_loads[net]:
            if load in removed or (load, pin) not in layout.pin_net:
                continue
            behind = remap_behind(layout.pin_net[(load, pin)])
            if behind:
                join(("old", cell), ("new", behind))
    for cell in removed:
        find(("old", cell))

    cones = defaultdict(lambda: {"old": [], "new": []})
    for node in list(parent):
        cones[find(node)][node[0]].append(node[1])
    return list(cones.values())


# CLASSES
def classify(layout, synthesized, synth_pins, early_cells, masters):
    rows = defaultdict(lambda: {"added": 0, "removed": 0, "replaced": 0, "area": 0})
    notes = []
    hold_units = defaultdict(Counter)
    sizes = {name: area(master["size"]) for name, master in masters.items()}

    placed = {name: master for name, master in layout.components.items() if not master.startswith(BLOCKS + UNCOUNTED)}
    added = {name: master for name, master in placed.items() if name not in synthesized}
    removed = {name: master for name, master in synthesized.items() if name not in placed}

    def add(group, label, cell):
        row = rows[(group, label)]
        row["added"] += 1
        row["area"] += sizes[added[cell]]

    # Added cells
    mixed = 0
    remapped = set()
    for cell, master in sorted(added.items()):
        if re.match(r"^(\w+_)?hold\d+$", cell) and BUFFER.match(master):
            kind, end, kinds = hold_class(layout, cell)
            # The shift stage pads paths from reg_clk registers to clk registers at their clk end.
            if cell.startswith("port_to_core_hold") and kind == "other flop D pins":
                kind = "register port paths"
            if kind == "other flop D pins" and layout.source(layout.input_net(cell)) in layout.port_directions:
                kind = "flop D pins from input ports"
            add("hold buffers", kind, cell)
            hold_units["(no load)" if end is None else "(ports)" if end[0] == "PIN" else unit_of(end[0])][kind] += 1
            mixed += kinds > 1
        elif BUFFER.match(master) and any(layout.nets[net]["use"] == "CLOCK" for net in layout.output_nets(cell)):
            if cell.startswith("clock_delay"):
                label = "register clock delay chain"
            elif cell.startswith("memory_clock"):
                label = "memory clock branches"
            else:
                label = f"tree of {layout.source(layout.input_net(cell))}"
            add("clock tree", label, cell)
        elif re.match(r"^(input|output)\d+$", cell) and BUFFER.match(master):
            net = layout.input_net(cell) if cell.startswith("input") else layout.output_nets(cell)[0]
            ports = [pin for instance, pin in layout.nets[net]["pins"] if instance == "PIN"]
            source = layout.source(net) if cell.startswith("input") else None
            if cell.startswith("output") and ports:
                add("port buffers", "outputs", cell)
            elif cell.startswith("input") and source in layout.port_directions:
                add("port buffers", "inputs", cell)
            else:
                add("unclassified", cell, cell)
        elif re.match(r"^(rebuffer|load_slew|max_length)\d+$", cell) and BUFFER.match(master):
            kind = re.match(r"^[a-z_]+[a-z]", cell)[0]
            stage = "before the clock tree" if cell in early_cells else "from the clock tree on"
            add("repair buffers", f"{kind}, {stage}", cell)
        elif re.match(r"^planned_[a-z_]+\d+$", cell) and BUFFER.match(master):
            add("planned trees", re.match(r"^planned_([a-z_]+[a-z])", cell)[1], cell)
        elif re.match(r"^remap\d+$", cell):
            remapped.add(cell)
        elif TIE.match(master):
            loads = [layout.master(instance) for net in layout.output_nets(cell) for instance, _ in layout.loads(net)
                     if instance != "PIN"]
            memory = loads and all(load.startswith("fakeram") for load in loads)
            add("other", "tie cells at memory pins" if memory else "tie cells", cell)
        elif LATCH.match(master) and cell.startswith("scan_lockup"):
            add("other", "scan lockup latches", cell)
        else:
            add("unclassified", f"{cell} ({master})", cell)
    if mixed:
        notes.append(f"{mixed} hold buffers reach endpoints of more than one class and are counted by the first")

    # Rebuilt logic
    if removed or remapped:
        for cone in rebuilt_cones(layout, synthesized, synth_pins, masters, set(removed), remapped):
            old, new = cone["old"], cone["new"]
            if not new:
                label = "synthesized cells taken out"
            elif len(old) == len(new) == 1:
                label = "cones rebuilt one cell for one"
            else:
                label = "other rebuilt cones"
            row = rows[("rebuilt logic (remap)", label)]
            replaced = min(len(old), len(new))
            row["replaced"] += replaced
            row["added"] += len(new) - replaced
            row["removed"] += len(old) - replaced
            row["area"] += sum(sizes[added[cell]] for cell in new) - sum(sizes[removed[cell]] for cell in old)
        taken = Counter(re.sub(r"_ASAP7.*", "", removed[cell]) for cell in removed)
        notes.append(f"{len(removed)} synthesized cells are gone: "
                     + ", ".join(f"{count} {master}" for master, count in taken.most_common(8))
                     + (" and others" if len(taken) > 8 else ""))

    # Swaps and sizes
    for cell, master in synthesized.items():
        if cell in placed and placed[cell] != master:
            label = "scan flops for synthesized flops" if FLOP.match(master) and placed[cell].startswith("SDF") \
                else "sizes and threshold swaps"
            row = rows[("synthesized cells changed", label)]
            row["replaced"] += 1
            row["area"] += sizes[placed[cell]] - sizes[master]

    totals = {
        "placed": len(placed),
        "synthesized": len(synthesized),
        "placed_area": sum(sizes[master] for master in placed.values()),
        "synthesized_area": sum(sizes[master] for master in synthesized.values()),
    }
    return rows, notes, hold_units, totals


# REPORT
GROUPS = ["hold buffers", "repair buffers", "planned trees", "port buffers", "clock tree", "other",
          "rebuilt logic (remap)", "synthesized cells changed", "unclassified"]


def report(rows, notes, hold_units, totals, inputs):
    growth = totals["placed"] - totals["synthesized"]
    growth_area = totals["placed_area"] - totals["synthesized_area"]
    print(f"placed cells {totals['placed']} ({inputs['layout']}, taps, fill, decaps and blocks aside), "
          f"{um2(totals['placed_area']):.3f} um2")
    print(f"synthesized cells {totals['synthesized']} ({inputs['netlist']}, blocks aside), "
          f"{um2(totals['synthesized_area']):.3f} um2")
    print(f"growth {growth} cells ({100 * growth / totals['synthesized']:.1f}%), {um2(growth_area):+.3f} um2")
    print()
    line = f"{'class':58s} {'added':>6s} {'removed':>7s} {'replaced':>8s} {'net':>6s} {'area um2':>10s}"
    print(line)
    print("-" * len(line))
    order = {label: index for index, label in enumerate(HOLD_ROWS)}
    summed = {"added": 0, "removed": 0, "replaced": 0, "net": 0, "area": 0}
    for group in GROUPS:
        labels = sorted((label for found, label in rows if found == group), key=lambda label: (order.get(label, 99), label))
        if group in ("hold buffers", "port buffers", "unclassified"):
            fixed = {"hold buffers": list(HOLD_ROWS), "port buffers": ["inputs", "outputs"], "unclassified": []}[group]
            labels = fixed + [label for label in labels if label not in fixed]
        print(group)
        if not labels:
            print(f"  {'none':56s} {0:6d} {0:7d} {0:8d} {0:6d} {0:10.3f}")
        group_net = group_area = 0
        for label in labels:
            row = rows.get((group, label), {"added": 0, "removed": 0, "replaced": 0, "area": 0})
            net = row["added"] - row["removed"]
            print(f"  {label:56s} {row['added']:6d} {row['removed']:7d} {row['replaced']:8d} {net:6d} {um2(row['area']):10.3f}")
            summed["added"] += row["added"]
            summed["removed"] += row["removed"]
            summed["replaced"] += row["replaced"]
            summed["net"] += net
            summed["area"] += row["area"]
            group_net += net
            group_area += row["area"]
        if len(labels) > 1:
            print(f"  {'together':56s} {'':6s} {'':7s} {'':8s} {group_net:6d} {um2(group_area):10.3f}")
    print("-" * len(line))
    print(f"{'total':58s} {summed['added']:6d} {summed['removed']:7d} {summed['replaced']:8d} {summed['net']:6d} {um2(summed['area']):10.3f}")
    print()
    kinds = [kind for kind in HOLD_ROWS if any(kind in counts for counts in hold_units.values())]
    if kinds:
        print("hold buffers by the unit of their endpoint")
        print(f"  {'unit':28s}" + "".join(f" {HOLD_ROWS[kind]:>11s}" for kind in kinds))
        for unit in sorted(hold_units):
            print(f"  {unit:28s}" + "".join(f" {hold_units[unit][kind]:11d}" for kind in kinds))
        print()
    for note in notes:
        print(f"note: {note}")
    if summed["net"] != growth or summed["area"] != growth_area:
        raise Failure(f"classes add up to {summed['net']} cells and {um2(summed['area']):.3f} um2, "
                      f"the layout grew by {growth} cells and {um2(growth_area):.3f} um2")
    print(f"classes add up to the growth: {growth} cells, {um2(growth_area):+.3f} um2")


def main():
    parser = argparse.ArgumentParser(description="Cells that the layout added to the synthesized netlist, by class.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--before-tree", required=True, help="DEF read by the clock tree stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("layout", help="DEF of the finished layout")
    args = parser.parse_args()
    try:
        masters = read_masters(args.lef)
        synthesized, synth_pins = read_netlist(args.netlist, masters)
        layout = Layout(args.layout, masters)
        layout.check_connections()
        early_cells = set(Layout(args.before_tree, masters, components_only=True).components)
        rows, notes, hold_units, totals = classify(layout, synthesized, synth_pins, early_cells, masters)
        report(rows, notes, hold_units, totals, {"layout": args.layout, "netlist": args.netlist})
    except (Failure, OSError) as error:
        sys.exit(f"cell_growth.py: {error}")


if __name__ == "__main__":
    main()
