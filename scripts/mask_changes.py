#!/usr/bin/env python3
"""Layers of a layout that differ from a reference layout, by an XOR of each layer of the two top cells, flattened.

Cells are matched by name, and only the windows where a cell's own shapes or instances differ are flattened and
compared layer by layer, which is exact because the two layouts are equal outside them. Every layer and datatype
that either GDS holds is compared. A drawing layer (datatype 0) that differs is a mask to remake. The result is a
table of every layer with its area of difference, and the list of changed masks.
"""
import argparse
import sys

import klayout.db as db

# Layer names of the kit's drawing and pin layers, by GDS layer number, for the table
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
         29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 51: "HeatTrans", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
PURPOSES = {0: "drawing", 2: "pin", 25: "text"}


def fail(message):
    sys.exit(f"mask_changes: ERROR: {message}")


LEFS = []
NAMED = {}


def lookup(layout, key):
    """Index of a layer by number and datatype, or by name for layers read from DEF."""
    if key[0] >= 0:
        return layout.find_layer(*key)
    return layout.find_layer(NAMED[key])


def read(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not LEFS:
            fail(f"{path} is a DEF, and no --lef was given")
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = LEFS
        options.lefdef_config = config
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def plant(args):
    """A copy of the layout with one box of 1 x 1 um added to the top cell on one layer, for the self-test."""
    layout, top = read(args.gds)
    number, datatype = (int(part) for part in args.layer.split("/"))
    box = top.bbox()
    centre = box.center()
    size = int(round(1.0 / layout.dbu))
    top.shapes(layout.layer(number, datatype)).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
    layout.write(args.out)
    print(f"mask_changes: one box planted on {number}/{datatype} at the centre of {top.name}: {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    compared = modes.add_parser("compare")
    compared.add_argument("--reference", required=True, help="GDS of the release before")
    compared.add_argument("--layout", required=True, help="GDS of the changed release")
    compared.add_argument("--out", required=True, help="table of the layers")
    compared.add_argument("--lef", nargs="*", default=[], help="LEFs to read a DEF with, in place of a GDS")
    planted = modes.add_parser("plant")
    planted.add_argument("--gds", required=True)
    planted.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    planted.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "plant":
        plant(args)
    else:
        compare(args)


def local_region(layout, cell, index):
    region = db.Region(cell.shapes(index)) if index is not None else db.Region()
    region.merged_semantics = True
    return region


def instance_key(instance):
    return (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))


def windows(reference, layout, keys):
    """Boxes in the top cell's coordinates outside of which the two layouts are equal.

    A cell's own shapes that differ on any layer give their boxes, and instances that one cell has and the other
    lacks give theirs. An instance held by both is looked into only where its cell differs below.
    """
    equal = {}

    def same(cell, other):
        if cell.name not in equal:
            result = other is not None
            if result:
                for number, datatype in keys:
                    mine = local_region(layout, cell, lookup(layout, (number, datatype)))
                    theirs = local_region(reference, other, lookup(reference, (number, datatype)))
                    if not (mine ^ theirs).is_empty():
                        result = False
                        break
            if result:
                mine = sorted(instance_key(instance) for instance in cell.each_inst())
                theirs = sorted(instance_key(instance) for instance in other.each_inst())
                result = mine == theirs and all(same(layout.cell(index), reference.cell(layout.cell(index).name))
                                                for index in cell.each_child_cell())
            equal[cell.name] = result
        return equal[cell.name]

    def boxes(cell, other, trans):
        found = db.Region()
        if other is None:
            found.insert(cell.bbox())
            return found.transformed(trans)
        for number, datatype in keys:
            mine = local_region(layout, cell, lookup(layout, (number, datatype)))
            theirs = local_region(reference, other, lookup(reference, (number, datatype)))
            found += (mine ^ theirs).extents()
        theirs = {}
        for instance in other.each_inst():
            theirs.setdefault(instance_key(instance), []).append(instance)
        for instance in cell.each_inst():
            key = instance_key(instance)
            if theirs.get(key):
                theirs[key].pop()
                child = instance.cell
                if not same(child, reference.cell(child.name)):
                    for element in instance.cell_inst.each_cplx_trans():
                        found += boxes(child, reference.cell(child.name), element)
            else:
                found.insert(instance.bbox())
        for left in theirs.values():
            for instance in left:
                found.insert(instance.bbox())
        return found.transformed(trans)

    top = layout.top_cells()[0]
    return boxes(top, reference.cell(top.name), db.ICplxTrans())


def compare(args):
    LEFS.extend(args.lef)
    reference, reference_top = read(args.reference)
    layout, top = read(args.layout)
    if reference_top.name != top.name:
        fail(f"top cells differ: {reference_top.name} and {top.name}")
    if abs(reference.dbu - layout.dbu) > 1e-12:
        fail("database units differ")

    def_names = {(info.layer, info.datatype): info.name for source in (reference, layout)
                 for info in source.layer_infos() if info.name}
    named = {}
    for source in (reference, layout):
        for info in source.layer_infos():
            if info.layer < 0:
                named[(info.layer, info.datatype)] = info.name
    keys = sorted({(info.layer, info.datatype) for info in reference.layer_infos() if info.layer >= 0}
                  | {(info.layer, info.datatype) for info in layout.layer_infos() if info.layer >= 0})
    if not keys:
        keys = [(-1, index) for index, _ in enumerate(sorted(set(named.values())))]
        names = sorted(set(named.values()))
        named = {(-1, index): name for index, name in enumerate(names)}
    NAMED.update(named)

    # WINDOWS OF CHANGE, then each layer flattened and compared inside them
    margin = int(round(1.0 / layout.dbu))
    area = windows(reference, layout, keys).sized(margin).merged()
    print(f"WINDOWS {area.count()} boxes, {area.area() * layout.dbu * layout.dbu:.1f} um2", flush=True)
    rows, masks = [], []
    for number, datatype in keys:
        regions = []
        for source, cell in ((reference, reference_top), (layout, top)):
            index = lookup(source, (number, datatype))
            region = db.Region()
            if index is not None:
                for box in area.each():
                    shapes = db.Region(cell.begin_shapes_rec_overlapping(index, box.bbox()))
                    region += shapes & db.Region(box)
            region.merged_semantics = True
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        size = difference.area() * layout.dbu * layout.dbu
        if LEFS:
            name, purpose = def_names.get((number, datatype), f"layer {number}/{datatype}"), "as read from DEF"
        else:
            name = NAMES.get(number, f"layer {number}")
            purpose = PURPOSES.get(datatype, f"datatype {datatype}")
        rows.append((number, datatype, name, purpose, count, size))
        if count and (datatype == 0 or LEFS) and name not in masks:
            masks.append(name)
        print(f"LAYER {number}/{datatype} {name} {purpose}: {count} shapes of difference, {size:.4f} um2", flush=True)

    with open(args.out, "w") as handle:
        handle.write(f"# layers of {args.layout} against {args.reference}, written by scripts/mask_changes.py\n")
        handle.write("# layer datatype name purpose shapes_of_difference area_um2\n")
        for number, datatype, name, purpose, count, size in rows:
            handle.write(f"{number} {datatype} {name} {purpose} {count} {size:.4f}\n")
        handle.write(f"# masks to remake: {' '.join(masks) if masks else 'none'}\n")
    print(f"MASKS {' '.join(masks) if masks else 'none'}")


if __name__ == "__main__":
    main()
