import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copies a GDS with one placement moved or one shape of the top cell removed.")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--move", metavar="CELL", help="moves the first placement of CELL in the top cell")
    parser.add_argument("--shift", type=float, default=0.5, help="microns to the right")
    parser.add_argument("--remove", metavar="LAYER/DATATYPE", help="removes the top cell's first shape on the layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cells()[0]
    if args.move:
        cell = layout.cell(args.move)
        placements = [instance for instance in top.each_inst()
                      if cell is not None and instance.cell_index == cell.cell_index()]
        if not placements:
            sys.exit(f"{top.name} places no {args.move}")
        placements[0].transform(db.DTrans(args.shift, 0))
        done = f"one {args.move} moved by {args.shift} um"
    elif args.remove:
        layer, datatype = (int(value) for value in args.remove.split("/"))
        index = layout.find_layer(layer, datatype)
        shapes = list(top.shapes(index).each()) if index is not None else []
        if not shapes:
            sys.exit(f"{top.name} draws nothing of its own on {args.remove}")
        done = f"its {shapes[0].dbbox()} on {args.remove} removed"
        top.shapes(index).erase(shapes[0])
    else:
        sys.exit("give --move or --remove")
    layout.update()
    layout.write(args.gds_out)
    print(f"{args.gds_out}: {top.name} with {done}")


if __name__ == "__main__":
    main()
