#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_gds.py    Merged layout of the top, each cell drawn once
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def read(path, options=None, layout=None):
    layout = layout or db.Layout()
    if options:
        layout.read(path, options)
    else:
        layout.read(path)
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


# Shapes drawn more than once on one layer of one cell
def repeated_shapes(layout, cell):
    repeated = 0
    for index in layout.layer_indexes():
        seen = set()
        for shape in cell.shapes(index).each():
            key = str(shape)
            if key in seen:
                repeated += 1
            seen.add(key)
    return repeated


def main():
    parser = argparse.ArgumentParser(description="Merged GDS of the top")
    parser.add_argument("--top", required=True, help="the top's GDS from the flow")
    parser.add_argument("--macro", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--kit", action="append", default=[], help="GDS of a kit macro or cell library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ==========================================================================
    # The flow's GDS
    # ==========================================================================

    layout = read(args.top)
    used = {cell.name for cell in layout.each_cell()}
    sources = {path: read(path) for path in args.macro + args.kit}
    for path, source in sources.items():
        drawn = [(cell, layout.cell(cell.name)) for cell in source.top_cells()]
        missing = [cell.name for cell, found in drawn if found is None or found.bbox().empty()]
        twice = [cell.name for cell, found in drawn if found is not None and not found.bbox().empty()
                 and shape_count(layout, found) == 2 * shape_count(source, cell) > 0]
        name = drawn[0][0].name if len(drawn) == 1 else f"{len(drawn)} cells of {path.split('/')[-1]}"
        print(f"GDS  flow's file  {name:40s} {len(missing)} missing or empty, {len(twice)} with every shape twice")

    # ==========================================================================
    # Merge
    # ==========================================================================

    # Each source replaces the cells of its names whole, so that a cell shared
    # by two sources, a standard cell drawn by the slice and by the top, is
    # drawn once. The kit's files come last and win.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.macro + args.kit:
        read(path, options, layout)

    # Library cells that the top does not use come in as top cells
    for cell in list(layout.top_cells()):
        if cell.name != "trb_top":
            layout.delete_cell_rec(cell.cell_index())

    # The router can leave one patch drawn twice in the top's own cell (run
    # r20: a Metal2 box of net9532). The second copy is removed.
    top = layout.cell("trb_top")
    removed = 0
    for index in layout.layer_indexes():
        seen = set()
        for shape in list(top.shapes(index).each()):
            key = str(shape)
            if key in seen:
                top.shapes(index).erase(shape)
                removed += 1
            seen.add(key)
    print(f"GDS  trb_top      {removed} repeated shapes of its own removed")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)

    # ==========================================================================
    # Checks of the written file
    # ==========================================================================

    merged = read(args.out)
    failures = []
    tops = [cell.name for cell in merged.top_cells()]
    if tops != ["trb_top"]:
        failures.append(f"top cells are {' '.join(tops[:5])}, not trb_top alone")

    # Every cell of the flow's file that a source draws is drawn as the
    # source draws it, and each macro is there
    for path, source in sources.items():
        for cell in source.each_cell():
            found = merged.cell(cell.name)
            if found is None:
                if cell.name in used or path in args.macro and cell.is_top():
                    failures.append(f"{cell.name} of {path} is missing")
                continue
            if shape_count(merged, found) != shape_count(source, cell) or found.bbox() != cell.bbox():
                failures.append(f"{cell.name} differs from {path}")

    # The kit's macros carry cells that are empty in the kit's own files
    kit_empty = {cell.name for path in args.kit for cell in sources[path].each_cell() if cell.bbox().empty()}
    empty = sorted(cell.name for cell in merged.each_cell() if cell.bbox().empty())
    unexplained = [name for name in empty if name not in kit_empty]
    if unexplained:
        failures.append(f"{len(unexplained)} empty cells: {' '.join(unexplained[:10])}")

    # Repeated shapes that a source draws itself are the source's
    drawn_by = {cell.name: source for source in sources.values() for cell in source.each_cell()}
    repeated = {}
    for cell in merged.each_cell():
        count = repeated_shapes(merged, cell)
        if cell.name in drawn_by:
            count -= repeated_shapes(drawn_by[cell.name], drawn_by[cell.name].cell(cell.name))
        if count:
            repeated[cell.name] = count
    if repeated:
        names = " ".join(sorted(repeated)[:5])
        failures.append(f"{sum(repeated.values())} shapes drawn twice in {len(repeated)} cells: {names}")

    box = merged.cell("trb_top").dbbox()
    print(f"GDS  written     {len(list(merged.each_cell()))} cells, {len(empty)} of them empty as in the kit's files")
    print(f"GDS  trb_top drawn from {box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um")
    for failure in failures:
        print(f"GDS FAIL  {failure}")
    if failures:
        return 1
    print(f"GDS PASS  {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
