"""Streams a level's final DEF to GDS with the kit's layer map, the cells' own layouts and,
at the top, the partition's GDS, keeping every cell as an instance."""

import os
import sys

import klayout.db as db


def paths(name):
    return [path for path in os.environ.get(name, "").split() if path]


def main():
    definition = os.environ["DEF"]
    output = os.environ["GDS"]

    technology = db.Technology()
    technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF, so every LEF is given here by its
    # full path, or the vias would be lost with no more than a warning.
    lefs = [os.environ["TECH_LEF"]] + paths("CELL_LEFS") + paths("MACRO_LEFS")
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"missing LEF {path}")
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    layouts = paths("CELL_GDS") + paths("MACRO_GDS")
    for path in layouts:
        if not os.path.isfile(path):
            sys.exit(f"missing GDS {path}")
    config.macro_layout_files = [os.path.abspath(path) for path in layouts]

    layout = db.Layout()
    layout.read(definition, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{definition} gives {len(tops)} top cells")
    top = tops[0]

    # Every placed master must have come with a layout, but for the kit's SRAM, which has
    # none and stands in the GDS as an empty cell of its name.
    black_boxes = set(paths("BLACK_BOXES"))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                   and cell.bbox().empty() and cell.name not in black_boxes)
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty[:20])}")

    layout.write(output)
    print(f"{output}: top cell {top.name}, {layout.cells()} cells, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
