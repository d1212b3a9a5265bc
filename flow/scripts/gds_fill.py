# Chervil-BPM seal ring, fill and slits

import sys
import time

import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.cell(design_name)
dbu = layout.dbu
start = time.time()


def log(message):
    print(f"fill: {time.time() - start:6.0f} s  {message}", flush=True)


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def drawn(number, datatype=0, skip=()):
    shapes = top.begin_shapes_rec(layer(number, datatype))
    for pattern in skip:
        shapes.unselect_cells(pattern)
    return pya.Region(shapes)


log(f"read {input_file}")

# Check the seal ring against the die, then copy its shapes into the top cell
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
die = pya.Region(top.shapes(layer(189, 4))).bbox()
if seal_top.bbox() != die:
    print(f"fill: seal ring {seal_top.dbbox()} does not match the die {die.to_dtype(dbu)}")
    sys.exit(1)
for index in seal.layer_indexes():
    ring = pya.Region(seal_top.begin_shapes_rec(index))
    top.shapes(layout.layer(seal.get_info(index))).insert(ring)
log("seal ring merged")

# Fill inside the seal ring, outside the keep-out
inside = pya.Region(seal_top.begin_shapes_rec(seal.layer(39, 0))).merged().holes()
inside = inside.sized(-um(2.0))
keepout = pya.Region()
for box in keepout_boxes.split(";"):
    left, bottom, right, top_edge = (um(float(value)) for value in box.split())
    keepout.insert(pya.Box(left, bottom, right, top_edge))
log(f"keep-out {keepout.bbox().to_dtype(dbu)}")
fill_area = inside - keepout

# Sort the instances into macros, pad ring cells, bond pads and standard cells, skipping the
# DEF's vias
macro_boxes = pya.Region()
ring_boxes = pya.Region()
bond_pad_boxes = pya.Region()
cell_boxes = pya.Region()
ring_prefixes = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name.startswith("RM_IHPSG13"):
        macro_boxes.insert(instance.bbox())
    elif name.startswith("bondpad"):
        bond_pad_boxes.insert(instance.bbox())
    elif name.startswith(ring_prefixes):
        ring_boxes.insert(instance.bbox())
    else:
        cell_boxes.insert(instance.bbox())
pad_boxes = (ring_boxes + bond_pad_boxes).merged()
for boxes in (macro_boxes, bond_pad_boxes, cell_boxes):
    boxes.merge()
transistors = drawn(26)
log("cell outlines collected")


# Fill an area with tiles of one pattern, each polygon of the area on a grid of its own. The
# footprint is centred on the pattern, so that two footprints that touch keep their shapes apart
# by the sum of their margins.
def place_fill(area, shapes, width, height, name, datatype=22):
    work = layout.create_cell(f"{name}_WORK")
    pattern = layout.create_cell(name)
    for number, left, bottom, right, top_edge in shapes:
        box = pya.Box(um(left), um(bottom), um(right), um(top_edge))
        pattern.shapes(layer(number, datatype)).insert(box)
    footprint = pattern.bbox().enlarged(um((width - pattern.dbbox().width()) / 2),
                                        um((height - pattern.dbbox().height()) / 2))
    left_over = pya.Region()
    work.fill_region(area, pattern.cell_index(), footprint, pya.Vector(um(width), 0),
                     pya.Vector(0, um(height)), None, left_over)
    work.flatten(False)
    placed = {}
    for number in sorted({shape[0] for shape in shapes}):
        placed[number] = pya.Region(work.shapes(layer(number, datatype)))
        top.shapes(layer(number, datatype)).insert(placed[number])
    work.delete()
    pattern.delete()
    return placed, left_over


def report(name, boxes):
    area = boxes.area() * dbu * dbu
    log(f"{name:10s} {boxes.count():8d} shapes  {area / 1e6:7.3f} mm2 of fill")


# Fill Activ and GatPoly only beside the cells, because no device layer may lie over a cell.
# The 1.2 um to a cell's outline covers the fill rules to its wells, Activ and GatPoly.
front_end_area = fill_area - (macro_boxes + pad_boxes).sized(um(2.0)) - cell_boxes.sized(um(1.2))
front_end_area -= transistors.sized(um(1.1))

# Give Activ alone to the area within 500 um of the keep-out, which holds neither cells nor fill,
# so that the density windows around it reach the local Activ limit. GatPoly has only a global
# limit, and the mixed tiles elsewhere carry it.
activ_first = keepout.sized(um(500.0))
mixed_area = front_end_area - activ_first
activ_area = front_end_area & activ_first

# Tile the large areas first and what is left with smaller tiles. The large mixed tile holds four
# Activ squares around a GatPoly cross, the small one an Activ square in a GatPoly angle. GatPoly
# keeps 0.2 um from Activ in every tile, so that no filler forms a transistor.
cross_tile = [(1, 0.0, 0.0, 2.7, 2.7), (1, 7.3, 0.0, 10.0, 2.7), (1, 0.0, 7.3, 2.7, 10.0),
              (1, 7.3, 7.3, 10.0, 10.0), (5, 2.9, 0.19, 7.1, 9.81), (5, 0.19, 2.9, 2.9, 7.1),
              (5, 7.1, 2.9, 9.81, 7.1)]
angle_tile = [(1, 0.0, 0.0, 3.0, 3.0), (5, 3.2, 0.0, 4.2, 4.2), (5, 0.0, 3.2, 3.2, 4.2)]
cross, rest = place_fill(mixed_area, cross_tile, 10.42, 10.42, "FRONT_END_FILL_CROSS")
angle, rest = place_fill(rest, angle_tile, 5.0, 5.0, "FRONT_END_FILL_ANGLE")
large, activ_rest = place_fill(activ_area, [(1, 0.0, 0.0, 4.6, 4.6)], 5.02, 5.02, "ACTIV_FILL_L")
small, _ = place_fill(rest + activ_rest, [(1, 0.0, 0.0, 1.6, 1.6)], 2.02, 2.02, "ACTIV_FILL_S")
report("Activ", cross[1] + angle[1] + large[1] + small[1])
report("GatPoly", cross[5] + angle[5])

# Cut an area into fill pieces of at most 5 um, each at least 1 um wide. The opening can leave
# a jog under 1 um wide or two corners under 0.42 um apart, so pieces at such places are dropped.
cut_lines = pya.Region()
for x in range(die.left, die.right, um(5.0)):
    cut_lines.insert(pya.Box(x, die.bottom, x + um(0.45), die.top))
for y in range(die.bottom, die.top, um(5.0)):
    cut_lines.insert(pya.Box(die.left, y, die.right, y + um(0.45)))


def cut_fill(area):
    pieces = (area.sized(-um(0.5)).sized(um(0.5)) - cut_lines).sized(-um(0.5)).sized(um(0.5))
    pieces.merge()
    faults = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
    return pieces - pieces.interacting(faults)


# Slit metal wider than 30 um on its slit layer, 1 um inside its edges and clear of its vias and
# of bond pads. Drawn metal stays whole, and the kit's LVS and Magic both read a slit as a hole,
# so connectivity is kept. Slits run along the current, which comes from the nearest pad edge:
# long ones first, then shorter ones where the metal is still too wide.
def too_wide(metal):
    return metal.sized(-um(3.0)).sized(-um(12.0)).sized(um(15.0))


def add_slits(number, name, metal, vias, via_space):
    metal = metal - pad_marks
    plate = metal.sized(-um(15.0)).sized(um(15.0))
    if plate.is_empty():
        return
    allowed = metal.sized(-um(1.0))
    for via in vias:
        allowed -= drawn(via).sized(um(via_space))

    # Orient each plate's slits
    zones = []
    for part in plate.each():
        box = part.bbox()
        to_edge_y = min(box.bottom - die.bottom, die.top - box.top)
        to_edge_x = min(box.left - die.left, die.right - box.right)
        zones.append((allowed & pya.Region(part), to_edge_y < to_edge_x))

    # Place slits of falling length
    slits = pya.Region()
    for length, pitch in ((16.0, 20.0), (8.0, 12.0), (3.0, 7.0)):
        reach = too_wide(metal - slits).sized(um(15.0))
        if reach.is_empty():
            break
        for index, (zone, upright) in enumerate(zones):
            width, height, pitch_x, pitch_y = 4.0, length, 10.0, pitch
            if not upright:
                width, height, pitch_x, pitch_y = height, width, pitch_y, pitch_x
            placed, rest = place_fill(zone & reach, [(number, 0.0, 0.0, width, height)], pitch_x,
                                      pitch_y, f"{name.upper()}_SLIT", 24)
            slits += placed[number]
            zones[index] = ((zone - reach) + rest, upright)

    # Check Slt.c and Slt.i
    wide = too_wide(metal - slits)
    plates = plate.sized(-um(2.5)).sized(um(2.5))
    sparse = [part for part in plates.each()
              if (slits & pya.Region(part)).area() < 0.06 * part.area()]
    log(f"{name:10s} {slits.count():8d} slits in {plate.count()} plates, {wide.count()} still wider "
        f"than 30 um, {len(sparse)} under 6 % slit")


# Grow via landings under the minimum metal area (0.144 um2, M2.d to M4.d) where the spacing
# allows, because extraction drops the router's patches from a database that is saved after
# it. Each landing is stretched along the layer's direction first, to both sides or to one,
# then across it, then to a square, on the 5 nm grid.
def grow_small_landings(number, name, direction, minimum_area, space):
    skipped = ["RM_IHPSG13*", "bondpad*"] + [f"{prefix}*" for prefix in ring_prefixes]
    metal = (drawn(number, 0, skipped) + drawn(number, 2, skipped)).merged()
    area_limit = int(round(minimum_area / dbu / dbu))
    small = metal.with_area(0, area_limit, False)
    small = small.not_interacting(macro_boxes.sized(um(2.0)) + ring_boxes.sized(um(2.0)))
    blocked = metal.not_interacting(small).sized(um(space)) + macro_boxes + ring_boxes
    grid = um(0.005)
    grown = pya.Region()
    pending = small
    other = "x" if direction == "y" else "y"
    shapes = [(direction, 0), (direction, -1), (direction, 1), (other, 0), (other, -1), (other, 1),
              ("square", 0)]
    for axis, side in shapes:
        candidates = pya.Region()
        for polygon in pending.each():
            box = polygon.bbox()
            width, height = box.width(), box.height()
            if axis == "y":
                grow_x, grow_y = 0, max(0, -(-area_limit // width) - height)
            elif axis == "x":
                grow_x, grow_y = max(0, -(-area_limit // height) - width), 0
            else:
                root = int(area_limit ** 0.5) + 1
                grow_x, grow_y = max(0, root - width), max(0, root - height)
            step_x = -(-grow_x // (2 * grid)) * grid
            step_y = -(-grow_y // (2 * grid)) * grid
            if side == 0:
                candidates.insert(box.enlarged(step_x, step_y))
            else:
                low = pya.Point(box.left - 2 * step_x * (side < 0), box.bottom - 2 * step_y * (side < 0))
                high = pya.Point(box.right + 2 * step_x * (side > 0), box.top + 2 * step_y * (side > 0))
                candidates.insert(pya.Box(low, high))
        rejected = candidates.interacting(blocked)
        crowded = candidates.sized(um(space) // 2).merged().interacting(candidates, 2)
        rejected += candidates.interacting(crowded)
        accepted = candidates.not_interacting(rejected)
        grown += accepted
        blocked += accepted.sized(um(space))
        pending = pending.not_interacting(accepted)
    top.shapes(layer(number, 0)).insert(grown)
    log(f"{name:10s} {small.count():8d} landings under {minimum_area} um2, {grown.count()} grown, "
        f"{pending.count()} left")


for number, name, direction in [(10, "Metal2", "y"), (30, "Metal3", "x"), (50, "Metal4", "y")]:
    grow_small_landings(number, name, direction, 0.144, 0.21)

pad_marks = (drawn(41) + drawn(99) + drawn(9)).merged()
via_layers = {8: (6, 19), 10: (19, 29), 30: (29, 49), 50: (49, 66), 67: (66, 125), 126: (125, 133),
              134: (133,)}

# Fill Metal1 to Metal5 around the wiring in three passes: large squares, then bars along the
# layer's direction, then small squares in what is left. The SRAMs block Metal1 to Metal4, so
# their outlines stand in for their shapes there. The pad ring is dense on every layer but
# Metal2, which it leaves almost empty, so only Metal2 fill enters it. Only the wiring of the
# top cell and the standard cells is slit, since the kit's own cells are left as they are.
metal_layers = [(8, "Metal1", "x"), (10, "Metal2", "y"), (30, "Metal3", "x"), (50, "Metal4", "y"),
                (67, "Metal5", "x")]
for number, name, direction in metal_layers:
    skipped = ["bondpad*"]
    blocked = bond_pad_boxes.sized(um(2.0)) + transistors.sized(um(1.0))
    if number != 10:
        skipped += [f"{prefix}*" for prefix in ring_prefixes]
        blocked += ring_boxes.sized(um(2.0))
    if number != 67:
        skipped.append("RM_IHPSG13*")
        blocked += macro_boxes.sized(um(1.0))
    wiring = drawn(number, 0, skipped) + drawn(number, 2, skipped)
    area = fill_area - blocked - wiring.sized(um(0.42))

    # Drop the slivers between wires, where no filler fits, which speeds the fill many times
    area = area.sized(-um(0.5)).sized(um(0.5))

    bar = (3.0, 1.0) if direction == "x" else (1.0, 3.0)
    large, rest = place_fill(area, [(number, 0.0, 0.0, 3.0, 3.0)], 3.8, 3.8,
                             f"{name.upper()}_FILL_L")
    bars, rest = place_fill(rest, [(number, 0.0, 0.0, *bar)], bar[0] + 0.5, bar[1] + 0.5,
                            f"{name.upper()}_FILL_B")
    small, _ = place_fill(rest, [(number, 0.0, 0.0, 1.0, 1.0)], 1.5, 1.5,
                          f"{name.upper()}_FILL_S")
    placed = large[number] + bars[number] + small[number]

    # Fill the channels between signal wires that no tile fits. Over the logic, Metal2 and
    # Metal3 windows stay under 25 % without them, and Metal5 is already near its global limit.
    if number in (10, 30):
        pieces = cut_fill(area - placed.sized(um(0.42)))
        top.shapes(layer(number, 22)).insert(pieces)
        placed += pieces
    report(name, placed)
    add_slits(number, name, wiring.merged(), via_layers[number], 0.3)

# Fill TopMetal1 and TopMetal2 3 um from the grid. TopMetal2 lines wider than 5 um get 5 um,
# because fill beside a ring line would otherwise form the long parallel run that TM2.bR forbids.
for number, name in [(126, "TopMetal1"), (134, "TopMetal2")]:
    metal = drawn(number) + drawn(number, 2)
    blocked = metal.sized(um(3.0)) + pad_boxes.sized(um(3.0)) + transistors.sized(um(4.9))
    if number == 134:
        wide = metal.merged().sized(-um(2.505)).sized(um(2.505))
        blocked += wide.sized(um(5.0))
    placed, _ = place_fill(fill_area - blocked, [(number, 0.0, 0.0, 5.0, 10.0)], 8.05, 13.05,
                           f"{name.upper()}_FILL")
    report(name, placed[number])
    add_slits(number, name, drawn(number).merged(), via_layers[number], 1.0)

# Measure TM2.bR on the grid and the fill together
top_metal = drawn(134) + pya.Region(top.shapes(layer(134, 22)))
wide = top_metal.merged().sized(-um(2.5)).sized(um(2.5))
close_runs = top_metal.separation_check(wide, um(5.0), False, pya.Region.Projection, None,
                                        um(50.001), None)
log(f"TM2.bR: {close_runs.count()} runs over 50 um closer than 5 um to a line wider than 5 um")

# Write no dates, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output_file, options)
log(f"wrote {output_file}")
