import argparse
import csv
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class ChainError(Exception):
    pass


# LIBRARY
def read_lefs(paths):
    """{macro: {"class": CLASS, "pins": {pin: direction}}} from LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"class": "", "pins": {}})
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1].upper()
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro["pins"].pop(pin, None)
                    pin = "-"
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in macros:
                        macro = pin = None
    return macros


# NETLIST
class Netlist:
    def __init__(self, path, module, macros):
        self.macros = macros
        self.ports = {}                       # bit name: direction
        self.cells = {}                       # instance: master
        self.pins = {}                        # (instance, pin): net
        self.loads = defaultdict(list)        # net: [(instance, pin)], (None, port) for an output port
        self.drivers = {}                     # net: (instance, pin), None for an input port
        self.ranges = {}
        self.alias = {}
        self._read(path, module)

    def _tokens(self, path):
        with open(path) as netlist:
            text = netlist.read()
        return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]

    def _name(self, token):
        return token[1:] if token.startswith("\\") else token

    def _bits(self, tokens, at):
        """Bit names of the expression at tokens[at], most significant first, and the next index."""
        token = tokens[at]
        if token == "{":
            bits = []
            at += 1
            while tokens[at] != "}":
                part, at = self._bits(tokens, at)
                bits.extend(part)
                if tokens[at] == ",":
                    at += 1
            return bits, at + 1
        if token == ")":
            return [], at
        if "'" in token:
            value = token.split("'", 1)[1][1:]
            return [f"1'b{value}"] * max(1, len(value)), at + 1
        name = self._name(token)
        at += 1
        if tokens[at] == "[":
            high = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                low = int(tokens[at + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], at + 5
            return [f"{name}[{high}]"], at + 3
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], at
        return [name], at

    def _read(self, path, module):
        tokens = self._tokens(path)
        try:
            at = tokens.index("module")
            while self._name(tokens[at + 1]) != module:
                at = tokens.index("module", at + 1)
        except ValueError:
            sys.exit(f"{path} has no module {module}")
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire"):
                at += 1
                rng = None
                if tokens[at] == "[":
                    rng = (int(tokens[at + 1]), int(tokens[at + 3]))
                    at += 5
                while tokens[at] != ";":
                    name = self._name(tokens[at])
                    if rng:
                        self.ranges[name] = rng
                    if word != "wire":
                        bits, _ = self._bits(tokens, at)
                        for bit in bits:
                            self.ports[bit] = word
                            if word == "input":
                                self.drivers[bit] = None
                            else:
                                self.loads[bit].append((None, bit))
                    at += 1
                    if tokens[at] == ",":
                        at += 1
                at += 1
            elif word == "assign":
                left, at = self._bits(tokens, at + 1)
                right, at = self._bits(tokens, at + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                at += 1
            else:
                at = self._instance(tokens, at)
        if self.alias:
            self._join()

    def _instance(self, tokens, at):
        master, instance = self._name(tokens[at]), self._name(tokens[at + 1])
        if tokens[at + 2] != "(":
            raise ChainError(f"unread statement at {master} {instance}")
        macro = self.macros.get(master)
        if macro is None:
            raise ChainError(f"{instance}: no LEF names {master}")
        self.cells[instance] = master
        at += 3
        while tokens[at] != ")":
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != ".":
                raise ChainError(f"{instance}: unread connection at '{tokens[at]}'")
            pin = self._name(tokens[at + 1])
            bits, at = self._bits(tokens, at + 3)
            at += 1
            if len(bits) == 1 and pin in macro["pins"]:
                names = [pin]
            else:
                width = len(bits)
                names = [f"{pin}[{width - 1 - index}]" for index in range(width)]
            for name, net in zip(names, bits):
                direction = macro["pins"].get(name)
                if direction is None:
                    raise ChainError(f"{instance}: {master} has no pin {name}")
                if net.startswith("1'b"):
                    continue
                self.pins[(instance, name)] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, name)
                else:
                    self.loads[net].append((instance, name))
        if tokens[at + 1] != ";":
            raise ChainError(f"{instance}: no ';' after its connections")
        return at + 2

    def _join(self):
        """An assign makes one net of two: the pins and loads of the left side move to the right."""
        def root(net):
            while net in self.alias:
                net = self.alias[net]
            return net

        for key, net in self.pins.items():
            self.pins[key] = root(net)
        for net in list(self.alias):
            self.loads[root(net)].extend(self.loads.pop(net, []))

    def net(self, instance, pin):
        return self.pins.get((instance, pin))

    def inputs(self, instance):
        pins = self.macros[self.cells[instance]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def outputs(self, instance):
        pins = self.macros[self.cells[instance]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]


# CHAINS
class Walker:
    def __init__(self, netlist, block_chains):
        self.netlist = netlist
        self.block_chains = block_chains      # master: {chain index: flops}
        self.clock_roots = {}

    def is_scan_flop(self, instance):
        return "SI" in self.netlist.macros[self.netlist.cells[instance]]["pins"]

    def is_latch(self, instance):
        return re.match(r"D[HL]Lx", self.netlist.cells[instance]) is not None

    def is_repeater(self, instance):
        netlist = self.netlist
        return len(netlist.inputs(instance)) == 1 and len(netlist.outputs(instance)) == 1 \
            and not self.is_latch(instance) and netlist.macros[netlist.cells[instance]]["class"] == "CORE"

    def clock_root(self, net):
        """The input port that a clock net comes from, through buffers, inverters and clock gates."""
        path = []
        while net not in self.clock_roots:
            path.append(net)
            if len(path) > 64:
                raise ChainError(f"clock net {path[0]} is buffered more than 64 deep")
            driver = self.netlist.drivers.get(net, "open")
            if driver is None:
                self.clock_roots[net] = net
                break
            if driver == "open":
                raise ChainError(f"clock net {net} has no driver")
            instance, _ = driver
            inputs = self.netlist.inputs(instance)
            pin = "CLK" if "CLK" in inputs else "A" if "A" in inputs else None
            if pin is None or self.netlist.net(instance, pin) is None:
                raise ChainError(f"clock net {net} is driven by {instance}, no buffer or clock gate")
            net = self.netlist.net(instance, pin)
        for step in path:
            self.clock_roots[step] = self.clock_roots[net]
        return self.clock_roots[net]

    def next_link(self, net):
        """The scan inputs that a chain net reaches, directly or through buffers and inverters."""
        found = []
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            for instance, pin in self.netlist.loads.get(current, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                macro = self.netlist.macros[self.netlist.cells[instance]]
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", instance))
                elif pin == "D" and self.is_latch(instance):
                    found.append(("lockup", instance))
                elif macro["class"] == "BLOCK" and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin)))
                elif self.is_repeater(instance):
                    output = self.netlist.net(instance, self.netlist.outputs(instance)[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    def walk(self, port):
        elements = []
        visited = set()
        net = port
        last = port
        while True:
            links = self.next_link(net)
            if len(links) != 1:
                reached = ", ".join(str(link[1]) for link in links[:4]) or "no scan input"
                raise ChainError(f"chain from {port} breaks after {last}: net {net} reaches {reached}")
            kind, target = links[0]
            if target in visited:
                raise ChainError(f"chain from {port} loops back to {target}")
            visited.add(target)
            if kind == "port":
                return elements, target
            if kind == "flop":
                clock = self.clock_root(self.netlist.net(target, "CLK"))
                elements.append({"kind": "flop", "name": target, "clock": clock, "flops": 1})
                outputs = self.netlist.outputs(target)
                pin = "QN" if "QN" in outputs else "Q"
                last = target
            elif kind == "lockup":
                clock = self.clock_root(self.netlist.net(target, "CLK"))
                elements.append({"kind": "lockup", "name": target, "clock": clock, "flops": 0})
                pin = "Q"
                last = target
            else:
                instance, scan_in = target
                index = int(scan_in[len("scan_in["):-1])
                master = self.netlist.cells[instance]
                lengths = self.block_chains.get(master)
                if lengths is None or index not in lengths:
                    raise ChainError(f"{instance}: no scan description of {master} chain {index}")
                clock = self.clock_root(self.netlist.net(instance, "clk"))
                elements.append({"kind": "block", "name": f"{instance}:{index}", "clock": clock,
                                 "flops": lengths[index]})
                pin = f"scan_out[{index}]"
                last = f"{instance}:{index}"
                target = instance
            net = self.netlist.net(target, pin)
            if net is None:
                raise ChainError(f"chain from {port} ends at the open pin {target}/{pin}")


def read_block_chains(path):
    lengths = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            lengths[int(row["chain"])] = int(row["flops"])
    return lengths


def read_stitch_report(path):
    """{chain: (flops, lockups, blocks)} from the stitch stage's report."""
    expected = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            expected[int(words[0])] = (int(words[1]), int(words[2]), words[4:])
    return expected


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist from each scan input port.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files that name every master")
    parser.add_argument("--block", action="append", default=[], help="MASTER=CHAINS.csv of a hardened block")
    parser.add_argument("--expect", help="the stitch stage's chain report, which every chain must agree with")
    parser.add_argument("--chains", required=True, help="CSV with one row a chain")
    parser.add_argument("--order", required=True, help="CSV with one row a chain element")
    args = parser.parse_args()

    block_chains = {}
    for item in args.block:
        master, _, path = item.partition("=")
        block_chains[master] = read_block_chains(path)

    try:
        netlist = Netlist(args.netlist, args.module, read_lefs(args.lef))
        walker = Walker(netlist, block_chains)
        ports = sorted((port for port in netlist.ports if port.startswith("scan_in[")),
                       key=lambda name: int(name[len("scan_in["):-1]))
        if not ports:
            raise ChainError(f"{args.module} has no scan_in port")
        chains = [(port, *walker.walk(port)) for port in ports]
    except ChainError as error:
        sys.exit(f"scan chains of {args.module}: {error}")

    # Every scan flop must sit on exactly one chain.
    chained = [element["name"] for _, elements, _ in chains for element in elements if element["kind"] == "flop"]
    scan_flops = [instance for instance in netlist.cells if walker.is_scan_flop(instance)]
    left_out = sorted(set(scan_flops) - set(chained))
    faults = []
    if left_out:
        faults.append(f"{len(left_out)} scan flops on no chain, such as {' '.join(left_out[:3])}")
    if len(chained) != len(set(chained)):
        faults.append("a flop sits on two chains")

    rows = []
    for index, (port, elements, end) in enumerate(chains):
        clocks = []
        for element in elements:
            if element["kind"] != "lockup" and (not clocks or clocks[-1] != element["clock"]):
                clocks.append(element["clock"])
        lockups = [element["name"] for element in elements if element["kind"] == "lockup"]
        blocks = [element["name"] for element in elements if element["kind"] == "block"]
        own = sum(1 for element in elements if element["kind"] == "flop")
        rows.append({
            "chain": index, "scan_in": port, "scan_out": end,
            "flops": sum(element["flops"] for element in elements), "own_flops": own,
            "block_chains": " ".join(blocks), "clocks": " ".join(clocks),
            "clock_changes": len(clocks) - 1, "lockups": " ".join(lockups),
        })
        if len(clocks) - 1 != len(lockups):
            faults.append(f"chain {index} changes clock {len(clocks) - 1} times with {len(lockups)} lockup latches")

    if args.expect:
        expected = read_stitch_report(args.expect)
        if sorted(expected) != [row["chain"] for row in rows]:
            faults.append(f"the stitch report lists chains {sorted(expected)}")
        for row in rows:
            flops, lockups, blocks = expected.get(row["chain"], (None, None, None))
            found = (row["own_flops"], len(row["lockups"].split()), row["block_chains"].split())
            if (flops, lockups, blocks) != found:
                faults.append(f"chain {row['chain']}: traced {found}, stitched {(flops, lockups, blocks)}")

    with open(args.chains, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.order, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["chain", "position", "kind", "element", "clock", "flops"])
        for index, (_, elements, _) in enumerate(chains):
            for position, element in enumerate(elements):
                writer.writerow([index, position, element["kind"], element["name"], element["clock"], element["flops"]])

    for row in rows:
        print(f"chain {row['chain']:2}: {row['scan_in']} -> {row['scan_out']}, {row['flops']} flops "
              f"({row['own_flops']} own, blocks {row['block_chains'] or 'none'}), clocks {row['clocks']}, "
              f"lockups {row['lockups'] or 'none'}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"scan chains of {args.module}: {len(faults)} faults")
    print(f"{len(rows)} chains, and every one of the {len(chained)} scan flops of {args.module} on a chain")


if __name__ == "__main__":
    main()
