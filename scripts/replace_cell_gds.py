#!/usr/bin/env python3
# Partition layout replaced in a merged GDS

import argparse
import os
import sys

import klayout.db as db

TAG = "replace-cell-gds"


def fail(message):
    print(f"{TAG}: FAIL {message}", flush=True)
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    return layout


def reachable(layout, roots, stop):
    """Cells under the roots, not descending into stop"""
    seen = set()
    pending = list(roots)
    while pending:
        index = pending.pop()
        if index in seen:
            continue
        seen.add(index)
        if index != stop:
            pending.extend(layout.cell(index).each_child_cell())
    return seen


def shape_count(layout, indexes):
    return sum(layout.cell(index).shapes(layer).size() for index in indexes for layer in layout.layer_indexes())


def same_cell(layout_a, cell_a, layout_b, cell_b):
    """Whether two cells draw the same area and labels and hold the same instances"""
    # Compare shapes as merged areas, because the flow's merge draws a
    # standard cell once for every GDS that defines it.
    instances = []
    for layout, cell in ((layout_a, cell_a), (layout_b, cell_b)):
        instances.append(sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb,
                                 str(inst.a), str(inst.b)) for inst in cell.each_inst()))
    if instances[0] != instances[1]:
        return False
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype)
              for layout in (layout_a, layout_b) for index in layout.layer_indexes()}
    for layer, datatype in sorted(layers):
        regions = []
        texts = []
        for layout, cell in ((layout_a, cell_a), (layout_b, cell_b)):
            index = layout.find_layer(layer, datatype)
            shapes = cell.shapes(index) if index is not None else None
            regions.append(db.Region(shapes) if shapes is not None else db.Region())
            texts.append({str(shape.text) for shape in shapes.each() if shape.is_text()} if shapes is not None
                         else set())
        if not (regions[0] ^ regions[1]).is_empty() or texts[0] != texts[1]:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Replace one cell's layout in a merged GDS")
    parser.add_argument("--top", required=True, help="merged GDS of the top")
    parser.add_argument("--cell", required=True, help="cell whose layout is replaced")
    parser.add_argument("--cell-gds", required=True, help="GDS whose only top cell is the new layout")
    parser.add_argument("--out", required=True, help="merged GDS to write")
    args = parser.parse_args()

    # Read both layouts and find the cell in each
    print(f"{TAG}: {args.cell} of {args.top} from {args.cell_gds}", flush=True)
    top_layout = read_layout(args.top)
    new_layout = read_layout(args.cell_gds)
    if abs(top_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ: {top_layout.dbu} um in {args.top}, {new_layout.dbu} um in {args.cell_gds}")
    new_tops = [cell.name for cell in new_layout.top_cells()]
    if new_tops != [args.cell]:
        fail(f"{args.cell_gds} has the top cells {new_tops}, not {args.cell} alone")
    new_cell = new_layout.cell(args.cell)
    old_cell = top_layout.cell(args.cell)
    if old_cell is None:
        fail(f"{args.top} has no cell {args.cell}")
    old_index = old_cell.cell_index()
    top_cells = list(top_layout.top_cells())
    if old_index in [cell.cell_index() for cell in top_cells]:
        fail(f"{args.cell} is a top cell of {args.top}, not a part of it")
    placements = sum(1 for _ in old_cell.each_parent_inst())
    if placements == 0:
        fail(f"{args.cell} is placed nowhere in {args.top}")

    # Hold the new layout to the old one's outline
    old_box = old_cell.bbox()
    new_box = new_cell.bbox()
    if old_box != new_box:
        fail(f"bounding box of {args.cell} is {new_box} in {args.cell_gds} and {old_box} in {args.top} "
             f"(units of {top_layout.dbu} um)")
    print(f"{TAG}: {args.cell} bounding box {old_box} in both, placed {placements} times", flush=True)

    # Sort the cells below: those that the rest of the top uses too must
    # come back unchanged, those under the old cell alone are replaced
    top_box = [cell.bbox() for cell in top_cells]
    others = reachable(top_layout, [cell.cell_index() for cell in top_cells], old_index) - {old_index}
    old_below = set(old_cell.called_cells())
    alone = old_below - others
    new_below = set(new_cell.called_cells())
    names_alone = {top_layout.cell(index).name: index for index in alone}
    names_others = {top_layout.cell(index).name: index for index in others}
    old_shapes = (shape_count(top_layout, [old_index]), shape_count(top_layout, alone))

    mapping = {new_cell.cell_index(): old_index}
    shared = []
    clashes = []
    for index in new_below:
        name = new_layout.cell(index).name
        existing = top_layout.cell(name)
        if name in names_alone or existing is None:
            continue
        if same_cell(top_layout, existing, new_layout, new_layout.cell(index)):
            mapping[index] = existing.cell_index()
            shared.append(name)
        else:
            users = "the rest of the top" if name in names_others else f"{args.top} outside {args.cell}"
            clashes.append(f"{name} (used by {users})")
    if clashes:
        for clash in sorted(clashes)[:20]:
            print(f"{TAG}: FAIL cell {clash} differs in {args.cell_gds}", flush=True)
        fail(f"{len(clashes)} cells of {args.cell_gds} have the name of another cell of {args.top} and other "
             f"content, so the replacement would change them")

    # Copy the new layout in, leaf cells first, onto the top's layers
    layers = {}
    for index in new_layout.layer_indexes():
        info = new_layout.get_info(index)
        target = top_layout.find_layer(info.layer, info.datatype)
        if target is None:
            target = top_layout.insert_layer(db.LayerInfo(info.layer, info.datatype))
        layers[index] = target
    replaced = []
    equal = []
    added = []
    for index in new_layout.each_cell_bottom_up():
        if index not in new_below and index != new_cell.cell_index():
            continue
        if index in mapping and index != new_cell.cell_index():
            continue
        source = new_layout.cell(index)
        if index == new_cell.cell_index():
            target = old_cell
        elif source.name in names_alone:
            target = top_layout.cell(names_alone[source.name])
            (equal if same_cell(top_layout, target, new_layout, source) else replaced).append(source.name)
        else:
            target = top_layout.create_cell(source.name)
            added.append(source.name)
        mapping[index] = target.cell_index()
        target.clear()
        for layer, target_layer in layers.items():
            target.shapes(target_layer).insert(source.shapes(layer))
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            target.insert(array)

    # Delete what only the old layout used
    kept = {top_layout.cell(mapping[index]).name for index in new_below}
    removed = sorted(name for name in names_alone if name not in kept)
    for name in removed:
        top_layout.delete_cell(names_alone[name])

    # Nothing else of the top may have moved
    after_tops = [cell.name for cell in top_layout.top_cells()]
    if after_tops != [cell.name for cell in top_cells]:
        fail(f"the top cells became {after_tops}")
    if [cell.bbox() for cell in top_layout.top_cells()] != top_box:
        fail(f"the top's bounding box changed to {[str(cell.bbox()) for cell in top_layout.top_cells()]}")
    if old_cell.bbox() != new_box:
        fail(f"{args.cell} has the bounding box {old_cell.bbox()} after the copy, not {new_box}")
    new_below_top = set(old_cell.called_cells())
    new_own = new_below_top - {top_layout.cell(name).cell_index() for name in shared}
    new_shapes = (shape_count(top_layout, [old_index]), shape_count(top_layout, new_own))

    # Write next to the output first, so that a failure leaves no output,
    # and without the time of writing, so that the same inputs give the same file
    temporary = f"{args.out}.new"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    top_layout.write(temporary, options)
    os.replace(temporary, args.out)

    print(f"{TAG}: replaced {args.cell}: {old_shapes[0]} shapes in the cell itself before, {new_shapes[0]} after; "
          f"{len(old_below)} cells below it before, {len(new_below_top)} after", flush=True)
    print(f"{TAG}: cells below it: {len(shared)} shared with the rest of the top and equal, {len(equal)} of its "
          f"own equal, {len(replaced)} replaced, {len(added)} added, {len(removed)} removed; {old_shapes[1]} shapes "
          f"in its own cells before, {new_shapes[1]} after", flush=True)
    for label, names in (("replaced", replaced), ("added", added), ("removed", removed)):
        if names:
            print(f"{TAG}: {label}: {' '.join(sorted(names))}", flush=True)
    print(f"{TAG}: PASS {args.out} written, every other cell of {args.top} unchanged", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
