import argparse
import multiprocessing
import re
import sys

import klayout.db as db

# DEF orientation: rotation in quarter turns and mirror about the x axis, as KLayout's Trans takes them.
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


def read_def(path, master):
    """Die box in microns and the placements {name: (x, y, orientation)} of one master, in microns."""
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    placements = {}
    if master:
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
        pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) +
                             r"\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        for name, x, y, orientation in pattern.findall(text, start, end):
            placements[name] = (int(x) / scale, int(y) / scale, orientation)
    return db.DBox(*(int(value) / scale for value in die.groups())), placements


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    found = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"{path} has no SIZE for {macro}")
    return db.DBox(0, 0, float(found.group(1)), float(found.group(2)))


# XOR
# Each worker reads both files once and keeps one deep store for all its layers, since building the
# hierarchy for a store costs more than most layers' XOR.
def start_worker(handoff, fresh):
    global layouts, store
    layouts = []
    for path in (handoff, fresh):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    store = db.DeepShapeStore()


def xor_layer(key):
    regions = []
    for layout in layouts:
        index = layout.find_layer(db.LayerInfo(*key))
        top = layout.top_cells()[0]
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    return key, (regions[0] ^ regions[1]).count()


def main():
    parser = argparse.ArgumentParser(description="Checks a hand-off GDS against a fresh stream of the routed DEF.")
    parser.add_argument("handoff")
    parser.add_argument("fresh")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="a hardened block placed in the top")
    parser.add_argument("--copies", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    results = []
    handoff = db.Layout()
    handoff.read(args.handoff)
    fresh = db.Layout()
    fresh.read(args.fresh)

    # TOP CELL
    names = [cell.name for cell in handoff.top_cells()]
    results.append(("top cell", " ".join(names), names == [args.top]))
    top = handoff.cell(args.top)
    if top is None:
        sys.exit(f"{args.handoff} has no cell {args.top}")

    # DIE
    die, placements = read_def(args.def_file, args.block)
    size = lef_size(args.lef, args.top)
    drawn = top.dbbox()
    same = all(box.to_s() == die.to_s() for box in (drawn, size))
    results.append(("die box (um)", f"DEF {die}, GDS {drawn}, LEF {size}", same))

    # BLOCKS
    if args.block:
        block = handoff.cell(args.block)
        expected = set()
        if block is not None:
            outline = block.dbbox()
            for x, y, orientation in placements.values():
                turns, mirror = ORIENTATIONS[orientation]
                turned = db.DTrans(turns, mirror, 0, 0) * outline
                expected.add(db.DTrans(turns, mirror, x - turned.left, y - turned.bottom).to_s())
        found = {db.DTrans(instance.dcplx_trans.s_trans()).to_s() for instance in top.each_inst()
                 if instance.cell_index == block.cell_index()} if block is not None else set()
        count = sum(1 for instance in top.each_inst() if block is not None and instance.cell_index == block.cell_index())
        good = count == args.copies == len(placements) and found == expected
        results.append((f"{args.block} copies", f"{count} in the GDS, {len(placements)} in the DEF, "
                        f"{len(found & expected)} at the DEF's placements", good))

    # XOR
    # A GDS that failed a check above is not compared further: its XOR would take minutes and add
    # nothing to the verdict.
    if not all(good for _, _, good in results):
        results.append(("xor against a fresh stream", "not run: a check above failed", False))
        return finish(args, results)
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in (handoff, fresh) for index in layout.layer_indexes()})
    with multiprocessing.Pool(args.threads, initializer=start_worker, initargs=(args.handoff, args.fresh)) as pool:
        counts = pool.map(xor_layer, keys, chunksize=1)
    differing = [f"{layer}/{datatype}: {count}" for (layer, datatype), count in counts if count]
    results.append(("xor against a fresh stream", f"{sum(count for _, count in counts)} differences on "
                    f"{len(keys)} layers{': ' + ', '.join(differing[:6]) if differing else ''}", not differing))

    finish(args, results)


def finish(args, results):
    with open(args.output, "w") as report:
        for name, detail, good in results:
            line = f"{'pass' if good else 'FAIL'}  {name:28} {detail}"
            print(line)
            report.write(line + "\n")
    if not all(good for _, _, good in results):
        sys.exit(f"{args.handoff}: {sum(not good for _, _, good in results)} checks failed")


if __name__ == "__main__":
    main()
