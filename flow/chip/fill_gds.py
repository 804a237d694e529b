import sys
import time

import pya

# Run in KLayout batch mode with -rd input=GDS -rd output=GDS. The fill is
# drawn as plain shapes in the design's top cell, on the kit's filler data
# type, and only inside the seal ring.
FILLER = 22
MARGIN = 5.0  # um inside the seal ring

# Layer, tile size, tile pitch and offset or space to the drawn layer, in um.
# The device layers stay clear of every cell outline, and their fill may
# cross, since the filler rules space each only from the other's drawn
# shapes. Outside the cells there is little room, so both are drawn at the
# densest pitch that their rules allow. The metals stay clear only of their
# own layer's shapes.
DEVICE_FILL = [
    ("Activ", 1, (3.4, 3.4), (5.0, 5.0), (0.0, 0.0)),
    ("GatPoly", 5, (4.2, 1.4), (5.0, 2.2), (0.0, 0.0)),
]
METAL_FILL = [
    ("Metal1", 8, (5.0, 2.0), (6.2, 3.2), 0.6),
    ("Metal2", 10, (5.0, 2.0), (6.2, 3.2), 0.6),
    ("Metal3", 30, (5.0, 2.0), (6.2, 3.2), 0.6),
    ("Metal4", 50, (5.0, 2.0), (6.2, 3.2), 0.6),
    ("Metal5", 67, (5.0, 2.0), (6.2, 3.2), 0.6),
    ("TopMetal1", 126, (5.0, 10.0), (8.0, 13.0), 3.0),
    ("TopMetal2", 134, (5.0, 10.0), (8.0, 13.0), 3.0),
]
CELL_SPACE = 1.2  # device fill to any cell outline, covering the wells at its edge


def drawn(layout, top, number, store):
    """Drawing and pin shapes of a layer, kept in the lanes' hierarchy."""
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index), store)
    return region


def tiles(area, size, pitch, offset, dbu):
    """Tiles of a grid over the area's box that lie wholly inside the area."""
    box = area.bbox()
    width, height = (round(value / dbu) for value in size)
    step_x, step_y = (round(value / dbu) for value in pitch)
    shift_x, shift_y = (round(value / dbu) for value in offset)
    grid = pya.Region()
    y = box.bottom - box.bottom % step_y + shift_y
    while y + height <= box.top:
        x = box.left - box.left % step_x + shift_x
        while x + width <= box.right:
            grid.insert(pya.Box(x, y, x + width, y + height))
            x += step_x
        y += step_y
    return grid.inside(area)


def main():
    layout = pya.Layout()
    layout.read(input)  # noqa: F821 (KLayout -rd variable)
    top = layout.top_cell()
    dbu = layout.dbu
    started = time.time()
    store = pya.DeepShapeStore()
    store.threads = 4

    seal = drawn(layout, top, 39, store).merged()
    inner = seal.holes().sized(-round(MARGIN / dbu))
    if inner.is_empty():
        sys.exit("fill_gds: no seal ring in the top cell")

    cells = pya.Region()
    for instance in top.each_inst():
        if "sealring" not in instance.cell.name:
            cells.insert(instance.bbox())
    cells = cells.sized(round(CELL_SPACE / dbu))

    device_area = inner - cells
    for name, number, size, pitch, offset in DEVICE_FILL:
        fill = tiles(device_area, size, pitch, offset, dbu)
        top.shapes(layout.layer(number, FILLER)).insert(fill)
        print(f"{name}: {fill.count()} tiles, {fill.area() * dbu * dbu / 1e6:.3f} mm2")

    for name, number, size, pitch, space in METAL_FILL:
        keep_out = drawn(layout, top, number, store).sized(round(space / dbu))
        fill = tiles(inner - keep_out, size, pitch, (0.0, 0.0), dbu)
        top.shapes(layout.layer(number, FILLER)).insert(fill)
        print(f"{name}: {fill.count()} tiles, {fill.area() * dbu * dbu / 1e6:.3f} mm2")

    layout.write(output)  # noqa: F821
    print(f"fill_gds: {time.time() - started:.0f} s")


main()
