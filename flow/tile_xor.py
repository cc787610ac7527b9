import argparse
import itertools
import multiprocessing
import sys

import klayout.db as db

SHOWN = 3


# XOR
# Each worker reads both files once. Every layer is flattened into one region a side, so a
# difference of hierarchy alone (a cell renamed or split) is no difference.
def start_worker(paths, top):
    global layouts, cell_name
    cell_name = top
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)


def flat_texts(layout, index):
    top = layout.cell(cell_name)
    found = set()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def xor_layer(key):
    regions = []
    texts = []
    for layout in layouts:
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            regions.append(db.Region())
            texts.append(set())
            continue
        regions.append(db.Region(layout.cell(cell_name).begin_shapes_rec(index)))
        texts.append(flat_texts(layout, index))
    difference = regions[0] ^ regions[1]
    unit = layouts[0].dbu
    places = [f"({polygon.bbox().center().x * unit:.3f},{polygon.bbox().center().y * unit:.3f})"
              for polygon in itertools.islice(difference.each(), SHOWN)]
    odd_texts = sorted(texts[0] ^ texts[1])
    places += [f"text {name} ({x * unit:.3f},{y * unit:.3f})" for name, x, y in odd_texts[:SHOWN]]
    return key, regions[0].count(), regions[1].count(), difference.count(), len(odd_texts), places


def xor(args):
    layouts = []
    for path in (args.gds, args.reference):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    results = []

    # TOP CELL AND UNIT
    names = [[cell.name for cell in layout.top_cells()] for layout in layouts]
    results.append(("top cell", f"{' '.join(names[0])} and {' '.join(names[1])}",
                    names[0] == names[1] == [args.top]))
    units = [layout.dbu for layout in layouts]
    results.append(("database unit (um)", f"{units[0]:g} and {units[1]:g}", units[0] == units[1]))
    if not all(good for _, _, good in results):
        results.append(("xor", "not run: a check above failed", False))
        return finish(args, results, [])

    # LAYERS
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in layouts for index in layout.layer_indexes()})
    with multiprocessing.Pool(args.threads, initializer=start_worker,
                              initargs=((args.gds, args.reference), args.top)) as pool:
        counts = pool.map(xor_layer, keys, chunksize=1)
    rows = []
    for (layer, datatype), ours, theirs, polygons, texts, places in counts:
        rows.append(f"{f'{layer}/{datatype}':11} {ours:>9} {theirs:>9} {polygons:>8} {texts:>6}  {' '.join(places)}".rstrip())
    differing = [f"{layer}/{datatype}: {polygons + texts} at {' '.join(places[:2])}"
                 for (layer, datatype), _, _, polygons, texts, places in counts if polygons or texts]
    total = sum(polygons + texts for _, _, _, polygons, texts, _ in counts)
    results.append(("xor", f"{total} differences on {len(keys)} layers"
                    f"{': ' + ', '.join(differing) if differing else ''}", not differing))
    finish(args, results, rows)


def finish(args, results, rows):
    lines = [f"{'pass' if good else 'FAIL'}  {name:20} {detail}" for name, detail, good in results]
    if rows:
        lines += ["", f"{'layer':11} {'polygons':>9} {'reference':>9} {'xor':>8} {'texts':>6}  first differences (um)"] + rows
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not all(good for _, _, good in results):
        sys.exit(f"{args.gds} differs from {args.reference}")


# SPOILED COPY
def spoil(args):
    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds_in} has no cell {args.top}")
    layer, datatype = (int(value) for value in args.move.split("/"))
    index = layout.find_layer(layer, datatype)
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()] if index is not None else []
    if not shapes:
        sys.exit(f"{args.top} draws nothing of its own on {args.move}")
    before = shapes[0].dbbox()
    shapes[0].transform(db.DTrans(0, args.shift))
    layout.write(args.gds_out)
    print(f"{args.gds_out}: {args.top} with its shape {before} on {args.move} moved up by {args.shift} um")


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files of one cell by a flat XOR of every layer.")
    commands = parser.add_subparsers(dest="command", required=True)
    comparer = commands.add_parser("xor")
    comparer.add_argument("gds")
    comparer.add_argument("reference")
    comparer.add_argument("--top", required=True)
    comparer.add_argument("--threads", type=int, default=4)
    comparer.add_argument("-o", "--output", required=True)
    spoiler = commands.add_parser("spoil", help="a copy with the top cell's first shape on one layer moved")
    spoiler.add_argument("gds_in")
    spoiler.add_argument("gds_out")
    spoiler.add_argument("--top", required=True)
    spoiler.add_argument("--move", required=True, metavar="LAYER/DATATYPE")
    spoiler.add_argument("--shift", type=float, default=0.2, help="microns up")
    args = parser.parse_args()
    {"xor": xor, "spoil": spoil}[args.command](args)


if __name__ == "__main__":
    main()
