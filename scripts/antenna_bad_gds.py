#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


class Failure(Exception):
    pass


METAL1 = (8, 0)
METAL1_TEXT = (8, 25)


def pin_shape(layout, cell, pin):
    metal = layout.find_layer(*METAL1)
    text = layout.find_layer(*METAL1_TEXT)
    if metal is None or text is None:
        raise Failure(f"{cell.name} has no Metal1 drawing or text layer")

    labels = [shape.text for shape in cell.shapes(text).each() if shape.is_text() and shape.text.string == pin]
    if len(labels) != 1:
        raise Failure(f"{cell.name}: expected one label {pin}, found {len(labels)}")
    position = labels[0].trans.disp
    probe = db.Region(db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))

    metal1 = db.Region(cell.begin_shapes_rec(metal)).merged()
    pins = metal1.interacting(probe)
    if pins.count() != 1:
        raise Failure(f"{cell.name}: label {pin} lies on {pins.count()} Metal1 shapes")
    return position, pins, metal1 - pins


def main():
    parser = argparse.ArgumentParser(description="One inverter whose input carries a large Metal1 plate and no diode")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="antenna_bad")
    parser.add_argument("--library", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                          "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--plate", type=float, default=20.0, help="side of the square plate, um")
    parser.add_argument("--clearance", type=float, default=1.0, help="gap from the cell outline to the plate, um")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.library):
            raise Failure(f"no cell library at {args.library}")
        library = db.Layout()
        library.read(args.library)
        source = library.cell(args.cell)
        if source is None:
            raise Failure(f"{args.library} has no cell {args.cell}")

        layout = db.Layout()
        layout.dbu = library.dbu
        cell = layout.create_cell(args.cell)
        cell.copy_tree(source)
        top = layout.create_cell(args.top)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

        position, pin, others = pin_shape(layout, cell, args.pin)

        # The plate goes out past the nearer side of the cell, with a strap as
        # high as the pin shape, so that it touches nothing but the pin.
        outline = cell.bbox()
        pin_box = pin.bbox()
        plate = int(round(args.plate / layout.dbu))
        clearance = int(round(args.clearance / layout.dbu))
        centre_y = (pin_box.top + pin_box.bottom) // 2
        if position.x - outline.left <= outline.right - position.x:
            edge = outline.left - clearance
            strap = db.Box(edge, pin_box.bottom, position.x, pin_box.top)
            square = db.Box(edge - plate, centre_y - plate // 2, edge, centre_y + plate // 2)
        else:
            edge = outline.right + clearance
            strap = db.Box(position.x, pin_box.bottom, edge, pin_box.top)
            square = db.Box(edge, centre_y - plate // 2, edge + plate, centre_y + plate // 2)
        added = db.Region([strap, square]).merged()
        if not added.interacting(others).is_empty():
            raise Failure(f"the plate on {args.cell}/{args.pin} touches another Metal1 shape")

        top.shapes(layout.layer(*METAL1)).insert(added)
        area = added.area() * layout.dbu ** 2
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        layout.write(args.output)
    except (Failure, RuntimeError) as error:
        print(f"antenna_bad_gds: FAIL: {error}")
        return 1

    print(f"antenna_bad_gds: {args.top} in {args.output}: {args.cell} with {area:.1f} um2 of Metal1 on pin {args.pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
