#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
DATATYPES = (0, 22)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/tofino/6_final.gds")
parser.add_argument("--top", help="top cell, if the file has several")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top) if arguments.top else layout.top_cell()


def units(microns):
    return int(round(microns / layout.dbu))


# drawn metal and fill alike, since fill beside a wide line is a neighbour too
metal = db.Region()
for datatype in DATATYPES:
    index = layout.find_layer(TOPMETAL2, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()

# the parts of lines wider than 5 um, as the kit's rule takes them
half = units(WIDE / 2)
wide = metal.sized(-half).sized(half)

# the run must be longer than 50 um, so the projection limit is 1 nm over it;
# shielding stays off, because a wide line's own wide part would otherwise hide
# a wide neighbour, which is how the kit's deck misses one
faults = metal.separation_check(wide, units(SPACE), min_projection=units(RUN) + 1, shielded=False)

print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wider than {WIDE:g} um, "
      f"{faults.count()} closer than {SPACE:g} um over more than {RUN:g} um")
for number, pair in enumerate(faults.each()):
    if number == 10:
        print(f"... and {faults.count() - 10} more")
        break
    first, second = pair.first, pair.second
    gap = pair.distance() * layout.dbu
    print(f"  {gap:.2f} um apart between ({first.p1.x * layout.dbu:.2f}, {first.p1.y * layout.dbu:.2f}) and "
          f"({second.p1.x * layout.dbu:.2f}, {second.p1.y * layout.dbu:.2f})")
if faults.count() > 0:
    sys.exit(f"TopMetal2 spacing fails in {arguments.gds}")
print(f"TopMetal2 spacing holds in {arguments.gds}")
