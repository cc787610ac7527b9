import argparse
import csv
import hashlib
import os
import subprocess
import sys
import textwrap

COLUMNS = ["level", "view", "file", "script", "bytes", "sha256"]
CORNERS = ("SS", "TT", "FF")
PORT_HEADER = ["check", "dir", "ports", "flat", "CRPR", "model", "difference", "verdict"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    rows = []
    for item in args.view:
        level, view, name, script = item.split(":")
        path = os.path.join(args.root, level, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            sys.exit(f"{path} is missing or empty")
        rows.append([level, view, path, script, str(os.path.getsize(path)), sha256(path)])
    with open(args.sources) as sums:
        for line in sums:
            digest, size, path = line.split()
            rows.append(["source", "layout", path, "-", size, digest])
    with open(args.output, "w") as manifest:
        manifest.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"{args.output}: {len(args.view)} views, {len(rows) - len(args.view)} sources")


# RENDERING
def table(header, rows):
    """An RST simple table."""
    cells = [header] + [[str(cell) if str(cell) else "\\-" for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def wrap(paragraph):
    return textwrap.fill(paragraph, width=96, break_long_words=False, break_on_hyphens=False)


def read_manifest(path):
    with open(path) as manifest:
        return list(csv.DictReader(manifest, delimiter="\t"))


def port_table(path):
    """The port comparison of one corner: its rows, budgets, clock references, corner and tolerance."""
    table_data = {"rows": [], "budgets": [], "references": [], "corner": None, "tolerance": None}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:2] != ["check", "direction"]:
        sys.exit(f"{path}: no port table")
    for line in lines[1:]:
        words = line.split()
        if words[0] in ("setup", "hold") and words[1] in ("input", "output"):
            kind_at = next(index for index, word in enumerate(words) if word in ("timed", "bounded"))
            figures = words[kind_at + 1:kind_at + 5]
            verdict = " ".join(words[kind_at + 5:])
            if len(figures) != 4 or not verdict:
                sys.exit(f"{path}: unread line: {line}")
            table_data["rows"].append([words[0], words[1], " ".join(words[2:kind_at])] + figures + [verdict])
        elif words[0] == "budget":
            table_data["budgets"].append([words[1], " ".join(words[9:]), words[2], words[4], words[7]])
        elif words[0] == "reference":
            table_data["references"].append([words[1], words[3], words[6]])
        elif words[0] in ("corner", "tolerance"):
            table_data[words[0]] = words[1]
        else:
            sys.exit(f"{path}: unread line: {line}")
    if not table_data["rows"] or not table_data["corner"] or not table_data["tolerance"]:
        sys.exit(f"{path}: incomplete port table")
    return table_data


def gds_lines(path):
    with open(path) as report:
        return [line.rstrip() for line in report if line.strip()]


def scan_rows(path):
    with open(path) as table_file:
        return list(csv.DictReader(table_file))


def commit():
    described = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                               capture_output=True, text=True)
    if described.returncode:
        sys.exit("git describe failed: " + described.stderr.strip())
    name = described.stdout.strip()
    if name.endswith("-dirty"):
        return f"commit {name[:-6]}, with changes not yet committed"
    return f"commit {name}"


def render(args):
    rows = read_manifest(args.manifest)
    views = [row for row in rows if row["level"] != "source"]
    sources = [row for row in rows if row["level"] == "source"]
    for row in views:
        if not os.path.isfile(row["file"]) or sha256(row["file"]) != row["sha256"]:
            sys.exit(f"{row['file']} has changed since {args.manifest} was written: run make handoff")
    corners = {corner: port_table(os.path.join(args.check, f"ports_{corner}.txt")) for corner in CORNERS}
    for corner, ports in corners.items():
        if ports["corner"] != corner:
            sys.exit(f"ports_{corner}.txt holds the comparison at {ports['corner']}")
        if ports["tolerance"] != str(args.tolerance):
            sys.exit(f"the port check at {corner} ran with {ports['tolerance']} ps, "
                     f"the render is asked for {args.tolerance} ps")
    budgets = corners["SS"]["budgets"]
    if any(ports["budgets"] != budgets for ports in corners.values()):
        sys.exit("the port budgets differ between the corners' port checks")
    tolerance = args.tolerance
    worst = {}
    for check in ("setup", "hold"):
        passed = [(abs(float(row[6])), row[6], row[2], corner) for corner, ports in corners.items()
                  for row in ports["rows"] if row[0] == check and row[7] == "pass"]
        worst[check] = max(passed)[1:]

    out = []
    say = out.append
    say("Hand-off views")
    say("==============")
    say("")
    say("This file is generated by ``make handoff-manifest`` (``flow/handoff_manifest.py``) from")
    say(f"``{args.manifest}``, which ``make handoff`` writes. The figures below come from that run,")
    say(f"at {commit()}.")
    say("")
    say("Both levels are handed off from their routed layouts: the top (``mlse_top``) as the block")
    say("that the chip places 36 times, and the tile (``mlse_tile``) as the macro that the top places")
    say("eight times. The views are built in ``build/handoff`` and are not committed; their sums are.")
    say("")

    say("Views")
    say("-----")
    say("")
    for level in ("mlse_top", "mlse_tile"):
        say(f"``{level}``:")
        say("")
        say(table(["view", "file", "made by", "sha256"],
                  [[row["view"], os.path.basename(row["file"]), row["script"], row["sha256"]]
                   for row in views if row["level"] == level]))
        say("")
    say("We made the views as follows.")
    say("")
    say("- The GDS of each level is the routed layout as the back end streamed it, with the kit's cells")
    say("  merged in, and the top's holds the tile's. The SRAMs are empty cells in it, because the kit's")
    say("  SRAMs come as abstracts only, so the chip must merge their drawings.")
    say("- The kit has one set of extraction rules (the platform's ``rcx_patterns.rules``), so the SS, TT")
    say("  and FF SPEF of a level are one extraction under three names, and their sums agree.")
    say("- The tile's Liberty files are the routed tile's views that the top was built and timed with.")
    say("  The top's are written from the flat design, the top's netlist with every tile's netlist on the")
    say("  tile's parasitics, one corner per session, and from the constraints without their driving")
    say("  cells.")
    say("- The setup and hold arcs of every Liberty view carry the levels' on-chip variation derates.")
    say("  Their delay arcs carry none, so the chip's own derates apply to them.")
    say("- The SDC of each mode is written out with the clock tree built. Every port budget then names")
    say("  the register pin nearest its clock's mean arrival as ``-reference_pin``, and the files need")
    say("  none of the project's procedures. They hold the driving cells and loads that the levels were")
    say("  signed off with.")
    say("- The scan files are traced in the hand-off netlist from each ``scan_in`` port along the scan")
    say("  inputs, through buffers, inverters and lockup latches, into the tile chains. The trace fails")
    say("  on a broken or looping chain and on a scan flop that no chain reaches, and its counts must")
    say("  agree with the stitch stage's report.")
    say("")

    say("Read-back checks")
    say("----------------")
    say("")
    say("Timing view")
    say("~~~~~~~~~~~")
    say("")
    say("The top's abstract and its Liberty view of each corner are linked as the only cell of a")
    say("wrapper netlist with the kit's libraries of that corner, and timed in func under")
    say("``constraints/mlse_top.sdc``. They are compared with the flat run of the hand-off netlists and")
    say("parasitics at the same corner, as ``flow/flat_design.tcl`` builds it. Setup and hold are")
    say("compared at SS, TT and FF, so every Liberty view of the top is read back once.")
    say("")
    say("The wrapper has no register for a budget to refer to, so each budget is moved by the flat")
    say("run's arrival at its reference register at that corner. Inputs get the outside share plus the")
    say("late arrival as their maximum delay and the minimum outside delay plus the early arrival as")
    say("their minimum. Outputs get the outside share less the early arrival, and the minimum outside")
    say("delay less the late arrival. The minimum outside delays are read from the constraints as they")
    say("are applied, not assumed. The budgets, in ps:")
    say("")
    say(table(["dir", "ports", "clock", "outside", "minimum outside"], budgets))
    say("")
    say(table(["corner", "clock", "early (ps)", "late (ps)"],
              [[corner] + reference for corner, ports in corners.items() for reference in ports["references"]]))
    say("")
    say("Each row is the worst setup or hold slack from an input group or to an output group, over")
    say("the paths that end at a register or a port, in ps.")
    say("")
    for corner, ports in corners.items():
        say(f"{corner}:")
        say("")
        say(table(PORT_HEADER, ports["rows"]))
        say("")
    say(f"A timed group passes when the model's slack is within {tolerance} ps of the flat slack less its")
    say("credit for clock reconvergence (CRPR), at setup and at hold, and fails when it has a path on")
    say("one side only. The model sees neither the launching register's clock path nor the reference")
    say("register's, so it can't give that credit and errs on the safe side by it. The tolerance,")
    say("under 1% of the 1,250 ps period, leaves room for the model's table lookup of slews and loads.")
    say("A negative difference means that the model is pessimistic.")
    say("")
    say(wrap(f"The largest differences here are {worst['setup'][0]} ps in setup, from ``{worst['setup'][1]}`` "
             f"at {worst['setup'][2]}, and {worst['hold'][0]} ps in hold, from ``{worst['hold'][1]}`` "
             f"at {worst['hold'][2]}."))
    say("")
    unchecked = sorted({row[2] for ports in corners.values() for row in ports["rows"]
                        if row[7] == "not judged: no hold check"})
    if unchecked:
        names = [f"``{name}``" for name in unchecked]
        names = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else names[0]
        say(wrap(f"The groups {names} have no hold path in func on either side, so their hold is not "
                 "judged. The constraints waive hold from the resets and at the scan ports, and case "
                 "analysis ties ``scan_en`` and ``test_mode`` to 0."))
        say("")
    bounded = sorted({row[2] for ports in corners.values() for row in ports["rows"]
                      if row[7].startswith("not judged: bounded")})
    if bounded:
        names = " and ".join(f"``{name}``" for name in bounded)
        say(wrap(f"The setup of {names} is not judged. In func the constraints bound these groups from or "
                 "to the pin with ``-ignore_clock_latency``, and a model folds each register's clock "
                 "latency into its arcs, so under such a bound its slack is off by about that latency, "
                 "high for inputs and low for outputs, as the tables show. Whoever times these ports "
                 "through the view should time them against their clock."))
        say("")

    say("GDS")
    say("~~~")
    say("")
    say("Each level's routed DEF is streamed afresh, the top's with the hand-off tile merged, and the")
    say("hand-off GDS is compared with it layer by layer with KLayout's XOR. The top cell, the die box")
    say("against the DEF and the abstract, and at the top the tile placements are checked too::")
    say("")
    for level in ("mlse_top", "mlse_tile"):
        for line in gds_lines(os.path.join(args.check, f"{level}_gds.txt")):
            say(f"    {level:10} {line}")
    say("")

    say("Scan chains")
    say("~~~~~~~~~~~")
    say("")
    for level in ("mlse_top", "mlse_tile"):
        chains_file = next(row["file"] for row in views if row["level"] == level and row["view"] == "scan_chains")
        chains = scan_rows(chains_file)
        say(f"``{level}``, {len(chains)} chains:")
        say("")
        say(table(["chain", "in", "out", "flops", "own", "tile chains", "clocks", "lockups"],
                  [[row["chain"], row["scan_in"], row["scan_out"], row["flops"], row["own_flops"],
                    row["block_chains"], row["clocks"], row["lockups"]] for row in chains]))
        say("")

    if args.spoiled:
        say("Spoiled inputs")
        say("~~~~~~~~~~~~~~")
        say("")
        say("``make handoff-fail`` runs each check on a spoiled input, where it must fail: the top's FF")
        say("view read in place of its SS view against the flat run at SS, the top's GDS with one tile")
        say("moved by 0.5 um or with one M2 wire of its own removed, and the tile's netlist with one scan")
        say("input tied low.")
        say("")
        spoiled_ports = port_table(os.path.join(args.spoiled, "ports_SS.txt"))
        say(table(PORT_HEADER, spoiled_ports["rows"]))
        say("")
        say("::")
        say("")
        for spoiled in ("moved", "cut"):
            for line in gds_lines(os.path.join(args.spoiled, f"mlse_top_{spoiled}_gds.txt")):
                say(f"    {spoiled:6} {line}")
        for line in gds_lines(os.path.join(args.spoiled, "mlse_tile_scan.txt")):
            say(f"    {line}")
        say("")

    say("Sources")
    say("-------")
    say("")
    say(table(["file", "bytes", "sha256"], [[row["file"], row["bytes"], row["sha256"]] for row in sources]))
    with open(args.output, "w") as document:
        document.write("\n".join(out) + "\n")
    print(f"{args.output} written from {args.manifest}")


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off manifest, or renders it for the runs folder.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--root", required=True)
    writer.add_argument("--view", action="append", default=[], help="LEVEL:VIEW:FILE:SCRIPT")
    writer.add_argument("--sources", required=True, help="the sum file of the copied layouts")
    writer.add_argument("-o", "--output", required=True)
    renderer = commands.add_parser("render")
    renderer.add_argument("manifest")
    renderer.add_argument("--check", required=True)
    renderer.add_argument("--spoiled")
    renderer.add_argument("--tolerance", type=int, required=True)
    renderer.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        render(args)


if __name__ == "__main__":
    main()
