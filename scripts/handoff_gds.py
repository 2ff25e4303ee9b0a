#!/usr/bin/env python3
"""Merge a level's GDS with the GDS of its macros, as sign-off reads it.

usage: handoff_gds.py TOP_CELL LEVEL_GDS OUT_GDS MACRO=GDS ...
"""
import sys

import klayout.db as db


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    top_name, level_path, out_path = sys.argv[1:4]
    macros = [argument.split("=", 1) for argument in sys.argv[4:]]

    layout = db.Layout()
    layout.read(level_path)
    if layout.cell(top_name) is None:
        sys.exit(f"handoff_gds: {level_path} has no cell {top_name}")

    # Macros
    # A cell of the macro's file replaces the cell of the same name, so a stale copy that the level's
    # own stream carried is overwritten, and the shared SRAM leaf cells come from the kit once.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name, path in macros:
        if layout.cell(name) is None:
            sys.exit(f"handoff_gds: {level_path} places no {name}")
        source = db.Layout()
        source.read(path)
        if source.cell(name) is None:
            sys.exit(f"handoff_gds: {path} has no cell {name}")
        expected = shape_count(source.cell(name), source)
        layout.read(path, options)
        merged = shape_count(layout.cell(name), layout)
        if merged != expected:
            sys.exit(f"handoff_gds: {name} holds {merged} shapes after the merge, {path} has {expected}")
        print(f"handoff_gds: {name} from {path}, {merged} shapes in its own cell")

    # One top cell and no empty macro
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"handoff_gds: top cells after the merge are {tops}, not {top_name} alone")
    for name, _ in macros:
        if layout.cell(name).is_empty():
            sys.exit(f"handoff_gds: {name} is empty after the merge")
    stray = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if stray:
        sys.exit(f"handoff_gds: renamed cells after the merge: {stray[:5]}")

    layout.write(out_path)
    box = layout.cell(top_name).dbbox()
    cells = len(layout.cell(top_name).called_cells()) + 1
    print(f"handoff_gds: {out_path}: {top_name} {box.width():.2f} by {box.height():.2f} um, {cells} cells")


if __name__ == "__main__":
    main()
