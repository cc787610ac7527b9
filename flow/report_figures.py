"""Sign-off figures of one run, written out or compared with those of another run."""

import argparse
import csv
import json
import math
import sys


def figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        found = report["figures"]
        if not isinstance(found, dict) or not found:
            raise ValueError("no figures")
        if report.get("not_run"):
            raise ValueError(f"checks left out of the run: {report['not_run']}")
        return report["name"], {name: float(value) for name, value in found.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: {path}: unreadable report ({error})")


def write(args):
    name, found = figures(args.report)
    with open(args.output, "w", newline="") as stream:
        stream.write(f"# Written by flow/report_figures.py from the sign-off report of {name}, {args.run}.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["figure", "value"])
        for figure, value in sorted(found.items()):
            writer.writerow([figure, repr(value)])


def compare(args):
    name, found = figures(args.report)
    with open(args.reference, newline="") as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows:
        sys.exit(f"FAIL: {args.reference} has no figures")
    reference = {row["figure"]: float(row["value"]) for row in rows}
    run_time = set(args.run_time)
    bench = set(args.bench_changed)
    problems = []
    same = 0
    for figure in sorted(set(reference) | set(found)):
        if figure not in found or figure not in reference:
            problems.append(f"{figure}: only in {'the reference' if figure in reference else 'the report'}")
        elif figure in run_time:
            print(f"run time  {figure}: {found[figure]:g} (reference {reference[figure]:g})")
        elif figure in bench:
            change = "unchanged" if found[figure] == reference[figure] else "changed"
            print(f"bench     {figure}: {found[figure]:g} (reference {reference[figure]:g}), {change}")
        elif found[figure] == reference[figure] or (math.isnan(found[figure]) and math.isnan(reference[figure])):
            same += 1
        else:
            problems.append(f"{figure}: {found[figure]!r} against {reference[figure]!r}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"pass  {same} figures of {name} equal to {args.reference}, {len(run_time & set(found))} run times "
          f"and {len(bench & set(found))} figures of the changed bench aside")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("report")
    writer.add_argument("--run", required=True, help="the run that made the report, for the header")
    writer.add_argument("-o", "--output", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("report")
    comparer.add_argument("reference")
    comparer.add_argument("--run-time", nargs="*", default=[], help="figures that time the run itself")
    comparer.add_argument("--bench-changed", nargs="*", default=[],
                          help="figures that a changed bench may move, reported with both values")
    args = parser.parse_args()
    {"write": write, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
