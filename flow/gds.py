import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of a cell library")
    parser.add_argument("--black-box", default="", help="cells that have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The technology file names its LEF relative to the DEF's folder, which
    # would lose every via without an error, so the LEFs are given in full.
    # The cell LEFs give each placeholder its size, without which every
    # flipped cell lands one row off. Their geometry is not drawn, since
    # the libraries' layouts fill the cells below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The DEF leaves every library cell as an empty placeholder, which the
    # libraries' own layouts fill when they are read into the same layout.
    for gds in args.gds:
        layout.read(gds)

    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if black_box is None or not black_box.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        print(f"cells without a layout: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # STREAM OUT
    # Only the design's own hierarchy is written, so unused library cells
    # stay out of the file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)

    used = len(top.called_cells())
    print(f"{args.output}: top cell {top.name}, {used} cells below it, black boxes: "
          f"{' '.join(sorted(layout.cell(i).name for i in top.called_cells() if layout.cell(i).is_empty() and not layout.cell(i).name.startswith('VIA'))) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
