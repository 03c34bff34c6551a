# ---------------------------------------------------------------------------
# gds.py : merged GDS of a routed level
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db

# Metal layers of the platform's layer map, with the pin and drawn datatypes.
METAL_LAYERS = [19, 20] + [10 * level for level in range(3, 10)]
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", nargs="+", default=[], metavar="PATTERN",
                        help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology file gives its LEF paths relative to the DEF's folder,
    # and a DEF read elsewhere then loses its vias with only a warning. The
    # LEF files are therefore named here with absolute paths.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: {arguments.def_file} has no cell {arguments.top}")

    # The cells come in from the DEF as their LEF abstracts. These are
    # cleared and filled from the cell layouts. Vias stay as they are, but
    # take the level's name: a hardened block's GDS holds via cells of the
    # same names from its own DEF, often of other sizes, and these would
    # otherwise replace this level's vias.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{arguments.top}_{cell.name}"
        else:
            cell.clear()
    # A cell that comes again in a later file, such as a kit cell inside a
    # hardened block's GDS, replaces the earlier copy, so that no shape is
    # drawn twice.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in arguments.cells:
        layout.read(path, cell_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and cell.cell_index() != merged_top.cell_index())
    allowed = [name for name in empty
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty)]
    for name in allowed:
        print(f"gds: {name} has no layout and stays an empty cell")
    missing = [name for name in empty if name not in allowed]
    if missing:
        for name in missing:
            print(f"gds: {name} has no layout in the cell GDS files")
        sys.exit(1)

    # Pin shapes are copied to the drawn datatype, so that the wires of the
    # level above meet drawn metal at this level's pins.
    copied = 0
    for layer in METAL_LAYERS:
        pins = merged.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        shapes = merged_top.shapes(pins)
        merged_top.shapes(merged.layer(layer, DRAWN_DATATYPE)).insert(shapes)
        copied += shapes.size()

    # No time stamps, so that a rebuild writes the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out, save_options)
    print(f"gds: {arguments.out}, {sum(1 for _ in merged.each_cell())} cells, "
          f"{copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main()
