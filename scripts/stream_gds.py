#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, the cells kept as instances of their library layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--abstract", default="", help="regular expression of macros that have no GDS and keep their LEF pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config

    # the technology names its LEF relative to the DEF's folder, so every LEF
    # is given by its full path to keep the vias
    config.lef_files = args.lef
    config.read_lef_with_def = False

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")
    library_cells = {cell.name for library in libraries for cell in library.each_cell()}
    vias = {via.name for via in layout.each_cell() if via.name.startswith("VIA")}
    placed = {layout.cell(index).name for index in top.each_child_cell()} - vias
    missing = sorted(name for name in placed if name not in library_cells)
    if args.abstract:
        import re
        abstract = re.compile(args.abstract)
        missing = [name for name in missing if not abstract.fullmatch(name)]
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells, first {', '.join(missing[:5])}")

    # no time stamp, so that the same database always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, {top.child_instances()} instances of {len(placed)} cells")


if __name__ == "__main__":
    main()
