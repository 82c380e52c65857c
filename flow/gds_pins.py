#!/usr/bin/env python3
# Pin shapes on the drawing layers

import sys

import klayout.db as db

# The stream-out writes the top's pin shapes on each metal's pin datatype only,
# so a port's metal would be missing where no wire covers its pin. Copy them
# to the drawing datatype of the same layer.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    if len(sys.argv) != 2:
        print("usage: gds_pins.py GDS", file=sys.stderr)
        return 2
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        count = 0
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                count += 1
        print(f"gds_pins: {name} {count} pin shapes copied")
        copied += count
    if copied == 0:
        print("gds_pins: no pin shapes found in the top cell", file=sys.stderr)
        return 1
    layout.write(path)
    print(f"gds_pins: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
