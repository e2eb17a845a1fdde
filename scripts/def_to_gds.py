#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts (KLayout)."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of LEF and DEF objects to GDS layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Layouts of the cells, by name
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Every cell below the top needs a drawn layout, not a LEF outline
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        # Cells of the same name from two libraries come back as NAME$1
        name = re.sub(r"\$\d+$", "", cell.name)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, {sorted(missing)[0]} among them")

    # No time stamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"wrote {args.output}: {len(list(top.called_cells()))} cells below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
