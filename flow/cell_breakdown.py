#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# Arguments: the netlist synthesized with every unit kept, and the flat netlist.
if len(sys.argv) != 3:
    sys.exit("usage: cell_breakdown.py KEPT_NETLIST FLAT_NETLIST")
KEPT_NETLIST = sys.argv[1]
KEPT_CELLS = KEPT_NETLIST.rsplit("/", 1)[0] + "/synth_cells.txt"
FLAT_NETLIST = sys.argv[2]
MACROS = re.compile(r"^(fakeram\w*|mlse_tile)$")
FLOP = re.compile(r"^DFF\w+$")


def fail(message):
    sys.exit(f"cell_breakdown.py: {message}")


# CELL REPORT BY MODULE
def read_cell_report(path):
    modules = {}
    module = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = None if header.group(1) == "design hierarchy" else header.group(1)
            if module is not None:
                modules[module] = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "subs": {}}
            continue
        if module is None or not line.strip():
            continue
        fields = line.split()
        if re.match(r"^\d+ +[\d.]+ +cells$", line.strip()) or "ports" in line or "port bits" in line:
            continue
        if fields[-1] == "submodules" or line.strip().startswith("Chip area") or line.strip().startswith("of which"):
            continue
        if len(fields) == 3 and fields[1] == "-":
            modules[module]["subs"][fields[2]] = int(fields[0])
            continue
        if len(fields) == 3 and re.match(r"^\d+$", fields[0]) and re.match(r"^[\d.]+$", fields[1]):
            count, area, cell = int(fields[0]), float(fields[1]), fields[2]
            if MACROS.match(cell):
                modules[module]["macros"] += count
                continue
            modules[module]["cells"] += count
            modules[module]["area"] += area
            if FLOP.match(cell):
                modules[module]["flops"] += count
            continue
        fail(f"{path}: unparsed line in {module}: {line.rstrip()}")
    if "mlse_top" not in modules:
        fail(f"{path}: no mlse_top section")
    return modules


def rolled_up(modules, name):
    entry = modules[name]
    total = {"cells": entry["cells"], "flops": entry["flops"], "area": entry["area"]}
    for sub, count in entry["subs"].items():
        below = rolled_up(modules, sub)
        for key in total:
            total[key] += count * below[key]
    return total


# INSTANCES OF A MODULE
def instances(netlist, parent):
    found = []
    inside = False
    for line in open(netlist):
        if line.startswith(f"module {parent}("):
            inside = True
            continue
        if inside and line.startswith("endmodule"):
            break
        if inside:
            match = re.match(r"^\s+(mlse_\S+)\s+(\\?\S+)\s*\($", line)
            if match and match.group(1) != "mlse_tile":
                found.append((match.group(2).lstrip("\\"), match.group(1)))
    if not found:
        fail(f"{netlist}: no instances found in {parent}")
    return found


# FLAT FLOPS BY NAME
def flat_flops(netlist):
    counts = defaultdict(int)
    for line in open(netlist):
        match = re.match(r"^\s+(DFF\w+)\s+\\?(\S+)\s*\($", line)
        if not match:
            continue
        parts = match.group(2).split(".")
        if len(parts) == 1:
            counts["(top)"] += 1
        elif parts[0] == "u_south" and len(parts) > 2:
            counts["u_south." + parts[1]] += 1
        elif parts[0] == "u_south":
            counts["u_south.(own)"] += 1
        else:
            counts[parts[0]] += 1
    if not counts:
        fail(f"{netlist}: no flops found")
    return counts


modules = read_cell_report(KEPT_CELLS)
flops_by_name = flat_flops(FLAT_NETLIST)

rows = []
top = modules["mlse_top"]
rows.append(("(top)", "mlse_top", {"cells": top["cells"], "flops": top["flops"], "area": top["area"]}))
for instance, module in instances(KEPT_NETLIST, "mlse_top"):
    if module == "mlse_south":
        continue
    rows.append((instance.split(".")[0], module, rolled_up(modules, module)))
south = modules["mlse_south"]
rows.append(("u_south.(own)", "mlse_south", {"cells": south["cells"], "flops": south["flops"], "area": south["area"]}))
for instance, module in instances(KEPT_NETLIST, "mlse_south"):
    rows.append(("u_south." + instance, module, rolled_up(modules, module)))

total = rolled_up(modules, "mlse_top")
summed = {key: sum(row[2][key] for row in rows) for key in total}
if summed["cells"] != total["cells"] or summed["flops"] != total["flops"]:
    fail(f"units sum to {summed}, the design to {total}")
flat_total = sum(flops_by_name.values())
mismatch = 0
print(f"{'instance':28s} {'module':26s} {'cells':>6s} {'flops':>6s} {'area':>9s} {'flat flops':>10s}")
for instance, module, figures in sorted(rows, key=lambda row: row[0]):
    flat = flops_by_name.get(instance, 0)
    mismatch += flat != figures["flops"]
    print(f"{instance:28s} {module:26s} {figures['cells']:6d} {figures['flops']:6d} {figures['area']:9.3f} {flat:10d}")
print(f"{'total':28s} {'':26s} {total['cells']:6d} {total['flops']:6d} {total['area']:9.3f} {flat_total:10d}")
unmatched = set(flops_by_name) - {row[0] for row in rows}
if unmatched:
    fail(f"flat flops under names that are no unit: {sorted(unmatched)}")
if mismatch:
    fail(f"{mismatch} units have another flop count in {FLAT_NETLIST}")
print(f"flat flops by name agree with every unit ({FLAT_NETLIST})")
