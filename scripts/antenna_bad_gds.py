#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


class Failure(Exception):
    pass


METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA1_SIZE = 0.19  # um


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


def add_late_diode(layout, top, cell, args, plated, square):
    # The second cell stands clear of the first on the side away from the
    # plate, so that its output joins the plate through Metal2 alone.
    outline = cell.bbox()
    on_left = square.right <= outline.left
    step = outline.width() + int(round(args.clearance / layout.dbu))
    move = db.Trans(step if on_left else -step, 0)
    top.insert(db.CellInstArray(cell.cell_index(), move))

    position, pin, others = pin_shape(layout, cell, args.diode_pin)
    position = move * db.Point(position.x, position.y)
    pin = pin.transformed(move)
    if not plated.interacting(pin + others.transformed(move)).is_empty():
        raise Failure(f"the plate touches the Metal1 of the second {args.cell}")

    # Vias on the output pin and near the plate's inner edge
    half = int(round(VIA1_SIZE / layout.dbu)) // 2
    inset = int(round(0.5 / layout.dbu))
    plate_x = square.right - inset if on_left else square.left + inset
    on_pin = db.Box(position.x - half, position.y - half, position.x + half, position.y + half)
    on_plate = db.Box(plate_x - half, position.y - half, plate_x + half, position.y + half)
    if not (db.Region(on_pin) - pin).is_empty():
        raise Failure(f"a Via1 at the label does not fit on {args.cell}/{args.diode_pin}")
    if not (db.Region(on_plate) - db.Region(square)).is_empty():
        raise Failure(f"the plate does not reach the height of {args.cell}/{args.diode_pin}")

    enclosure = int(round(0.05 / layout.dbu))
    strap = (on_pin + on_plate).enlarged(enclosure, enclosure)
    top.shapes(layout.layer(*VIA1)).insert(on_pin)
    top.shapes(layout.layer(*VIA1)).insert(on_plate)
    top.shapes(layout.layer(*METAL2)).insert(strap)
    return strap.width() * layout.dbu


def main():
    parser = argparse.ArgumentParser(description="An inverter whose input carries a large Metal1 plate, with no "
                                     "diode (plate) or with one joined only through Metal2 (late-diode)")
    parser.add_argument("--case", choices=["plate", "late-diode"], default="plate")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="antenna_bad")
    parser.add_argument("--library", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                          "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--diode-pin", default="Y", help="output pin of the second cell, whose drains form the diode")
    parser.add_argument("--plate", type=float, default=20.0, help="side of the square plate, um")
    parser.add_argument("--clearance", type=float, default=1.0,
                        help="gap from the cell outline to the plate and to the second cell, um")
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
        if args.case == "late-diode":
            strap_length = add_late_diode(layout, top, cell, args, added, square)
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        layout.write(args.output)
    except (Failure, RuntimeError) as error:
        print(f"antenna_bad_gds: FAIL: {error}")
        return 1

    print(f"antenna_bad_gds: {args.top} in {args.output}: {args.cell} with {area:.1f} um2 of Metal1 on pin {args.pin}")
    if args.case == "late-diode":
        print(f"antenna_bad_gds: {args.top}: pin {args.diode_pin} of a second {args.cell} joins the plate through "
              f"{strap_length:.2f} um of Metal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
