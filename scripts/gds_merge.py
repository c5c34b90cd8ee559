import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may keep their LEF view")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # CELL LAYOUTS
    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())

    # DEF WITH LEF VIEWS
    # The LEF files are given with their full paths, so nothing depends on the DEF's folder. A cell
    # that one of the libraries holds is taken from there, the others keep the shapes of their LEF.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_merge: {len(top)} top cells after reading {args.def_file}")
    top = top[0]

    # CHECK
    # Only the LEF macros count. The via cells are made from the LEF and DEF themselves.
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    used = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name in macros:
            used.add(name)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    undrawn = sorted(name for name in used if name not in drawn)
    refused = [name for name in undrawn if not (allowed and allowed.fullmatch(name))]
    for name in undrawn:
        print(f"gds_merge: {name} has no layout and keeps its LEF view")
    if refused:
        sys.exit(f"gds_merge: no layout for {', '.join(refused)}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: {top.name} with {len(used)} cells, {len(used) - len(undrawn)} of them drawn, to {args.out}")


if __name__ == "__main__":
    main()
