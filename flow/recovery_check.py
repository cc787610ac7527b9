"""Check the power recovery's changes on the routed layout.

Every changed cell must stand in the layout with its new master, and none may be a cell of the
clock network (a driver or a sink of a net that the layout marks USE CLOCK, or a clock gate), a
lockup latch, a synchronizer flop or a planned repeater.
"""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    if "END COMPONENTS" not in text or "END NETS" not in text:
        fail(f"{path}: no END COMPONENTS or END NETS, so the file is cut short")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {match.group(1): match.group(2) for match in re.finditer(r"\n\s*- (\S+) (\S+)", components)}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    clock_cells = set()
    for body in re.split(r"\n\s*- ", nets)[1:]:
        if "+ USE CLOCK" not in body:
            continue
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]):
            if instance != "PIN":
                clock_cells.add(instance)
    return masters, clock_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--planned", default="planned_*")
    args = parser.parse_args()

    masters, clock_cells = read_def(args.layout)
    try:
        with open(args.changes, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"{args.changes}: {error}")
    if rows and list(rows[0]) != ["instance", "before", "after"]:
        fail(f"{args.changes}: header {list(rows[0])}")
    planned = re.compile(args.planned.replace("*", ".*") + "$")

    problems = []
    for row in rows:
        name = row["instance"]
        escaped = name if "\\" in name else re.sub(r"([\[\]])", r"\\\1", name)
        master = masters.get(name, masters.get(escaped))
        if master is None:
            problems.append(f"{name}: not in the layout")
        elif master != row["after"]:
            problems.append(f"{name}: {master} in the layout, {row['after']} in the changes")
        if name in clock_cells or escaped in clock_cells:
            problems.append(f"{name}: a cell of the clock network")
        if re.match(r"^(ICG|DLL|DHL)", row["before"]) or re.search(r"stage[12]_q", name) or planned.match(name):
            problems.append(f"{name} ({row['before']}): a clock gate, lockup latch, synchronizer or planned repeater")
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} changes break the rule")
        sys.exit(1)
    print(f"PASS: {len(rows)} changed cells, each in the layout with its new master, none of the clock network, "
          f"a lockup latch, a synchronizer or a planned repeater ({len(clock_cells)} clock network cells)")


if __name__ == "__main__":
    main()
