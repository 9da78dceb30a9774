#!/usr/bin/env python3
# ============================================================================
# compare_gds_cell.py
# A cell of a merged GDS against its own GDS
# ============================================================================
"""Checks that a cell inside a merged GDS is the layout of another GDS.

The cell CELL of MERGED and the top cell of REFERENCE are flattened and
compared layer by layer with an exclusive OR; the cell's instance tree
(child cell names, counts and placements) and the labels are compared as
well. Any shape
found on one side only, a layer on one side only, or a differing child
fails the check.

    compare_gds_cell.py MERGED.gds CELL REFERENCE.gds [--without CHILD ...]

With --without, the named child cells (and what they hold) are left out on
both sides, and their placements are still compared: a top against its
earlier stream, apart from a partition whose own layout changed.
"""

import argparse
import sys

import klayout.db as kdb


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def shapes_of(layout, cell, layer_index, without):
    """A recursive iterator over a cell's shapes on one layer, leaving out
    the named child cells."""
    iterator = cell.begin_shapes_rec(layer_index)
    if without:
        indexes = [layout.cell(name).cell_index() for name in without if layout.cell(name) is not None]
        if indexes:
            iterator.unselect_cells(indexes)
    return iterator


def children(layout, cell):
    """Child placements of a cell: (child name, transformation) sorted."""
    placed = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        for element in instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]:
            placed.append((name, str(element)))
    return sorted(placed)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("merged")
    parser.add_argument("cell")
    parser.add_argument("reference")
    parser.add_argument("--without", action="append", default=[])
    args = parser.parse_args()
    merged_path, cell_name, reference_path = args.merged, args.cell, args.reference
    merged = load(merged_path)
    reference = load(reference_path)
    cell = merged.cell(cell_name)
    if cell is None:
        print(f"FAIL: no cell {cell_name} in {merged_path}")
        return 1
    tops = reference.top_cells()
    if len(tops) != 1:
        print(f"cannot run: {reference_path} has {len(tops)} top cells")
        return 2
    top = tops[0]
    if abs(merged.dbu - reference.dbu) > 1e-12:
        print(f"FAIL: database units differ: {merged.dbu} against {reference.dbu}")
        return 1

    failures = []
    if top.name != cell_name:
        failures.append(f"the reference's top cell is {top.name}, not {cell_name}")
    if children(merged, cell) != children(reference, top):
        failures.append("the child cells or their placements differ")

    layers = {}
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        layers[(info.layer, info.datatype)] = [index, None]
    for index in reference.layer_indexes():
        info = reference.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[1] = index

    shapes = 0
    for key in sorted(layers):
        left_index, right_index = layers[key]
        without = args.without
        left = kdb.Region(shapes_of(merged, cell, left_index, without)) if left_index is not None else kdb.Region()
        right = kdb.Region(shapes_of(reference, top, right_index, without)) if right_index is not None else kdb.Region()
        left_texts = kdb.Texts(shapes_of(merged, cell, left_index, without)) if left_index is not None else kdb.Texts()
        right_texts = kdb.Texts(shapes_of(reference, top, right_index, without)) if right_index is not None else kdb.Texts()
        shapes += right.count()
        difference = left ^ right
        if not difference.is_empty():
            box = difference.bbox()
            failures.append(f"layer {key[0]}/{key[1]}: {difference.count()} shapes differ, "
                            f"within {box.left * reference.dbu:.3f} {box.bottom * reference.dbu:.3f} "
                            f"{box.right * reference.dbu:.3f} {box.top * reference.dbu:.3f} um")
        # The merge reads the kit's cells once more beside the partition's
        # copies, so a label can stand several times at one place: labels
        # are compared as sets, as the shapes are by the exclusive OR.
        left_labels = {(text.string, text.x, text.y) for text in left_texts.each()}
        right_labels = {(text.string, text.x, text.y) for text in right_texts.each()}
        if left_labels != right_labels:
            failures.append(f"layer {key[0]}/{key[1]}: labels differ")

    print(f"cell {cell_name} of {merged_path} against {reference_path}: "
          f"{len(layers)} layers, {shapes} shapes in the reference")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    left_out = f", {', '.join(args.without)} left out on both sides" if args.without else ""
    print(f"PASS: cell {cell_name} equals the reference, shape for shape on every layer{left_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
