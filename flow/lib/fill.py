import time

import klayout.db as db

FILLER = 22


class FillLayer:
    def __init__(self, name, layer, pitch, sizes, min_width, space, target, margin, keepouts, device=False):
        self.name = name
        self.layer = layer
        self.pitch = pitch
        self.sizes = sizes
        self.min_width = min_width
        self.space = space
        self.target = target
        self.margin = margin
        self.keepouts = keepouts
        self.device = device


# FILL SETTINGS
# Squares sit centred in cells of a fixed pitch from the die's origin, and tiles are whole
# numbers of pitches, so a tile edge always falls in a gap. Each tile takes the smallest square
# that brings the layer to its target there, or the largest where none does.
# A keep-out is (layer, datatype or None for every datatype but the filler's, space, edges only).
# The margin is kept from the die edge and from the outlines of partitions and SRAMs on both
# sides, so that a partition's own fill, the next block's fill and their shapes stay clear.
TILE = 140.0
BORDER = 6.0                             # reach of the widest keep-out, TM1Fil.d
OUTLINE_WIDEN = 0.25                     # over half of AFil.b, on the 5 nm grid

METAL_KEEPOUTS = [
    (26, 0, 1.0, False),                 # MxFil.d, filler to TRANS
    (160, 0, 0.0, False),                # NoMetFiller
]

LAYERS = [
    # Activ:filler is over no cell, so it only goes where the rows and macros leave room.
    FillLayer("Activ", 1, 5.0, [2.0, 2.6, 3.2, 3.6, 4.0],   # AFil.a at most 5.0 wide, AFil.b 0.42 apart
              min_width=1.0,                                # AFil.a1
              space=0.42,                                   # AFil.b
              target=0.40,                                  # AFil.g 35% global
              margin=1.5,                                   # AFil.d 1.0 plus the rows' NWell overhang
              keepouts=[
                  (1, None, 0.42, False),                   # AFil.c1, to Activ
                  (5, None, 1.1, False),                    # AFil.c, to GatPoly
                  (6, None, 1.1, False),                    # AFil.c, to Cont
                  (26, 0, 1.0, False),                      # AFil.e, to TRANS
                  (31, 0, 1.0, True),                       # AFil.d, to NWell edges
                  (32, 0, 1.0, True),                       # AFil.d, to nBuLay edges
                  (46, 21, 1.5, True),                      # AFil.i, to PWell:block edges
                  (1, 23, 0.0, False),                      # Activ:nofill
              ],
              device=True),
] + [
    FillLayer(name, layer, 5.6, [2.0, 2.6, 3.2, 3.8, 4.4, 5.0],  # MFil.a2 at most 5.0 wide, MFil.b 0.42 apart
              min_width=1.0,                                     # MFil.a1
              space=0.42,                                        # MFil.b
              target=0.42,                                       # Mn.j 35% global, MFil.h 25% a window
              margin=1.0,                                        # top wires reach into pins at the edge
              keepouts=[(layer, None, 0.42, False)] + METAL_KEEPOUTS)  # MFil.c, to drawn metal
    for name, layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
] + [
    FillLayer("TopMetal1", 126, 11.2, [5.0, 6.0, 7.0, 8.0],   # TM1Fil.a1 at most 10 wide, TM1Fil.b 3.0 apart
              min_width=5.0,                                # TM1Fil.a
              space=3.0,                                    # TM1Fil.b
              target=0.32,                                  # TM1.c 25% global
              margin=3.0,                                   # TM1Fil.c
              keepouts=[
                  (126, None, 3.0, False),                  # TM1Fil.c, to TopMetal1
                  (26, 0, 4.9, False),                      # TM1Fil.d, to TRANS
                  (160, 0, 0.0, False),                     # NoMetFiller
              ]),
]

# GatPoly is not filled, because the cells alone keep it above its 15% (GFil.g) at both levels.
# TopMetal2 is not filled either. The top's supply straps cover about 60% of its die and cross
# the partitions, where fill of their own would meet the straps.


# SHAPES NEAR A TILE
def layer_indexes(layout, number, datatype):
    indexes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if (datatype is None and info.datatype != FILLER) or info.datatype == datatype:
            indexes.append(index)
    return indexes


def shapes_in(layout, top, indexes, area, skipped):
    region = db.Region()
    if not indexes:
        return region
    iterator = db.RecursiveShapeIterator(layout, top, indexes, area, True)
    for name in skipped:
        iterator.unselect_cells(name)
    region.insert(iterator)
    return region


def drop_marked(region, marks):
    if marks.is_empty():
        return region
    return region.not_interacting(marks.polygons(1))


# FILL
def add_fill(layout, top, srams=(), partitions=(), devices=True, log=print):
    start = time.time()
    dbu = layout.dbu
    die = top.bbox()
    skipped = [name for name in list(srams) + list(partitions) if layout.cell(name) is not None]

    # SRAM outlines are kept out on the layers the SRAM draws; partitions on every layer.
    used = {}
    for name in srams:
        cell = layout.cell(name)
        if cell is None:
            continue
        used[cell.cell_index()] = {layout.get_info(index).layer for index in layout.layer_indexes()
                                   if not cell.bbox_per_layer(index).empty()}
    blocks = {layout.cell(name).cell_index() for name in partitions if layout.cell(name) is not None}
    outlines = []
    for instance in top.each_inst():
        if instance.cell_index in used or instance.cell_index in blocks:
            outlines.append((instance.cell_index, instance.bbox()))

    for spec in LAYERS:
        if spec.device and not devices:
            continue
        layer_start = time.time()
        pitch = round(spec.pitch / dbu)
        step = pitch * max(1, round(TILE / spec.pitch))
        half = round(spec.min_width / dbu / 2)
        space = round(spec.space / dbu)
        widen = round(OUTLINE_WIDEN / dbu)
        margin = round(spec.margin / dbu)
        border = round(BORDER / dbu)
        inner = die.enlarged(-margin, -margin)
        sources = [(layer_indexes(layout, number, datatype), round(distance / dbu), ring)
                   for number, datatype, distance, ring in spec.keepouts]
        drawn = layer_indexes(layout, spec.layer, 0)

        patterns = []
        for size in spec.sizes:
            side = round(size / dbu)
            offset = (pitch - side) // 2
            pattern = db.Region()
            for x in range(0, step, pitch):
                for y in range(0, step, pitch):
                    pattern.insert(db.Box(x + offset, y + offset, x + offset + side, y + offset + side))
            patterns.append(pattern)

        filler = layout.layer(spec.layer, FILLER)
        counted_total = 0
        drawn_total = 0
        fill_total = 0
        for x in range(die.left, die.right, step):
            for y in range(die.bottom, die.top, step):
                tile = db.Box(x, y, x + step, y + step) & die
                frame = tile.enlarged(border, border)

                # Tile area that counts, and where fill may go
                counted = db.Region(tile)
                allowed = db.Region(tile & inner)
                blocked = db.Region()
                for index, outline in outlines:
                    if not outline.overlaps(frame):
                        continue
                    if index in blocks or spec.layer in used[index]:
                        counted -= db.Region(outline)
                        blocked.insert(outline.enlarged(margin, margin))
                # Cell outlines step by less than the filler space where cells overhang their
                # rows, which would leave notches in the fill, so they are widened a little.
                if spec.device:
                    for instance in top.each_overlapping_inst(frame):
                        blocked.insert(instance.bbox().enlarged(widen, widen))
                if counted.is_empty():
                    continue
                existing = shapes_in(layout, top, drawn, tile, skipped) & counted
                existing_area = existing.area()
                counted_area = counted.area()
                counted_total += counted_area
                drawn_total += existing_area
                allowed -= blocked
                if allowed.is_empty():
                    continue

                # Drawn shapes, spaced
                near = allowed.sized(border)
                keep = db.Region()
                for indexes, distance, ring in sources:
                    shapes = shapes_in(layout, top, indexes, near, skipped)
                    if shapes.is_empty():
                        continue
                    if ring:
                        keep += shapes.sized(distance) - shapes.sized(-distance)
                    else:
                        keep += shapes.sized(distance)
                allowed -= keep
                allowed = allowed.sized(-half).sized(half)
                if allowed.is_empty():
                    continue

                # Sparsest pattern that meets the target
                need = spec.target * counted_area - existing_area
                fill = db.Region()
                for pattern in patterns:
                    fill = (allowed & pattern.moved(x, y)).sized(-half).sized(half)
                    fill = drop_marked(fill, fill.width_check(2 * half))
                    fill = drop_marked(fill, fill.space_check(space))
                    if fill.area() >= need:
                        break
                top.shapes(filler).insert(fill)
                fill_total += fill.area()

        area = dbu * dbu
        before = 100.0 * drawn_total / counted_total if counted_total else 0.0
        after = 100.0 * (drawn_total + fill_total) / counted_total if counted_total else 0.0
        log(f"gds: fill {spec.name} {fill_total * area:.0f} um2, density {before:.1f}% to {after:.1f}% "
            f"over the {counted_total * area:.0f} um2 clear of partitions and SRAMs, "
            f"{time.time() - layer_start:.0f} s")
    log(f"gds: fill done in {time.time() - start:.0f} s")
