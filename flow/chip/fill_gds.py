import sys
import time

import pya

# Run in KLayout batch mode with -rd input=GDS -rd output=GDS. The fill is
# drawn as plain shapes in the design's top cell, on the kit's filler data
# type, and only inside the seal ring.
FILLER = 22
MARGIN = 5.0  # um inside the seal ring
GRID = 0.005  # manufacturing grid

# Device fill tile, 5 um square: an Activ rectangle crossed by a wide GatPoly
# bar with 0.3 um end caps, like a long transistor, and a GatPoly strip clear
# of the Activ between rows. Poly fill that only partly covers Activ fill
# breaks GFil.j, so both layers are drawn in one tile and never on separate
# grids. Each shape keeps half its layer's fill space from the tile edge.
# Strips too narrow for the tile take a bar alone.
DEVICE_TILE = (5.0, 5.0)
DEVICE_SHAPES = [
    (1, (0.7, 1.45, 4.3, 4.75)),
    (5, (0.4, 2.0, 4.6, 4.35)),
    (5, (0.4, 0.4, 4.6, 1.15)),
]
BAR_TILE = (5.0, 1.8)
BAR_SHAPES = [(5, (0.4, 0.4, 4.6, 1.4))]
CELL_SPACE = 1.2  # device fill to any cell outline, covering the wells at its edge

# Metal fill: layer, preferred direction, space to the layer's drawn shapes,
# then passes of tile size (along and across that direction) and space to
# other tiles. The first pass sets the density in open areas. The later ones
# take what it leaves. Inside the lanes Metal2 and Metal3 are cut into narrow
# gaps by via landings and short routes, so these two layers are filled
# close to the rule's 0.42 um and down to 2 x 1 um tiles, or the 800 um
# windows over the lane column stay below 25%.
DENSE = [((5.0, 2.0), 1.2), ((4.0, 1.0), 0.45), ((2.0, 1.0), 0.45)]
PLAIN = [((5.0, 2.0), 1.2), ((4.0, 1.0), 0.6)]
METAL_FILL = [
    ("Metal1", 8, "x", 0.6, PLAIN),
    ("Metal2", 10, "y", 0.45, DENSE),
    ("Metal3", 30, "x", 0.45, DENSE),
    ("Metal4", 50, "y", 0.6, PLAIN),
    ("Metal5", 67, "x", 0.6, PLAIN),
    ("TopMetal1", 126, "y", 3.0, [((10.0, 5.0), 3.0)]),
    ("TopMetal2", 134, "x", 3.0, [((10.0, 5.0), 3.0)]),
]


def drawn(layout, top, number, store):
    """Drawing and pin shapes of a layer, kept in the lanes' hierarchy."""
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index), store)
    return region


def fill(layout, area, box, step, shapes):
    """Tiles of one pattern in the area, each polygon on its own grid.

    The box of every tile lies wholly in the area, and the tiles repeat at
    the step. The grid of a polygon may start anywhere, so the area is pulled
    in by one grid step and the tiles are then snapped to the grid. Returns
    the shapes per layer and the area left beyond the boxes grown to the step.
    """
    dbu = layout.dbu
    grid = round(GRID / dbu)
    pattern = layout.create_cell("fill_pattern")
    for number, shape in shapes:
        pattern.shapes(layout.layer(number, FILLER)).insert(pya.DBox(*shape))
    scratch = layout.create_cell("fill_scratch")
    step_x, step_y = (round(value / dbu) for value in step)
    box = pya.DBox(*box).to_itype(dbu)
    grown = pya.Vector((step_x - box.width()) // 2, (step_y - box.height()) // 2)
    left = pya.Region()
    scratch.fill_region(area.sized(-grid), pattern.cell_index(), box,
                        pya.Vector(step_x, 0), pya.Vector(0, step_y), None, left, grown, None)
    result = {}
    for number, _ in shapes:
        result[number] = pya.Region()
        result[number].insert(scratch.begin_shapes_rec(layout.layer(number, FILLER)))
        result[number] = result[number].snapped(grid, grid)
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(pattern.cell_index())
    return result, left


def report(name, region, dbu):
    print(f"{name}: {region.count()} tiles, {region.area() * dbu * dbu / 1e6:.3f} mm2")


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

    # DEVICE FILL
    cells = pya.Region()
    for instance in top.each_inst():
        if "sealring" not in instance.cell.name:
            cells.insert(instance.bbox())
    device_area = inner - cells.sized(round(CELL_SPACE / dbu))
    device = {1: pya.Region(), 5: pya.Region()}
    for tile, shapes in ((DEVICE_TILE, DEVICE_SHAPES), (BAR_TILE, BAR_SHAPES)):
        placed, device_area = fill(layout, device_area, (0.0, 0.0, *tile), tile, shapes)
        for number, region in placed.items():
            device[number] += region
    for name, number in (("Activ", 1), ("GatPoly", 5)):
        top.shapes(layout.layer(number, FILLER)).insert(device[number])
        report(name, device[number], dbu)

    # METAL FILL
    # Every tile needs its box, the tile grown by half the layer's smallest
    # tile space, inside the free area grown by as much, so that tiles of
    # different passes and polygons keep that space. The growth must stay
    # below the space to drawn shapes, or it would close over thin routes.
    # The free area is made flat first, since its pieces in the hierarchy
    # would close such gaps where they meet.
    for name, number, direction, space, passes in METAL_FILL:
        margin = min(tile_space for _, tile_space in passes) / 2
        free = pya.Region()
        free.insert(inner - drawn(layout, top, number, store).sized(round(space / dbu)))
        area = free.merged().sized(round(margin / dbu))
        metal = pya.Region()
        for (along, across), tile_space in passes:
            width, height = (along, across) if direction == "x" else (across, along)
            shapes = [(number, (margin, margin, margin + width, margin + height))]
            box = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
            placed, area = fill(layout, area, box, (width + tile_space, height + tile_space), shapes)
            metal += placed[number]
        top.shapes(layout.layer(number, FILLER)).insert(metal)
        report(name, metal, dbu)

    layout.write(output)  # noqa: F821
    print(f"fill_gds: {time.time() - started:.0f} s")


main()
