#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as db


class Failure(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout


# How often each cell occurs under the top, arrays counted by their elements
def occurrences(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


# Shapes by layer of a cell with everything below it, as if flattened
def signature(layout, cell):
    shapes = {}
    for index, count in occurrences(layout, cell).items():
        below = layout.cell(index)
        for layer in layout.layer_indexes():
            number = below.shapes(layer).size()
            if number:
                info = layout.get_info(layer)
                key = (info.layer, info.datatype)
                shapes[key] = shapes.get(key, 0) + count * number
    return shapes, cell.bbox().to_s()


# A shape by its kind, its geometry as placed and its properties. A label
# counts without its alignment, in which the two memories' copies of some
# shared cells differ.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return shape.type(), f"{text.string} {text.trans} {text.size}", shape.prop_id
    return shape.type(), shape.polygon.to_s(), shape.prop_id


def contents(layout, cell):
    shapes = Counter(shape_key(shape) for layer in layout.layer_indexes() for shape in cell.shapes(layer).each())
    instances = Counter((layout.cell(instance.cell_index).name, instance.cplx_trans.to_s(),
                         (instance.na, instance.nb, instance.a.to_s(), instance.b.to_s())
                         if instance.is_regular_array() else None) for instance in cell.each_inst())
    return shapes, instances


# MERGE
# The flow merges the partition's GDS into the top's by adding each cell's
# content to the cell of that name, so every cell that both hold (standard
# cells, memory cells, vias) has each of its shapes twice. The views take
# every cell of the partition's GDS from there, after checking that the
# top's copy is exactly one or two of it.
def merge(top_gds, partition_gds, partition_name, output):
    signed_off = read_layout(top_gds)
    partition = read_layout(partition_gds)
    doubled = 0
    for cell in partition.each_cell():
        other = signed_off.cell(cell.name)
        if other is None:
            raise Failure(f"{partition_name}'s cell {cell.name} is missing from {top_gds}")
        shapes, instances = contents(partition, cell)
        top_shapes, top_instances = contents(signed_off, other)
        allowed = (1,) if cell.name == partition_name else (1, 2)
        times = [times for times in allowed
                 if top_shapes == Counter({key: times * count for key, count in shapes.items()})]
        if top_instances != instances or not times:
            raise Failure(f"cell {cell.name} of {top_gds} is " + ("not that of " if allowed == (1,) else
                          "neither one nor two copies of that of ") + partition_gds)
        doubled += (times[0] - 1) * sum(shapes.values())

    layout = read_layout(partition_gds)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    try:
        layout.read(top_gds, options)
    except RuntimeError as error:
        raise Failure(f"cannot read {top_gds}: {error}")
    layout.write(output)
    return doubled


def main():
    parser = argparse.ArgumentParser(description="Check the merged GDS of a level and list the kit cells it draws")
    parser.add_argument("--gds", required=True, help="the signed-off GDS")
    parser.add_argument("--output", required=True, help="the GDS to hand over")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="cell name of the partition")
    parser.add_argument("--partition-gds", required=True, help="the partition's own GDS")
    parser.add_argument("--instances", type=int, required=True, help="partitions placed in the top")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="GDS files of the kit's cells that the layout uses")
    parser.add_argument("--summary", required=True, help="paragraphs for the views' README")
    args = parser.parse_args()

    try:
        doubled = merge(args.gds, args.partition_gds, args.partition, args.output)
        layout = read_layout(args.output)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            raise Failure(f"top cells {tops}, wanted exactly {args.top}")
        top = layout.top_cell()
        counts = occurrences(layout, top)

        partition = layout.cell(args.partition)
        if partition is None:
            raise Failure(f"no cell {args.partition}")
        placed = counts.get(partition.cell_index(), 0)
        if placed != args.instances:
            raise Failure(f"{args.partition} is placed {placed} times, wanted {args.instances}")
        own = read_layout(args.partition_gds)
        own_tops = own.top_cells()
        if [cell.name for cell in own_tops] != [args.partition]:
            raise Failure(f"{args.partition_gds} has top cells {[cell.name for cell in own_tops]}")
        if signature(layout, partition) != signature(own, own_tops[0]):
            raise Failure(f"{args.partition} in {args.gds} differs from {args.partition_gds}")

        # Each cell of a kit file is compared with the cell of that name here.
        kit = {}
        for path in args.kit_gds:
            library = read_layout(path)
            top_names = {cell.name for cell in library.top_cells()}
            for cell in library.each_cell():
                if cell.name in kit:
                    continue
                kit[cell.name] = (path, cell.name in top_names, cell.bbox().empty(),
                                  signature(library, cell) if cell.name in top_names else None)

        drawn = {}
        referenced = []
        empty_in_kit = []
        for index in counts:
            cell = layout.cell(index)
            found = kit.get(cell.name)
            empty = cell.bbox().empty()
            if found is None:
                if empty:
                    raise Failure(f"cell {cell.name} has no shapes and is no kit cell")
                continue
            path, is_top, kit_empty, kit_signature = found
            if empty and kit_empty:
                empty_in_kit.append(cell.name)
            elif empty and is_top:
                referenced.append(cell.name)
            elif empty:
                raise Failure(f"cell {cell.name} has no shapes here but has in {path}")
            elif is_top:
                if signature(layout, cell) != kit_signature:
                    raise Failure(f"cell {cell.name} differs from {path}")
                drawn.setdefault(path, []).append(cell.name)
    except Failure as error:
        print(f"handoff_gds: FAIL: {error}")
        return 1

    standard = sorted(name for names in drawn.values() for name in names if name.startswith("sg13g2_"))
    macros = sorted(name for names in drawn.values() for name in names if not name.startswith("sg13g2_"))
    lines = [
        f"The GDS holds one top cell, `{args.top}`, with the {args.instances} instances of `{args.partition}` drawn in "
        f"full, shape for shape as in the partition's own GDS. It is the signed-off layout, except that the "
        f"{doubled} shapes that its merge had drawn a second time, in the cells that both the top and the partition "
        f"hold, are drawn once.",
        "",
        f"Every kit cell that the layout uses is drawn from the kit's GDS with the kit's own shapes: "
        f"{len(standard)} standard cells and the SRAM macros {', '.join(f'`{name}`' for name in macros)}. "
        + (f"The cells {', '.join(f'`{name}`' for name in sorted(referenced))} are referenced without a layout, "
           f"which the kit's GDS must supply." if referenced else
           "No kit cell is referenced without its layout."),
    ]
    if empty_in_kit:
        lines += ["", f"The SRAM macros hold {len(empty_in_kit)} cells without shapes, as in the kit's own GDS: "
                      f"{', '.join(f'`{name}`' for name in sorted(empty_in_kit))}."]
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print(f"handoff_gds: {doubled} shapes drawn twice by the merge are drawn once")
    print(f"handoff_gds: {args.top}: {args.instances} x {args.partition} as drawn in its own GDS, {len(standard)} "
          f"standard cells and {len(macros)} SRAM macros drawn as in the kit, {len(referenced)} referenced, "
          f"{len(empty_in_kit)} empty as in the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
