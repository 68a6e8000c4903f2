import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (abstract macros)")
    args = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # DEF WITH THE KIT'S LAYER MAP
    # The LEF paths are given here in full, since the technology file counts its own from the DEF's
    # folder and a wrong one loses the signal vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # EMPTY CELLS
    # A cell that no layout provided stays empty. Only the abstract macros may do so.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used
                     if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if missing:
        print("ERROR GDS: no layout for " + ", ".join(missing), file=sys.stderr)
        return 1

    # The writer stamps the time of writing into the library header unless told not to, and the
    # same layout would then never give the same file twice.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"wrote {args.out}: top {top.name}, {len(used)} cells, "
          f"{sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
