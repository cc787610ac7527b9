"""Compare a design's main sign-off figures with the recorded rows of another run.

The reference rows are read from a record file (name,figure,value) under the name that --reference
gives, such as release 1.2.1's file at its commit, or the release 1.3 baseline's rows. Every figure
that the sign-off report marks as recorded must have a reference row, and every reference row a
figure. A figure lies within the record's tolerance of its row, or it is named in the list of
designed differences with its change and cause, and then lies within the tolerance of the reference
value plus that change (a count must equal it). --rows-out writes the report's main figures as rows
of a record file instead.
"""

import argparse
import csv
import json
import math
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_report(path, design, partial=False):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: unreadable report ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("checks"), dict):
        fail(f"{path}: no figures or checks in the report")
    if report.get("name") != design:
        fail(f"{path}: report of '{report.get('name')}', not of {design}")
    if report.get("not_run") and not partial:
        fail(f"{path}: checks left out of the run: {report['not_run']}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL") and not (partial and report.get("verdict") == "PARTIAL"):
        fail(f"{path}: verdict '{report.get('verdict')}' is not a whole run's")

    # MAIN FIGURES
    main = {}
    for check, body in sorted(report["checks"].items()):
        if not isinstance(body, dict) or not isinstance(body.get("figures", {}), dict):
            fail(f"{path}: check '{check}' cannot be read")
        for figure, entry in body.get("figures", {}).items():
            if not isinstance(entry, dict) or "value" not in entry:
                fail(f"{path}: figure '{figure}' of check '{check}' cannot be read")
            if entry.get("recorded"):
                scale = entry.get("scale")
                main[figure] = (number(entry["value"], f"{path}: {figure}"),
                                None if scale is None else number(scale, f"{path}: scale of {figure}"))
    if not main:
        fail(f"{path}: no main figures")
    return main


def read_rows(path, design):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(line for line in stream if not line.startswith("#"))
        if reader.fieldnames != ["name", "figure", "value"]:
            fail(f"{path}: header {reader.fieldnames}")
        for row in reader:
            if row["name"] == design:
                rows[row["figure"]] = number(row["value"], f"{path}: {design} {row['figure']}")
    if not rows:
        fail(f"{path}: no rows of {design}")
    return rows


def read_differences(path):
    named = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["figure", "change", "cause"]:
            fail(f"{path}: header {reader.fieldnames}")
        for row in reader:
            if row["figure"] in named:
                fail(f"{path}: {row['figure']} named twice")
            if len(row["cause"].split()) < 3:
                fail(f"{path}: {row['figure']} has no cause")
            named[row["figure"]] = (number(row["change"], f"{path}: change of {row['figure']}"),
                                    row["cause"])
    return named


def spoil(path, kind, out):
    with open(path) as stream:
        text = stream.read()
    if kind == "broken":
        text = text[: len(text) // 2]
    else:
        report = json.loads(text)
        figures = {figure: check["figures"] for check in report["checks"].values()
                   for figure in check.get("figures", {})}
        if kind == "unnamed":
            figures["die_area_um2"]["die_area_um2"]["value"] *= 1.05
        elif kind == "missing":
            del figures["timed_endpoints"]["timed_endpoints"]
        else:
            fail(f"unknown spoil '{kind}'")
        text = json.dumps(report)
    with open(out, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--design")
    parser.add_argument("--record")
    parser.add_argument("--reference")
    parser.add_argument("--differences")
    parser.add_argument("--percent", type=float)
    parser.add_argument("--table")
    parser.add_argument("--spoil", choices=["unnamed", "missing", "broken"])
    parser.add_argument("--spoiled")
    parser.add_argument("--old-label", default="reference")
    parser.add_argument("--new-label", default="run")
    parser.add_argument("--rows-out", help="write the report's main figures as record rows")
    parser.add_argument("--partial", action="store_true",
                        help="a run of some checks: figures of the checks left out are listed, not judged")
    args = parser.parse_args()

    if args.spoil:
        spoil(args.report, args.spoil, args.spoiled)
        return
    if args.rows_out:
        if args.design is None:
            parser.error("--design is needed")
        figures = read_report(args.report, args.design)
        with open(args.rows_out, "w") as stream:
            for figure, (value, _) in sorted(figures.items()):
                stream.write(f"{args.design},{figure},{value:.6g}\n")
        return
    for name in ("design", "record", "reference", "differences", "percent"):
        if getattr(args, name) is None:
            parser.error(f"--{name} is needed")

    figures = read_report(args.report, args.design, args.partial)
    reference = read_rows(args.record, args.reference)
    named = read_differences(args.differences)

    # MISSING FIGURES
    problems = []
    left_out = []
    for figure in sorted(set(reference) - set(figures)):
        if args.partial:
            left_out.append(figure)
        else:
            problems.append(f"{figure}: recorded for {args.reference}, missing from the report")
    for figure in sorted(set(figures) - set(reference)):
        problems.append(f"{figure}: in the report, no row of {args.reference}")
    for figure in sorted(set(named) - set(figures)):
        problems.append(f"{figure}: named as a designed difference, missing from the report")

    # COMPARE
    old_label, new_label = args.old_label, args.new_label
    lines = []
    for figure in sorted(set(figures) & set(reference)):
        value, scale = figures[figure]
        old = reference[figure]
        tolerance = args.percent / 100.0 * (abs(old) if scale is None else scale)
        count = value == int(value) and old == int(old)
        if figure in named:
            change, cause = named[figure]
            expected = old + change
            if count and change == int(change):
                ok = value == expected
                rule = f"equal to {expected:g}"
            else:
                ok = abs(value - expected) <= tolerance
                rule = f"{expected:g} within {tolerance:.3g}"
            verdict = "designed" if ok else "FAIL"
            if not ok:
                problems.append(f"{figure}: {value:g} against {old_label}'s {old:g}, named change "
                                f"{change:+g} gives {rule}")
        else:
            ok = abs(value - old) <= tolerance
            cause = ""
            rule = f"within {tolerance:.3g}"
            verdict = "within" if ok else "FAIL"
            if not ok:
                problems.append(f"{figure}: {value:g} against {old_label}'s {old:g} (tolerance "
                                f"{tolerance:.3g}), a difference that is not named")
        lines.append((figure, old, value, value - old, rule, verdict, cause))

    # OUTPUT
    print(f"{args.design} against {args.reference}'s rows in {args.record}, "
          f"tolerance {args.percent:g}% (slacks: of the period)")
    for figure, old, value, delta, rule, verdict, cause in lines:
        print(f"{verdict:8} {figure:26} {old_label} {old:<12g} {new_label} {value:<12g} change {delta:+.6g} ({rule})")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(f".. Written by flow/figure_compare.py: {args.design} against {args.reference}'s rows"
                         f" in {args.record}.\n\n")
            stream.write(".. list-table::\n   :header-rows: 1\n\n")
            stream.write(f"   * - figure\n     - {old_label}\n     - {new_label}\n     - change\n"
                         "     - judged\n     - designed difference\n")
            for figure, old, value, delta, rule, verdict, cause in lines:
                stream.write(f"   * - {figure}\n     - {old:g}\n     - {value:g}\n"
                             f"     - {delta:+.6g}\n     - {verdict} ({rule})\n     - {cause}\n")
    if left_out:
        print(f"not in this partial run: {', '.join(left_out)}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    named_seen = sum(1 for line in lines if line[5] == "designed")
    print(f"PASS: {len(lines)} figures, {len(lines) - named_seen} within tolerance, "
          f"{named_seen} designed differences as named")


if __name__ == "__main__":
    main()
