#!/usr/bin/env python3
"""Draw a placed or routed layout from its DEF as a PNG, one colour for each
class of cell, so that the floorplan and the cells of an engineering change can
be told apart. Wires, the power grid and fill are left out."""

import argparse
import csv
import gzip
import math
import os
import struct
import sys
import zlib
from array import array

PAD_MASTERS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_70x70")
MACRO_MASTERS = ("RM_IHPSG13_1P_",)
FILL_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")
STANDARD_MASTERS = ("sg13g2_",)
ROTATED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}

# drawing order, later classes on top
CLASSES = [
    ("pad", "pads", "grey", (150, 150, 150)),
    ("macro", "macros", "blue", (60, 115, 245)),
    ("standard", "standard cells", "light green", (125, 205, 105)),
    ("eco", "eco cells", "orange", (255, 145, 20)),
    ("spare", "spare cells", "magenta", (250, 40, 210)),
    ("used", "spares of the metal-only fixes", "yellow", (255, 235, 40)),
]
BACKGROUND = (16, 19, 24)
DIE_COLOUR = ("white", (235, 235, 235))
CORE_COLOUR = ("cyan", (70, 200, 215))
TEXT_COLOUR = (220, 220, 220)
MARGIN = 8

# eco and spare cells are far below a pixel, so they are drawn solid and spares
# are widened to this many pixels to show their clusters
SPARE_PIXELS = 3
USED_PIXELS = 7

# 5 by 7 glyphs, with two rows more for descenders
FONT = {
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... ####. #...# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
}
UNKNOWN_GLYPH = "##### #...# #...# #...# #...# #...# #####"
FONT_SCALE = 2


def fail(message):
    sys.exit(f"layout_picture.py: {message}")


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", encoding="latin-1")
        return open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        found = 0
        kind = name = None
        with open_text(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                # a MACRO or SITE line ending in ";" is a property or a reference, not a block
                block = len(words) > 1 and words[-1] != ";"
                if words[0] == "MACRO" and block:
                    kind, name = macros, words[1]
                elif words[0] == "SITE" and kind is None and block:
                    kind, name = sites, words[1]
                elif words[0] == "SIZE" and kind is not None and len(words) >= 4 and words[2] == "BY":
                    kind[name] = (float(words[1]), float(words[3]))
                    found += 1
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
        if not found:
            fail(f"{path} gives no MACRO or SITE size")
    return macros, sites


def points(words):
    numbers = [word for word in words if word not in ("(", ")", ";")]
    return [(float(numbers[index]), float(numbers[index + 1])) for index in range(0, len(numbers) - 1, 2)]


def read_def(path, names_only=False):
    layout = {"design": None, "units": 1000.0, "die": [], "rows": [], "components": []}
    names = set()
    declared = None
    section = None
    ended = False
    buffer = []

    with open_text(path) as stream:
        for line in stream:
            if not buffer:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if stripped.startswith("END "):
                    if section == "COMPONENTS" and stripped.split()[1] == "COMPONENTS":
                        ended = True
                        break
                    section = None
                    continue
            buffer.extend(line.replace(";", " ; ").split())
            if not buffer or buffer[-1] != ";":
                continue
            words, buffer = buffer, []

            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                name = words[1]
                if names_only:
                    names.add(name)
                    continue
                placed = None
                for index in range(3, len(words) - 5):
                    if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                        try:
                            placed = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
                        except ValueError:
                            fail(f"{path} places component {name} at no point")
                        break
                layout["components"].append((name, words[2], placed))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                declared = int(words[1])
            elif names_only:
                continue
            elif words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = points(words[1:])
            elif words[0] == "ROW":
                layout["rows"].append(words[1:-1])

    if not declared:
        fail(f"{path} has no COMPONENTS")
    if not ended:
        fail(f"{path} ends inside its COMPONENTS section")
    listed = len(names) if names_only else len(layout["components"])
    if listed != declared:
        fail(f"{path} declares {declared} components but lists {listed}")
    if names_only:
        return names
    if len(layout["die"]) < 2:
        fail(f"{path} has no DIEAREA")
    if not layout["rows"]:
        fail(f"{path} has no ROW, so the core area is unknown")
    return layout


def core_area(rows, sites, units):
    left = bottom = math.inf
    right = top = -math.inf
    for row in rows:
        site, x, y, orient = row[1], float(row[2]), float(row[3]), row[4]
        if site not in sites:
            fail(f"site {site} of row {row[0]} has no LEF size")
        width, height = (value * units for value in sites[site])
        if ROTATED.get(orient):
            width, height = height, width
        columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in row:
            index = row.index("DO")
            columns, lines = int(row[index + 1]), int(row[index + 3])
            if "STEP" in row:
                index = row.index("STEP")
                step_x, step_y = float(row[index + 1]), float(row[index + 2])
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (columns - 1) * step_x + width)
        top = max(top, y + (lines - 1) * step_y + height)
    return left, bottom, right, top


def classify(components, spare_prefix, base_names, used=frozenset()):
    classes = {key: [] for key, _, _, _ in CLASSES}
    fill = unplaced = 0
    unknown = set()
    for name, master, placed in components:
        if master.startswith(PAD_MASTERS):
            key = "pad"
        elif master.startswith(MACRO_MASTERS):
            key = "macro"
        elif master.startswith(FILL_MASTERS):
            fill += 1
            continue
        elif master.startswith(STANDARD_MASTERS):
            if name in used:
                key = "used"
            elif spare_prefix and name.startswith(spare_prefix):
                key = "spare"
            elif base_names is not None and name not in base_names:
                key = "eco"
            else:
                key = "standard"
        else:
            unknown.add(master)
            continue
        if placed is None:
            unplaced += 1
            continue
        classes[key].append((master, placed))
    if unknown:
        fail("no class for master " + ", ".join(sorted(unknown)))
    return classes, fill, unplaced


class Picture:
    def __init__(self, die_box, size):
        self.left, self.bottom, right, self.top = die_box
        longest = max(right - self.left, self.top - self.bottom)
        self.scale = (size - 2 * MARGIN) / longest
        self.width = int(round((right - self.left) * self.scale)) + 2 * MARGIN
        self.height = int(round((self.top - self.bottom) * self.scale)) + 2 * MARGIN
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def column(self, x):
        return MARGIN + (x - self.left) * self.scale

    def row(self, y):
        return MARGIN + (self.top - y) * self.scale

    def coverage(self, boxes, solid=False, minimum=0.0):
        cover = array("f", bytes(4 * self.width * self.height))
        for x0, y0, x1, y1 in boxes:
            left, right = self.column(x0), self.column(x1)
            top, bottom = self.row(y1), self.row(y0)
            if right - left < minimum:
                middle = (left + right) / 2
                left, right = middle - minimum / 2, middle + minimum / 2
            if bottom - top < minimum:
                middle = (top + bottom) / 2
                top, bottom = middle - minimum / 2, middle + minimum / 2
            first_column, last_column = max(int(left), 0), min(math.ceil(right), self.width)
            first_row, last_row = max(int(top), 0), min(math.ceil(bottom), self.height)
            if solid:
                weights = [1.0] * (last_column - first_column)
            else:
                weights = [min(right, column + 1) - max(left, column) for column in range(first_column, last_column)]
            for line in range(first_row, last_row):
                share = 1.0 if solid else min(bottom, line + 1) - max(top, line)
                base = line * self.width + first_column
                for offset, weight in enumerate(weights):
                    if solid:
                        cover[base + offset] = 1.0
                    else:
                        cover[base + offset] += weight * share
        return cover

    def blend(self, cover, colour):
        pixels = self.pixels
        red, green, blue = colour
        for index, amount in enumerate(cover):
            if not amount:
                continue
            if amount >= 1.0:
                pixels[3 * index:3 * index + 3] = bytes(colour)
                continue
            place = 3 * index
            pixels[place] = int(pixels[place] + (red - pixels[place]) * amount)
            pixels[place + 1] = int(pixels[place + 1] + (green - pixels[place + 1]) * amount)
            pixels[place + 2] = int(pixels[place + 2] + (blue - pixels[place + 2]) * amount)

    def dot(self, column, line, colour):
        if 0 <= column < self.width and 0 <= line < self.height:
            place = 3 * (line * self.width + column)
            self.pixels[place:place + 3] = bytes(colour)

    def line(self, start, end, colour):
        (column0, line0), (column1, line1) = start, end
        steps = max(abs(column1 - column0), abs(line1 - line0), 1)
        for step in range(steps + 1):
            self.dot(round(column0 + (column1 - column0) * step / steps),
                     round(line0 + (line1 - line0) * step / steps), colour)

    def frame(self, boxes, colour):
        for x0, y0, x1, y1 in boxes:
            self.outline([(x0, y0), (x1, y1)], colour)

    def outline(self, corners, colour):
        if len(corners) == 2:
            (x0, y0), (x1, y1) = corners
            corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        # right and top edges are drawn one pixel in, on the last covered pixel
        low_x = min(x for x, _ in corners)
        low_y = min(y for _, y in corners)
        places = [(round(self.column(x)) - (x > low_x), round(self.row(y)) - (y == low_y)) for x, y in corners]
        for index, place in enumerate(places):
            self.line(place, places[(index + 1) % len(places)], colour)


def text_width(text):
    return len(text) * 6 * FONT_SCALE


def draw_text(pixels, width, left, top, text, colour):
    for position, character in enumerate(text.lower()):
        glyph = FONT.get(character, UNKNOWN_GLYPH).split()
        origin = left + position * 6 * FONT_SCALE
        for glyph_row, bits in enumerate(glyph):
            for glyph_column, bit in enumerate(bits):
                if bit != "#":
                    continue
                for dy in range(FONT_SCALE):
                    for dx in range(FONT_SCALE):
                        column = origin + glyph_column * FONT_SCALE + dx
                        line = top + glyph_row * FONT_SCALE + dy
                        if 0 <= column < width:
                            place = 3 * (line * width + column)
                            pixels[place:place + 3] = bytes(colour)


def legend(width, captions, entries):
    line_height = 12 * FONT_SCALE
    swatch = 7 * FONT_SCALE
    gap = 4 * FONT_SCALE

    # flow the captions, then the swatches
    captions = [(text + ",", None, False) for text in captions[:-1]] + [(captions[-1], None, False)]
    lines = []
    for group in (captions, entries):
        lines.append([])
        used = MARGIN
        for label, colour, hollow in group:
            indent = swatch + gap if colour else 0
            length = indent + text_width(label) + (3 * gap if colour else text_width(" "))
            if lines[-1] and used + length > width - MARGIN:
                lines.append([])
                used = MARGIN
            lines[-1].append((label, colour, hollow, indent, length))
            used += length

    height = MARGIN + line_height * len(lines)
    pixels = bytearray(bytes(BACKGROUND) * (width * height))
    for number, line in enumerate(lines):
        top = MARGIN + number * line_height
        left = MARGIN
        for label, colour, hollow, indent, length in line:
            if colour:
                for dy in range(swatch):
                    for dx in range(swatch):
                        if not hollow or dx in (0, swatch - 1) or dy in (0, swatch - 1):
                            place = 3 * ((top + dy) * width + left + dx)
                            pixels[place:place + 3] = bytes(colour)
            draw_text(pixels, width, left + indent, top, label, TEXT_COLOUR)
            left += length
    return pixels, height


def short_name(path):
    path = os.path.abspath(path)
    return os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))


def write_png(path, width, height, pixels):
    stride = 3 * width
    raw = b"".join(b"\x00" + bytes(pixels[line * stride:(line + 1) * stride]) for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
    try:
        with open(path, "wb") as stream:
            stream.write(data)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


parser = argparse.ArgumentParser(description="Draw the cells of a placed or routed DEF as a PNG.")
parser.add_argument("--def", dest="def_file", required=True, help="layout DEF (.def or .def.gz)")
parser.add_argument("--lef", action="extend", nargs="+", required=True, help="LEF files with the cell and site sizes")
parser.add_argument("--eco-base", help="DEF before the change, whose missing instance names make the eco cells")
parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of spare cells (default spare_)")
parser.add_argument("--used", action="append", default=[],
                    help="CSV of the spares that a fix uses (column spare), drawn apart; repeatable")
parser.add_argument("--size", type=int, default=1400, help="pixels on the longer side (default 1400)")
parser.add_argument("-o", "--output", required=True, help="PNG file to write")
arguments = parser.parse_args()
if arguments.size < 100:
    fail("--size must be at least 100 pixels")

macros, sites = read_lef(arguments.lef)
layout = read_def(arguments.def_file)
units = layout["units"]
base_names = read_def(arguments.eco_base, names_only=True) if arguments.eco_base else None
used = set()
for table in arguments.used:
    with open(table, newline="") as stream:
        listed = {row["spare"] for row in csv.DictReader(stream)}
    if not listed:
        fail(f"no spare listed in {table}")
    if listed & used:
        fail(f"{len(listed & used)} spares of {table} are listed in another table too")
    used |= listed
classes, fill, unplaced = classify(layout["components"], arguments.spare_prefix, base_names, used)
if len(classes["used"]) != len(used):
    fail(f"{len(used)} spares listed in {', '.join(arguments.used)}, {len(classes['used'])} found in the layout")

missing = sorted({master for members in classes.values() for master, _ in members if master not in macros})
if missing:
    fail("no LEF size for master " + ", ".join(missing))

die = layout["die"]
die_box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
core_box = core_area(layout["rows"], sites, units)
picture = Picture(die_box, arguments.size)

for key, _, _, colour in CLASSES:
    boxes = []
    for master, (x, y, orient) in classes[key]:
        if orient not in ROTATED:
            fail(f"unknown orientation {orient} of a {master} instance")
        width, height = macros[master]
        if ROTATED[orient]:
            width, height = height, width
        boxes.append((x, y, x + width * units, y + height * units))
    if key == "spare":
        cover = picture.coverage(boxes, solid=True, minimum=SPARE_PIXELS)
    elif key == "used":
        cover = picture.coverage(boxes, solid=True, minimum=USED_PIXELS)
    else:
        cover = picture.coverage(boxes, solid=key == "eco")
    picture.blend(cover, colour)
    if key in ("pad", "macro"):
        picture.frame(boxes, tuple(value * 3 // 5 for value in colour))

picture.outline(die, DIE_COLOUR[1])
picture.outline([core_box[:2], core_box[2:]], CORE_COLOUR[1])

# legend strip
counts = {key: len(members) for key, members in classes.items()}
entries = [(f"{label} {counts[key]}", colour, False) for key, label, _, colour in CLASSES
           if key != "used" or used]
entries.append(("die", DIE_COLOUR[1], True))
entries.append(("core rows", CORE_COLOUR[1], True))
microns = 1 / (picture.scale * units)
captions = [
    f"{layout['design'] or ''} {short_name(arguments.def_file)}".strip(),
    "die {:g} x {:g} um".format((die_box[2] - die_box[0]) / units, (die_box[3] - die_box[1]) / units),
    f"{microns:.2f} um a pixel",
]
if arguments.eco_base:
    captions.append("eco cells are not in " + short_name(arguments.eco_base))
legend_pixels, legend_height = legend(picture.width, captions, entries)
write_png(arguments.output, picture.width, picture.height + legend_height, picture.pixels + legend_pixels)

for key, label, colour_name, _ in CLASSES:
    print(f"{label:<15} {counts[key]:>7}  {colour_name}")
print(f"{'fill and decap':<15} {fill:>7}  not drawn")
if unplaced:
    print(f"{'unplaced':<15} {unplaced:>7}  not drawn")
print(f"{'die outline':<15} {'':>7}  {DIE_COLOUR[0]}")
print(f"{'core rows':<15} {'':>7}  {CORE_COLOUR[0]}")
print(f"picture: {arguments.output} ({picture.width} x {picture.height + legend_height} pixels)")
