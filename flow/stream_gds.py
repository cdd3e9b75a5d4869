# =============================================================================
# stream_gds.py: GDS of the final DEF with KLayout
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    for path in [args.def_file, args.tech, args.map_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    # LEF and map paths in the .lyt count from the DEF's folder, and a LEF that
    # is not found only warns and drops the vias. Every path is made absolute.
    technology = kdb.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.map_file)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cell views come from the GDS files, not from the LEF outlines
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # The SRAM views hold some empty edge and tap cells of their own
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and allowed and allowed.fullmatch(cell.name):
            continue
        if cell.is_empty():
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    print(f"{merged.cells()} cells, {vias} via cells")
    if vias == 0:
        print("ERROR: no via cells, the LEFs were not read")
        errors += 1

    # Without timestamps a rebuild from the same DEF gives the same bytes
    # (the library and every structure record otherwise carry the time of
    # writing)
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"wrote {args.out}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
