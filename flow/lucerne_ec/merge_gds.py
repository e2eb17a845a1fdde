#!/usr/bin/env python3
"""Stream the top's routed DEF to GDS and put the routed partition's GDS in place of its abstract (KLayout)."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells, macros and the partition's abstract")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the kit's cells and macros")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS", help="a hardened block and its own GDS")
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Kit layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Top from its DEF
    # The partitions come in as their abstracts, which the block GDS replaces.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    # The reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Hardened blocks
    # The abstract is renamed, the block's GDS is read beside it, and the
    # instances move over. A cell of the block's GDS whose name the top already
    # holds is one of the kit's, so the top's copy stands for both.
    for entry in args.block:
        name, path = entry.split("=", 1)
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"the top has no instance of {name}")
        abstract.name = f"{name}_abstract"
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, merge)
        block = layout.cell(name)
        if block is None or block.is_empty():
            sys.exit(f"{path} holds no cell {name}")
        parents = []
        for parent_index in list(abstract.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == abstract.cell_index():
                    placement = instance.cell_inst
                    placement.cell_index = block.cell_index()
                    parent.replace(instance, placement)
                    parents.append(instance)
        if not parents:
            sys.exit(f"the top places no {name}: its abstract was not read")
        layout.delete_cell(abstract.cell_index())
        print(f"{name}: {path} in place of its abstract, {len(parents)} instances")

    # Every cell below the top needs a drawn layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, {sorted(missing)[0]} among them")

    # Cells that a block's GDS brought in under a name the top already held
    # are left without a parent, and go
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            print(f"dropped {cell.name}, placed nowhere")
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(args.output)
    print(f"wrote {args.output}: {len(list(top.called_cells()))} cells below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
