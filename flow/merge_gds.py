import sys

import klayout.db as db

layout = db.Layout()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.macro_layout_files = cell_gds.split()
config.read_lef_with_def = False
options.lefdef_config = config
layout.read(def_file, options)

# the cell libraries leave their unused cells as extra top cells
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

children = [layout.cell(index) for index in top.each_child_cell()]
empty = sorted(cell.name for cell in children if cell.is_empty())
if empty:
    print(f"merge: no layout for {', '.join(empty)}")
    sys.exit(1)


def microns(value):
    return int(round(float(value) / layout.dbu))


grid = microns(0.005)

# the seal ring goes in before the fill, so that every fill layer keeps clear
# of it and of its stepped corners
layout.read(seal_file)
seal_top = layout.cell("sealring_top")
seal = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 4:
        seal += db.Region(seal_top.begin_shapes_rec(index))
seal.merge()
for instance in list(seal_top.each_inst()):
    top.insert(instance.cell_inst)
layout.delete_cell(seal_top.cell_index())
if seal.is_empty():
    print(f"merge: no seal ring in {seal_file}")
    sys.exit(1)


# fill is placed in a scratch layout and copied in at the end, because every
# change to the chip's own layout makes its next query rebuild the trees of
# the whole top cell
scratch = db.Layout()
scratch.dbu = layout.dbu
holder = scratch.create_cell("FILL_TILE")
chip_cells = {}


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    copy = scratch.create_cell(name)
    for (layer, datatype), values in shapes:
        box = db.Box(*[microns(value) for value in values])
        cell.shapes(layout.layer(layer, datatype)).insert(box)
        copy.shapes(scratch.layer(layer, datatype)).insert(box)
    chip_cells[copy.cell_index()] = cell.cell_index()
    return copy


def layer_shapes(layer, area):
    region = db.Region()
    for datatype in (0, 2, 22):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec_touching(index, area))
    return region


def cell_outlines(area):
    outlines = db.Region()
    for instance in top.each_overlapping_inst(area):
        name = instance.cell.name
        if not name.startswith("VIA") and not name.endswith("_DEF_FILL") and name != "sealring":
            outlines.insert(instance.bbox())
    return outlines


# klayout picks the best origin for each polygon, which can fall between grid
# points, so the region is shrunk by one grid step and every fill instance is
# then rounded onto the 5 nm grid
fill_instances = []


def place_fill(region, cell, box, margin, layer=None):
    holder.clear_insts()
    partly = db.Region()
    unfilled = db.Region()
    holder.fill_region(region.sized(margin - grid), cell.cell_index(), box, db.Vector(box.width(), 0),
                       db.Vector(0, box.height()), None, partly, db.Vector(), unfilled)
    arrays = [instance.cell_inst for instance in holder.each_inst()]
    holder.clear_insts()
    count = 0
    for array in arrays:
        shift = array.trans.disp
        array.trans = db.Trans(db.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid))
        holder.insert(array)
        array.cell_index = chip_cells[array.cell_index]
        fill_instances.append(array)
        count += array.size()
    shapes = db.Region() if layer is None else db.Region(holder.begin_shapes_rec(scratch.layer(layer, 22))).merged()
    return count, shapes, (partly + unfilled).sized(-margin) & region


# fill on Activ and GatPoly keeps clear of every cell, since no device layer may
# lie over a cell, and each tile holds a square of one and a bar of the other
# at the density that the kit's global minimums need from the space round the core
feol = fill_cell("FILL_ACTIV_GATPOLY", [((1, 22), (0, 0, 4.2, 4.4)), ((5, 22), (0, 5.0, 4.6, 7.6))])
feol_box = db.Box(0, 0, microns(5.6), microns(8.4))
feol_seal = seal.sized(microns(feol_spacing))

# metal fill starts with squares and goes on with ever shorter bars along the
# layer's direction in the gaps between wires until the tile reaches the target,
# which keeps the 800 um windows over the lanes above the kit's 25 % and the
# whole die under its 60 %
metal_patterns = [(2.0, 2.0, 0.6), (1.0, 3.0, metal_spacing), (1.0, 2.0, metal_spacing),
                  (1.0, 1.0, metal_spacing), (1.0, 1.0, metal_spacing)]
metal_fills = []
for layer, name, vertical in ((8, "METAL1", False), (10, "METAL2", True), (30, "METAL3", False),
                              (50, "METAL4", True), (67, "METAL5", False)):
    patterns = []
    for width, length, gap in metal_patterns:
        size = f"{width:g}X{length:g}".replace(".", "P")
        shape = (0, 0, width, length) if vertical else (0, 0, length, width)
        cell = scratch.cell(f"FILL_{name}_{size}") or fill_cell(f"FILL_{name}_{size}", [((layer, 22), shape)])
        margin = microns(float(gap) / 2)
        patterns.append((cell, cell.bbox().enlarged(margin, margin), margin))
    metal_fills.append((layer, patterns))

# no metal fill in the process monitor's keep-out and in the exit zones of the bond pads
keepout = db.Region(db.Box(*[microns(value) for value in keepout_box.split()]))
dfpad = layout.find_layer(41, 0)
keepout += db.Region(top.begin_shapes_rec(dfpad)).sized(microns(pad_spacing))
keepout.merge()

die = top.bbox()
inside = die.enlarged(-microns(fill_margin), -microns(fill_margin))
tile = microns(fill_tile)
spacing = microns(metal_spacing)
band = microns(1.0)
target = float(fill_density)
tile_edges = {layer: db.Region() for layer, _ in metal_fills}
counts = {}
for x in range(inside.left, inside.right, tile):
    for y in range(inside.bottom, inside.top, tile):
        area = db.Box(x, y, min(x + tile, inside.right), min(y + tile, inside.top))
        region = db.Region(area)
        blocked = cell_outlines(area.enlarged(microns(feol_spacing), microns(feol_spacing)))
        free = region - blocked.merged().sized(microns(feol_spacing)) - feol_seal
        placed, _, _ = place_fill(free, feol, feol_box, 0)
        counts[feol.name] = counts.get(feol.name, 0) + placed

        # fill of the tiles done before counts as metal at their edges
        near = area.enlarged(spacing, spacing)
        edge = region - region.sized(-band)
        for layer, patterns in metal_fills:
            blocked = layer_shapes(layer, near) + (tile_edges[layer] & db.Region(near))
            density = (blocked & region).area() / region.area()
            free = region - blocked.sized(spacing) - keepout
            for cell, box, margin in patterns:
                if density >= target or free.is_empty():
                    break
                placed, shapes, free = place_fill(free, cell, box, margin, layer)
                density += shapes.area() / region.area()
                tile_edges[layer] += shapes.interacting(edge)
                counts[cell.name] = counts.get(cell.name, 0) + placed

for array in fill_instances:
    top.insert(array)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
for name, count in sorted(counts.items()):
    print(f"merge: {count} of {name}")
layout.write(gds_file)
print(f"merge: {gds_file} holds {top.name} with {layout.cells()} cells")
