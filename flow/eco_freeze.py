"""Netlist edits of the target-freeze ECO on the routed 1.1 top.

The ECO's logic (flow/eco_freeze_logic.sv, synthesized alone) is joined to the 1.1 layout: each of
its inputs to the net that a register pin or an input buffer of the layout gives, each of its
outputs to the D pin of a changed register, whose old net becomes a logic input. No cell of the
layout is moved or removed. New flops become scan flops named as in the patched RTL's netlist,
take their clock from the nearest leaf of their own clock tree, and join the scan chains. The
edits are written as a Tcl script for the router, with a first place for each new cell.
"""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

# LAYOUT PINS OF THE LOGIC'S PORTS
# register: the net on a pin of the layout's register of that name (the name before its '$')
# buffer: the net after the input buffer of a top port
SOURCES = {
    "reset_first": ("register", "u_south.u_reg_port.reset_rest", "D"),
    "reset_rest_n": ("register", "u_south.u_reg_port.reset_rest", "QN"),
    "reg_req": ("buffer", "reg_req"),
    "reg_wdata0": ("buffer", "reg_wdata[0]"),
    "reg_ack_n": ("register", "u_south.u_reg_port.reg_ack", "QN"),
    "core_req_n": ("register", "u_south.u_reg_port.core_req", "QN"),
    "core_ack_sync_n": ("register", "u_south.u_reg_port.u_sync.stage2_q[1]", "QN"),
    "core_write_n": ("register", "u_south.u_reg_port.core_write", "QN"),
    "rst_n": ("register", "rst_south", "QN"),
    "divide_done_n": ("register", "u_south.u_solver.u_divider.done", "QN"),
    "divide_negative_n": ("register", "u_south.u_solver.u_divider.negative", "QN"),
    "solved_n": ("register", "u_south.u_solver.solved", "QN"),
    "copy_ack_sync_n": ("register", "u_south.u_core_sync.stage2_q[0]", "QN"),
    "init_done_n": ("register", "u_south.u_table_init.init_done", "QN"),
    "table_we_n": ("register", "u_south.u_table_ctrl.we", "QN"),
    "request_n": ("register", "u_south.u_core_sync.stage2_q[1]", "QN"),
}
BUSES = {
    "reg_addr": (range(1, 12), lambda k: ("buffer", f"reg_addr[{k}]")),
    "core_addr_n": (range(12), lambda k: ("register", f"u_south.u_reg_port.core_addr[{k}]", "QN")),
    "solver_state_n": (range(3), lambda k: ("register", f"u_south.u_solver.state[{k}]", "QN")),
    "divide_bits_n": (range(14), lambda k: ("register", f"u_south.u_solver.u_divider.bits[{k}]", "QN")),
    "sum_r0_n": (range(32), lambda k: ("register", f"u_south.u_solver.sum_r0[{k}]", "QN")),
    "solver_target_r_n": (range(12), lambda k: ("register", f"u_south.u_solver.target_r[{k}]", "QN")),
    "init_state_n": (range(3), lambda k: ("register", f"u_south.u_table_init.state[{k}]", "QN")),
    "gen_a_r_n": (range(12), lambda k: ("register", f"u_south.u_const_gen.a_r[{k}]", "QN")),
    "gen_a_i_n": (range(12), lambda k: ("register", f"u_south.u_const_gen.a_i[{k}]", "QN")),
    "gen_a_r_old": (range(12), lambda k: ("register", f"u_south.u_const_gen.a_r[{k}]", "D")),
    "gen_a_i_old": (range(12), lambda k: ("register", f"u_south.u_const_gen.a_i[{k}]", "D")),
    "access_state_n": (range(3), lambda k: ("register", f"u_south.u_access.state[{k}]", "QN")),
    "guard_n": (range(4), lambda k: ("register", f"u_south.u_access.guard[{k}]", "QN")),
    "rdata_low_old": (range(12), lambda k: ("register", f"u_south.u_access.rdata[{k}]", "D")),
    "rdata_high_old": (range(12), lambda k: ("register", f"u_south.u_access.rdata[{k + 16}]", "D")),
}
# Outputs drive the D pin of the register whose old D net is the matching _old input.
SINKS = {
    "gen_a_r_new": (range(12), lambda k: f"u_south.u_const_gen.a_r[{k}]"),
    "gen_a_i_new": (range(12), lambda k: f"u_south.u_const_gen.a_i[{k}]"),
    "rdata_low_new": (range(12), lambda k: f"u_south.u_access.rdata[{k}]"),
    "rdata_high_new": (range(12), lambda k: f"u_south.u_access.rdata[{k + 16}]"),
}
# New registers: the logic's name and the patched RTL's hierarchy.
REGISTER_SCOPES = {
    "core_wbit": "u_south.u_reg_port.",
    "freeze": "u_south.u_access.",
    "held": "u_south.",
    "computed_r": "u_south.",
    "computed_i": "u_south.",
    "written_r": "u_south.",
    "written_i": "u_south.",
}
CLOCKS = {"clk": re.compile(r"clknet_leaf_\d+_clk$"), "reg_clk": re.compile(r"clknet_leaf_\d+_reg_clk$")}
FLOP = "DFFHQNx1_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PREFIX = "eco_freeze_"


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net}), and the module's ports."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        cells[unescape(name)] = (master, pins)
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, bus)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"eco_freeze: {path} has assign statements, which the edit does not carry")
    return cells, ports


def read_placement(path):
    """Placed components of a DEF: name -> (x, y) in microns."""
    places = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        sys.exit(f"eco_freeze: no placed components in {path}")
    return places


class Layout:
    def __init__(self, cells, places):
        self.cells = cells
        self.places = places
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in cells.items():
            if "$" in name and "CLK" in pins:
                self.registers[name.split("$")[0]] = name

    def register(self, base):
        if base not in self.registers:
            sys.exit(f"eco_freeze: the layout has no register {base}")
        return self.registers[base]

    def pin_net(self, instance, pin):
        net = self.cells[instance][1].get(pin)
        if not net:
            sys.exit(f"eco_freeze: {instance} has no net on {pin}")
        return net

    def buffered_port(self, port):
        loads = self.loads.get(port, [])
        buffers = [name for name, pin in loads if self.cells[name][0].startswith("BUF")]
        if len(loads) != 1 or len(buffers) != 1:
            sys.exit(f"eco_freeze: port {port} does not feed exactly one input buffer")
        return self.cells[buffers[0]][1]["Y"]

    def source(self, spec):
        if spec[0] == "buffer":
            return self.buffered_port(spec[1])
        return self.pin_net(self.register(spec[1]), spec[2])


def port_bits(name, ports):
    direction, bus = ports[name]
    if not bus:
        return [name]
    high, low = (int(value) for value in bus.strip("[]").split(":"))
    return [f"{name}[{k}]" for k in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL, for the new registers' names")
    parser.add_argument("--chains", required=True, help="the 1.1 stitch report")
    parser.add_argument("--chain", type=int, help="top chain that takes the new core flops; default: the chain "
                        "with the clk flop nearest to them")
    parser.add_argument("--reg-chain", type=int, default=15, help="chain whose reg_clk tail takes the reg_clk flop")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="list of the nets whose pins change")
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    layout = Layout(read_netlist(args.layout_netlist)[0], read_placement(args.layout_def))
    logic, logic_ports = read_netlist(args.logic)
    synth_names = {}
    for name in read_netlist(args.synth)[0]:
        if "$" in name:
            synth_names[name.split("$")[0]] = name

    # PORT NETS
    port_net = {}
    for name, spec in SOURCES.items():
        port_net[name] = layout.source(spec)
    for name, (indices, spec) in BUSES.items():
        for k in indices:
            port_net[f"{name}[{k}]"] = layout.source(spec(k))
    rewired = []
    for name, (indices, sink) in SINKS.items():
        for k in indices:
            register = layout.register(sink(k))
            port_net[f"{name}[{k}]"] = PREFIX + f"{name}_{k}"
            rewired.append((register, "D", port_net[f"{name}[{k}]"]))
    for name, (direction, bus) in logic_ports.items():
        if name in CLOCKS:
            continue
        for bit in port_bits(name, logic_ports):
            if bit not in port_net:
                sys.exit(f"eco_freeze: the logic's port {bit} has no layout net")

    # NEW CELLS
    cells = {}
    for name, (master, pins) in logic.items():
        if master == FLOP:
            base = name.split("$")[0]
            scope = REGISTER_SCOPES.get(re.sub(r"\[\d+\]$", "", base))
            if scope is None or scope + base not in synth_names:
                sys.exit(f"eco_freeze: no register of the patched RTL for {name}")
            new_name = synth_names[scope + base]
            cells[new_name] = {"master": SCAN_FLOP, "pins": dict(pins), "register": True}
        elif master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL"):
            cells[PREFIX + name.strip("_")] = {"master": master, "pins": dict(pins), "register": False}
        else:
            sys.exit(f"eco_freeze: the logic holds an unexpected cell {master}")

    def net_of(net):
        if net in port_net:
            return port_net[net]
        if net in CLOCKS:
            return net
        return PREFIX + net.strip("_").replace("[", "_").replace("]", "")

    for cell in cells.values():
        cell["pins"] = {pin: net_of(net) for pin, net in cell["pins"].items()}

    # FIRST PLACES
    # Each new cell starts at the mean place of the layout cells and new cells that it shares a
    # logic net with; clock nets and nets of over 16 pins do not pull.
    def pin_cells(net):
        found = [name for name, _ in layout.loads.get(net, [])]
        if net in layout.driver:
            found.append(layout.driver[net][0])
        return found

    rewired_registers = {register: net for register, _, net in rewired}
    position = {}
    members = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin != "CLK":
                members[net].append(name)
    for register, net in rewired_registers.items():
        members[net].append(register)
    for _ in range(30):
        for name, cell in cells.items():
            points = []
            for pin, net in cell["pins"].items():
                if pin == "CLK":
                    continue
                neighbours = [n for n in pin_cells(net) if n in layout.places] + \
                    [n for n in members[net] if n != name and (n in position or n in layout.places)]
                if len(neighbours) > 16:
                    continue
                for other in neighbours:
                    points.append(position.get(other) or layout.places[other])
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name in cells if name not in position]
    if missing:
        sys.exit(f"eco_freeze: no place for {missing[:5]}")

    # CLOCKS AND SCAN ENABLES
    # A new flop takes the clock leaf and the scan enable net of the nearest layout flop on its clock.
    flops_by_clock = defaultdict(list)
    for base, instance in layout.registers.items():
        master, pins = layout.cells[instance]
        if not master.startswith("SDF") or instance not in layout.places:
            continue
        for clock, pattern in CLOCKS.items():
            if pattern.match(pins["CLK"]):
                flops_by_clock[clock].append(instance)

    def nearest(point, candidates):
        return min(candidates, key=lambda n: math.dist(point, layout.places[n]))

    # A leaf takes new flops only up to the most sinks that any leaf of its tree has.
    sinks = defaultdict(int)
    for name, pin in ((n, p) for net, loads in layout.loads.items() if net.startswith("clknet_leaf") for n, p in loads):
        sinks[layout.cells[name][1]["CLK"] if pin == "CLK" else None] += 1
    most = {clock: max(sinks[net] for net in sinks if net and pattern.match(net)) for clock, pattern in CLOCKS.items()}
    for name in sorted(cells, key=lambda n: position[n]):
        cell = cells[name]
        if not cell["register"]:
            continue
        clock = cell["pins"]["CLK"]
        if clock not in CLOCKS:
            sys.exit(f"eco_freeze: {name} is clocked by {clock}")
        ranked = sorted(flops_by_clock[clock], key=lambda n: math.dist(position[name], layout.places[n]))
        neighbour = next(n for n in ranked if sinks[layout.cells[n][1]["CLK"]] < most[clock])
        cell["clock"] = clock
        cell["pins"]["CLK"] = layout.cells[neighbour][1]["CLK"]
        cell["pins"]["SE"] = layout.cells[neighbour][1]["SE"]
        sinks[cell["pins"]["CLK"]] += 1

    # SCAN CHAINS
    # The core flops go into the chosen chain as one run, ordered by place, ahead of the layout's
    # clk flop of that chain nearest to them; the reg_clk flop goes ahead of the nearest reg_clk
    # flop of the register chain's tail, which lies behind its lockup latch.
    core_flops = sorted((n for n, c in cells.items() if c["register"] and c["clock"] == "clk"),
                        key=lambda n: (position[n][0], position[n][1]))
    reg_flops = [n for n, c in cells.items() if c["register"] and c["clock"] == "reg_clk"]
    chain_ends = trace_chains(layout)
    insertions = []
    for flops, chain, clock in ((core_flops, args.chain, "clk"), (reg_flops, args.reg_chain, "reg_clk")):
        if not flops:
            continue
        centre = (sum(position[n][0] for n in flops) / len(flops), sum(position[n][1] for n in flops) / len(flops))
        if chain is None:
            chain = min(chain_ends["members"], key=lambda c: min(
                (math.dist(centre, layout.places[n]) for n in chain_ends["members"][c] if n in flops_by_clock[clock]),
                default=math.inf))
        candidates = [n for n in chain_ends["members"][chain] if n in flops_by_clock[clock]]
        if not candidates:
            sys.exit(f"eco_freeze: chain {chain} has no {clock} flop")
        ahead_of = nearest(centre, candidates)
        scan_net = layout.pin_net(ahead_of, "SI")
        order = greedy_order(flops, position, layout.places[layout.driver[scan_net][0]]
                             if scan_net in layout.driver and layout.driver[scan_net][0] in layout.places else centre)
        previous = scan_net
        for name in order:
            cells[name]["pins"]["SI"] = previous
            previous = cells[name]["pins"]["QN"]
        rewired.append((ahead_of, "SI", previous))
        insertions.append((chain, clock, len(order), ahead_of))

    # SCRIPT
    # The layout stores a name's brackets escaped, as the netlist reader did for the 1.1 registers,
    # so the new registers are named alike and their parasitics and pins are found by name.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_freeze.py: the target-freeze ECO's netlist edits.\n")
        new_nets = sorted({net for cell in cells.values() for net in cell["pins"].values()
                           if net.startswith(PREFIX)})
        out.write("\n# NETS\n")
        for net in new_nets:
            out.write(f"make_net {{{net}}}\n")
        out.write("\n# CELLS\n")
        for name in sorted(cells):
            x, y = position[name]
            out.write(f"make_instance {{{escaped(name)}}} {cells[name]['master']}\n")
            out.write(f"place_inst -name {{{escaped(name)}}} -location {{{x:.3f} {y:.3f}}} -status PLACED\n")
        out.write("\n# CHANGED PINS\n")
        for instance, pin, net in rewired:
            old = layout.pin_net(instance, pin)
            out.write(f"disconnect_pin {{{old}}} {{{escaped(instance)}/{pin}}}\n")
            out.write(f"connect_pin {{{net}}} {{{escaped(instance)}/{pin}}}\n")
        out.write("\n# NEW CELLS' PINS\n")
        for name in sorted(cells):
            for pin, net in sorted(cells[name]["pins"].items()):
                out.write(f"connect_pin {{{net}}} {{{escaped(name)}/{pin}}}\n")

    touched = sorted({net for cell in cells.values() for net in cell["pins"].values()} |
                     {layout.pin_net(i, p) for i, p, _ in rewired} | {n for _, _, n in rewired})
    counts = defaultdict(int)
    for cell in cells.values():
        counts[cell["master"]] += 1
    report = {
        "cells_added": len(cells),
        "registers_added": sum(1 for c in cells.values() if c["register"]),
        "cells_by_master": dict(sorted(counts.items())),
        "pins_rewired": len(rewired),
        "nets_touched": touched,
        "insertions": [{"chain": c, "clock": k, "flops": n, "ahead_of": a} for c, k, n, a in insertions],
        "registers": {n: {"place": position[n], "clock_net": c["pins"]["CLK"]} for n, c in cells.items() if c["register"]},
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    with open(args.nets, "w") as out:
        out.write("\n".join(touched) + "\n")

    # CHAIN LIST
    added = defaultdict(int)
    for chain, _, count, _ in insertions:
        added[chain] += count
    with open(args.chains) as source, open(args.chains_out, "w") as out:
        for line in source:
            fields = line.split()
            if line.startswith("#") or not fields:
                out.write(line)
                continue
            chain = int(fields[0])
            fields[1] = str(int(fields[1]) + added.pop(chain, 0))
            out.write(" ".join(fields) + "\n")
    if added:
        sys.exit(f"eco_freeze: chains {sorted(added)} are not in {args.chains}")
    print(f"eco_freeze: {len(cells)} cells, {report['registers_added']} of them registers, "
          f"{len(rewired)} pins rewired, {len(touched)} nets touched")
    for chain, clock, count, ahead_of in insertions:
        print(f"eco_freeze: chain {chain} takes {count} {clock} flops ahead of {ahead_of}")


def greedy_order(names, position, start):
    order = []
    left = set(names)
    point = start
    while left:
        name = min(left, key=lambda n: (math.dist(point, position[n]), n))
        order.append(name)
        left.remove(name)
        point = position[name]
    return order


def trace_chains(layout):
    """Members of each top chain, traced from its scan_out port back along the scan inputs."""
    members = defaultdict(list)
    passes = ("BUF", "HB", "INV", "DLL")
    outputs = sorted({net for net in set(layout.driver) | set(layout.loads) if re.match(r"scan_out\[\d+\]$", net)})
    if len(outputs) != 16:
        sys.exit(f"eco_freeze: found {len(outputs)} scan outputs, not 16")
    for port in outputs:
        chain = int(port[9:-1])
        net = port
        seen = set()
        while net in layout.driver and net not in seen:
            seen.add(net)
            instance, pin = layout.driver[net]
            master, pins = layout.cells[instance]
            if master.startswith("SDF"):
                members[chain].append(instance)
                net = pins["SI"]
            elif master.startswith(passes):
                net = pins.get("A") or pins.get("D")
            else:
                break
    return {"members": members}


if __name__ == "__main__":
    main()
