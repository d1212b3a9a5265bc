#!/usr/bin/env python3
# Long Metal2 wires on inverter inputs

import os
import sys

import klayout.db as kdb

# Layers of the kit's map (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_WIDTH_UM = 0.2
VIA_HALF_UM = 0.095
PAD_HALF_UM = 0.145

if len(sys.argv) != 2:
    sys.exit("usage: antenna_bad.py OUTPUT.gds")
output = sys.argv[1]

# Read the inverter from the kit's library
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = kdb.Layout()
layout.read(library)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"antenna_bad: {library} has no sg13g2_inv_1")
print(f"antenna_bad: read sg13g2_inv_1 from {library}")

# Place the inverters in a new top cell and drop the rest of the library
top = layout.create_cell("antenna_bad")
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != "antenna_bad"]:
    if cell_index != inverter.cell_index():
        layout.delete_cell_rec(cell_index)


def pin_centre(name):
    labels = [shape.text for shape in inverter.shapes(layout.layer(*METAL1_TEXT)).each()
              if shape.is_text() and shape.text.string == name]
    if len(labels) != 1:
        sys.exit(f"antenna_bad: sg13g2_inv_1 has {len(labels)} labels {name}")
    point = labels[0].trans.disp
    pins = [shape.bbox() for shape in inverter.shapes(layout.layer(*METAL1)).each() if shape.bbox().contains(point)]
    if len(pins) != 1:
        sys.exit(f"antenna_bad: {len(pins)} Metal1 shapes under label {name}")
    return (kdb.DBox(pins[0]) * layout.dbu).center()


def place(x, y):
    top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(kdb.DVector(x, y))))


def square(layer, x, y, half):
    top.shapes(layout.layer(*layer)).insert(kdb.DBox(x - half, y - half, x + half, y + half))


def wire(layer, x, y, length):
    top.shapes(layout.layer(*layer)).insert(kdb.DBox(x, y - WIRE_WIDTH_UM / 2, x + length, y + WIRE_WIDTH_UM / 2))


def drop_to_metal1(x, y):
    square(VIA1, x, y, VIA_HALF_UM)
    square(METAL2, x, y, PAD_HALF_UM)


input_pin = pin_centre("A")
output_pin = pin_centre("Y")

# Undriven wire, 2,000 um of Metal2 on the input of an inverter at the origin
place(0, 0)
drop_to_metal1(input_pin.x, input_pin.y)
wire(METAL2, input_pin.x, input_pin.y, 2000)

# Wire of 1,000 um whose driver joins it only through Metal3. The kit's deck lets it pass, because
# once every layer is joined the net holds the driver's drain.
place(0, 20)
load_y = 20 + input_pin.y
drop_to_metal1(input_pin.x, load_y)
wire(METAL2, input_pin.x, load_y, 1000)
end_x = input_pin.x + 1000 - PAD_HALF_UM
driver_x = 1010
square(VIA2, end_x, load_y, VIA_HALF_UM)
square(METAL3, end_x, load_y, PAD_HALF_UM)
wire(METAL3, end_x, load_y, driver_x + output_pin.x - end_x)
place(driver_x, 20)
square(VIA2, driver_x + output_pin.x, load_y, VIA_HALF_UM)
square(METAL3, driver_x + output_pin.x, load_y, PAD_HALF_UM)
drop_to_metal1(driver_x + output_pin.x, load_y)

# Report the ratios that the deck should find
gate = kdb.Region(inverter.begin_shapes_rec(layout.layer(*GATPOLY))) & kdb.Region(
    inverter.begin_shapes_rec(layout.layer(*ACTIV)))
gate_area = gate.area() * layout.dbu ** 2
metal2 = kdb.Region(top.begin_shapes_rec(layout.layer(*METAL2))).merged()
for polygon in metal2.each():
    area = polygon.area() * layout.dbu ** 2
    if area > 1:
        print(f"antenna_bad: Metal2 wire at y {polygon.bbox().center().y * layout.dbu:.3f} um, {area:.1f} um2,"
              f" ratio {area / gate_area:.1f} to a gate of {gate_area:.4f} um2")

layout.write(output)
print(f"antenna_bad: wrote {output}")
