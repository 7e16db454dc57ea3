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


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(*[microns(value) for value in box]))
    return cell


def layer_shapes(layer, area):
    region = db.Region()
    for datatype in (0, 2, 22):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec_touching(index, area))
    return region


# fill on Activ and GatPoly keeps clear of every cell, since no device layer may
# lie over a cell, and each tile holds a square of one and a bar of the other
# at the density that the kit's global minimums need from the space round the core
feol = fill_cell("FILL_ACTIV_GATPOLY", [((1, 22), (0, 0, 4.2, 4.4)), ((5, 22), (0, 5.0, 4.6, 7.6))])
feol_box = db.Box(0, 0, microns(5.6), microns(8.4))


def cell_outlines(area):
    outlines = db.Region()
    for instance in top.each_overlapping_inst(area):
        name = instance.cell.name
        if not name.startswith("VIA") and not name.endswith("_DEF_FILL"):
            outlines.insert(instance.bbox())
    return outlines


# metal squares, then strips along each layer's direction in the gaps between
# wires, since the 800 um windows over the lanes stay under the kit's 25 % else
keepout = db.Region(db.Box(*[microns(value) for value in keepout_box.split()]))
metal_fills = []
strip_gap = microns(metal_spacing)
for layer, name, vertical in ((8, "METAL1", False), (10, "METAL2", True), (30, "METAL3", False),
                              (50, "METAL4", True), (67, "METAL5", False)):
    large = fill_cell(f"FILL_{name}_SQUARE", [((layer, 22), (0.5, 0.5, 2.0, 2.0))])
    strip = db.Box(0, 0, microns(0.3), microns(1.0)) if vertical else db.Box(0, 0, microns(1.0), microns(0.3))
    steps = (db.Vector(strip.width() + strip_gap, 0), db.Vector(0, strip.height() + strip_gap))
    small = layout.create_cell(f"FILL_{name}_STRIP")
    small.shapes(layout.layer(layer, 22)).insert(strip)
    metal_fills.append((layer, large, small, strip, steps))

die = top.bbox()
inside = die.enlarged(-microns(fill_margin), -microns(fill_margin))
tile = microns(fill_tile)
for x in range(inside.left, inside.right, tile):
    for y in range(inside.bottom, inside.top, tile):
        area = db.Box(x, y, min(x + tile, inside.right), min(y + tile, inside.top))
        region = db.Region(area)
        blocked = cell_outlines(area.enlarged(microns(feol_spacing), microns(feol_spacing)))
        top.fill_region(region - blocked.merged().sized(microns(feol_spacing)), feol.cell_index(), feol_box, None)
        for layer, large, small, strip, steps in metal_fills:
            blocked = layer_shapes(layer, area.enlarged(microns(metal_spacing), microns(metal_spacing)))
            free = region - blocked.sized(microns(metal_spacing)) - keepout
            partly = db.Region()
            unfilled = db.Region()
            top.fill_region(free, large.cell_index(), db.Box(0, 0, microns(2.5), microns(2.5)), None, partly,
                            db.Vector(), unfilled)
            top.fill_region(partly + unfilled, small.cell_index(), strip, steps[0], steps[1], None, None, db.Vector(),
                            None)

layout.write(gds_file)
print(f"merge: {gds_file} holds {top.name} with {layout.cells()} cells")
