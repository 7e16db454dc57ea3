#!/usr/bin/env python3
"""Place the spare cell clusters of a finished layout in the sites that its filler cells hold.

Writes a plan for the spare stage of the layout flow: one line per spare cell with its master, place
and cluster, and one line per tied input with its tie net."""

import argparse
import collections
import math

import numpy
import re
import sys

# the mix of one cluster, as derived in Physical design, section Spare cells: (kind, master, count)
MIX = [
    ("sdfrbp", "sg13g2_sdfrbp_1", 2),
    ("inv", "sg13g2_inv_1", 1),
    ("invx4", "sg13g2_inv_4", 1),
    ("buf", "sg13g2_buf_1", 1),
    ("bufx2", "sg13g2_buf_2", 1),
    ("nand2", "sg13g2_nand2_1", 1),
    ("nor2", "sg13g2_nor2_1", 1),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 2),
    ("a22oi", "sg13g2_a22oi_1", 2),
    ("xor2", "sg13g2_xor2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("dly", "sg13g2_dlygate4sd3_1", 1),
]
INPUTS = {
    "sg13g2_sdfrbp_1": ["CLK", "D", "SCD", "SCE", "RESET_B"],
    "sg13g2_inv_1": ["A"],
    "sg13g2_inv_4": ["A"],
    "sg13g2_buf_1": ["A"],
    "sg13g2_buf_2": ["A"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_and2_1": ["A", "B"],
    "sg13g2_or2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_a22oi_1": ["A1", "A2", "B1", "B2"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_xnor2_1": ["A", "B"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_dlygate4sd3_1": ["A"],
}
# inputs of these gates go to the tie-high cell, all others to tie-low cells
TIE_HIGH = {"sg13g2_nand2_1", "sg13g2_and2_1", "sg13g2_a21oi_1"}
TIE_LOW_MASTER = "sg13g2_tielo"
TIE_HIGH_MASTER = "sg13g2_tiehi"
TIE_FANOUT = 8

FILLER = re.compile(r"sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"spare plan: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Bounding box of each signal pin's Metal1 shapes, by master."""
    pins = collections.defaultdict(dict)
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "Metal1":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                old = pins[master].get(pin)
                if old:
                    x0, y0, x1, y1 = min(x0, old[0]), min(y0, old[1]), max(x1, old[2]), max(y1, old[3])
                pins[master][pin] = (x0, y0, x1, y1)
    return pins


def sections(path):
    """Yield (section name, text) for the DEF sections that the plan reads, and header lines."""
    wanted = {"COMPONENTS", "NETS", "SPECIALNETS"}
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if current is None:
                words = line.split()
                if words and words[0] in wanted:
                    current = words[0]
                    lines = []
                elif words:
                    yield "header", line
                continue
            if line.startswith("END " + current):
                yield current, "".join(lines)
                current = None
                continue
            lines.append(line)


def route_shapes(text, bins, layers, via_layers, bin_size, width_of):
    """Shapes of routed wiring on the layers of interest, into bins by layer."""
    count = 0
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        width = None
        if index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        points = []
        via = None
        rect = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if rect is not None:
                    rect = [int(value) for value in values]
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
            elif word == "RECT":
                rect = []
                index += 1
            elif word in ("+", ";", "MASK", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE"):
                index += 1
            elif word.startswith("-") or word in ("USE", "SIGNAL", "CLOCK", "POWER", "GROUND"):
                break
            else:
                via = word
                index += 1
        boxes = []
        if rect and points:
            x, y = points[-1]
            boxes.append((layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        elif len(points) >= 2:
            half = (width if width else width_of.get(layer, 200)) // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if via and points:
            x, y = points[-1]
            for via_layer, (half_x, half_y) in via_layers(via):
                boxes.append((via_layer, x - half_x, y - half_y, x + half_x, y + half_y))
        for box in boxes:
            if box[0] not in layers:
                continue
            count += 1
            for bx in range(box[1] // bin_size, box[3] // bin_size + 1):
                for by in range(box[2] // bin_size, box[4] // bin_size + 1):
                    bins[box[0]][(bx, by)].append(box[1:])
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the release")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", type=float, default=20.0, help="room in um to move a cluster onto free sites")
    parser.add_argument("--margin", type=float, default=8.0, help="allowance in um for the clusters' spread")
    parser.add_argument("--reach", type=float, default=250.0, help="largest distance of a cell to its cluster in um")
    parser.add_argument("--extra", action="append",
                        help="PREFIX:COUNT, clusters added at the centres of the cells under PREFIX")
    parser.add_argument("-o", "--out", required=True, help="plan, tab-separated")
    args = parser.parse_args()
    if args.extra is None:
        args.extra = ["u_core.u_out_framer:2", "u_core.u_burst_sched:1", "u_core.u_ctrl_regs:1"]

    sizes = read_lef_sizes(args.lef)
    pin_boxes = read_lef_pins(args.lef)
    for kind, master, count in MIX:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    for master in (TIE_LOW_MASTER, TIE_HIGH_MASTER):
        if master not in sizes:
            fail(f"no LEF size for {master}")

    dbu = None
    blockages = []
    rows = []
    components = []
    bin_size = 10000
    layers = ("Metal1", "Metal2")
    bins = {layer: collections.defaultdict(list) for layer in layers}
    width_of = {"Metal1": 160, "Metal2": 200}

    def via_layers(name):
        # enclosures as drawn by the via definitions of the technology, rounded up
        lower = name.lower()
        match = re.match(r"via([12])_\d_(\d+)_(\d+)_", lower)
        if match:
            return [("Metal2", (int(match.group(2)) // 2, int(match.group(3)) // 2))]
        if lower.startswith("via1"):
            return [("Metal1", (150, 150)), ("Metal2", (150, 150))]
        if lower.startswith("via2"):
            return [("Metal2", (150, 150))]
        return []

    shape_count = {"NETS": 0, "SPECIALNETS": 0}
    for section, text in sections(args.def_file):
        if section == "header":
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "-" and "PLACEMENT" in words and "RECT" in words:
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                blockages.append(values[-4:])
            elif words[0] == "ROW":
                rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
        elif section == "COMPONENTS":
            for match in COMPONENT.finditer(text):
                name, master, rest = match.groups()
                placed = PLACEMENT.search(rest)
                if placed:
                    components.append((name, master, int(placed.group(2)), int(placed.group(3)), placed.group(4)))
        elif section == "NETS":
            shape_count["NETS"] = route_shapes(text, bins, layers, via_layers, bin_size, width_of)
        elif section == "SPECIALNETS":
            # the rails are Metal1 in the row boundaries, which no cell pin reaches; only Metal2 counts
            shape_count["SPECIALNETS"] = route_shapes(text, bins, ("Metal2",), via_layers, bin_size, width_of)
    if dbu is None or not rows or not components:
        fail("the DEF lacks units, rows or components")
    if shape_count["NETS"] == 0:
        fail("the DEF has no routed wires on Metal1 or Metal2")
    if any(component[0].startswith("spare_") for component in components):
        fail("the layout already holds spare cells")

    site = rows[0]["step"]
    height = round(sizes[TIE_LOW_MASTER][1] * dbu)

    # free sites: those under filler cells, per row as sorted site intervals
    row_at = {}
    for index, row in enumerate(rows):
        row_at.setdefault(row["y"], []).append(index)
    free = [[] for row in rows]
    cells = []
    for name, master, x, y, orient in components:
        if FILLER.match(master):
            candidates = row_at.get(y, [])
            width = round(sizes[master][0] * dbu)
            for index in candidates:
                row = rows[index]
                if row["x"] <= x < row["x"] + row["count"] * row["step"]:
                    first = (x - row["x"]) // site
                    free[index].append([first, first + width // site])
                    break
            else:
                fail(f"filler {name} lies in no row")
        elif master.startswith("sg13g2_") and master in sizes and sizes[master][1] < 10 \
                and not master.startswith("sg13g2_IOPad"):
            width, tall = sizes[master]
            cells.append((name, x / dbu + width / 2, y / dbu + tall / 2))
    for intervals in free:
        intervals.sort()
        merged = []
        for first, last in intervals:
            if merged and merged[-1][1] == first:
                merged[-1][1] = last
            else:
                merged.append([first, last])
        intervals[:] = merged
    # soft blockages keep the channels between the decoder's macros for their buses, so spares go there
    # only where no free site outside serves
    def in_channel(x, y):
        return any(x0 <= x * dbu < x1 and y0 <= y * dbu < y1 for x0, y0, x1, y1 in blockages)

    points = sorted({(round(x / 5) * 5, round(y / 5) * 5) for name, x, y in cells})

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Cluster targets cover the cells with L1 balls, which are squares in the coordinates u = x + y and
    # v = x - y. Strips of u are covered along v by a sweep, and the offset of the strips with the fewest
    # balls is taken.
    radius = args.reach - args.margin
    cover = radius - args.slack
    rotated = numpy.array([(x + y, x - y) for x, y in points], dtype=float)
    order = numpy.argsort(rotated[:, 0])
    rotated = rotated[order]
    best = None
    for step in range(16):
        start = rotated[0, 0] - step * 2 * cover / 16
        chosen = []
        low = start
        while low <= rotated[-1, 0]:
            strip = rotated[(rotated[:, 0] >= low) & (rotated[:, 0] < low + 2 * cover)]
            low += 2 * cover
            if len(strip) == 0:
                continue
            strip = strip[numpy.argsort(strip[:, 1])]
            index = 0
            while index < len(strip):
                end = numpy.searchsorted(strip[:, 1], strip[index, 1] + 2 * cover, side="right")
                group = strip[index:end]
                u = (group[:, 0].min() + group[:, 0].max()) / 2
                v = (group[:, 1].min() + group[:, 1].max()) / 2
                chosen.append((group[:, 0].min(), group[:, 0].max(), group[:, 1].min(), group[:, 1].max()))
                index = end
        if best is None or len(chosen) < len(best):
            best = chosen

    # each target moves to the nearest free sites, and cells left out of reach get a cluster of their own
    def nearest_free(target):
        found = None
        for index, row in enumerate(rows):
            centre_y = row["y"] / dbu + height / dbu / 2
            if abs(centre_y - target[1]) > (found[0] if found else 200):
                continue
            for first, last in free[index]:
                if last - first < 40:
                    continue
                low = row["x"] / dbu + first * site / dbu
                high = row["x"] / dbu + last * site / dbu
                x = min(max(target[0], low), high)
                score = abs(x - target[0]) + abs(centre_y - target[1])
                if found is None or score < found[0]:
                    found = (score, (x, centre_y))
        if found is None:
            fail(f"no free sites near {target}")
        return found[1]

    all_points = numpy.array(points, dtype=float)

    def reach_of(locations, chosen):
        grid = numpy.array(chosen, dtype=float)
        return numpy.abs(locations[:, None, :] - grid[None, :, :]).sum(axis=2).min(axis=1)

    # free spots with room for a cluster's cells nearby, in the rotated coordinates
    spots = []
    for index, row in enumerate(rows):
        centre_y = (row["y"] + height / 2) / dbu
        for first, last in free[index]:
            if last - first < 10:
                continue
            low = (row["x"] + first * site) / dbu
            high = (row["x"] + last * site) / dbu
            for x in numpy.arange(low + 2, high - 2, 4.0):
                spots.append((x + centre_y, x - centre_y, in_channel(x, centre_y)))
    spots = numpy.array(spots)
    channel = spots[:, 2]
    spots = spots[:, :2]

    # each ball's centre goes to the free spot nearest the middle of the places that still cover its cells
    margin = args.margin
    targets = []
    for u_low, u_high, v_low, v_high in best:
        # overshoot of the farthest cell of the ball past the radius, for each spot
        overshoot = numpy.maximum.reduce([u_high - radius - spots[:, 0], spots[:, 0] - u_low - radius,
                                          v_high - radius - spots[:, 1], spots[:, 1] - v_low - radius,
                                          numpy.zeros(len(spots))])
        middle = numpy.abs(spots - ((u_low + u_high) / 2, (v_low + v_high) / 2)).sum(axis=1)
        u, v = spots[numpy.lexsort((middle, channel, overshoot))[0]]
        targets.append(((u + v) / 2, (u - v) / 2))
    kinds = ["cover"] * len(targets)
    while True:
        far = all_points[reach_of(all_points, targets) > args.reach - margin]
        if len(far) == 0:
            break
        # the free spot that brings the most of them within reach
        candidates = spots[::3]
        outside = channel[::3] == 0
        covered = numpy.zeros(len(candidates), dtype=int)
        for chunk in range(0, len(far), 500):
            part = far[chunk:chunk + 500]
            part = numpy.stack([part[:, 0] + part[:, 1], part[:, 0] - part[:, 1]], axis=1)
            covered += (numpy.abs(candidates[:, None, :] - part[None, :, :]).max(axis=2) <= radius).sum(axis=1)
        u, v = candidates[numpy.lexsort((~outside, -covered))[0]]
        targets.append(((u + v) / 2, (u - v) / 2))
        kinds.append("reach")

    # drop clusters whose cells are all within reach of another
    changed = True
    while changed:
        changed = False
        for index in range(len(targets)):
            others = targets[:index] + targets[index + 1:]
            if reach_of(all_points, others).max() <= args.reach - margin:
                del targets[index]
                del kinds[index]
                changed = True
                break

    # extra clusters at the centres of gravity of the logic most likely to change, by k-means over its cells
    for item in args.extra:
        prefix, count = item.rsplit(":", 1)
        members = numpy.array([(x, y) for name, x, y in cells if name.startswith(prefix)], dtype=float)
        if len(members) < int(count):
            fail(f"too few cells under {prefix}")
        centres = members[numpy.linspace(0, len(members) - 1, int(count)).astype(int)]
        for iteration in range(50):
            nearest = numpy.abs(members[:, None, :] - centres[None, :, :]).sum(axis=2).argmin(axis=1)
            centres = numpy.array([numpy.median(members[nearest == k], axis=0) for k in range(len(centres))])
        for centre in centres:
            targets.append(nearest_free(tuple(centre)))
            kinds.append("extra " + prefix)

    # obstacles: release wires on Metal1 rule a site out, and those on Metal2 weigh against it
    def hits(layer, box):
        seen = set()
        count = 0
        for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                for shape in bins[layer].get((bx, by), ()):
                    if shape in seen:
                        continue
                    if shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]:
                        seen.add(shape)
                        count += 1
        return count

    spacing = 200
    track = 480
    connected = dict(INPUTS)
    connected[TIE_LOW_MASTER] = ["L_LO"]
    connected[TIE_HIGH_MASTER] = ["L_HI"]
    base_window = 80.0

    def place(master, target, avoid_metal2=True, window_scale=1):
        window = base_window * window_scale
        width = round(sizes[master][0] * dbu) // site
        best_place = None
        for index, row in enumerate(rows):
            centre_y = (row["y"] + height / 2) / dbu
            if abs(centre_y - target[1]) > window / 2:
                continue
            for interval in free[index]:
                first, last = interval
                if last - first < width:
                    continue
                low = row["x"] / dbu + first * site / dbu
                high = row["x"] / dbu + last * site / dbu
                if high < target[0] - window or low > target[0] + window:
                    continue
                ideal = round((target[0] * dbu - row["x"] - width * site / 2) / site)
                starts = range(max(first, ideal - 60), min(last - width, ideal + 60) + 1)
                for start in starts:
                    x = row["x"] + start * site
                    centre_x = (x + width * site / 2) / dbu
                    score = abs(centre_x - target[0]) + abs(centre_y - target[1])
                    if best_place is not None and score >= best_place[0]:
                        continue
                    box = (x - spacing, row["y"] + 220, x + width * site + spacing, row["y"] + height - 220)
                    if hits("Metal1", box):
                        continue
                    # A pin needs one Metal2 track over it, or its middle, with no release wire on Metal2
                    # within a via's reach, or the router has no way in.
                    blocked = False
                    for pin in connected[master]:
                        x0, y0, x1, y1 = (round(value * dbu) for value in pin_boxes[master][pin])
                        if row["orient"] == "FS":
                            y0, y1 = height - y1, height - y0
                        x0 += x
                        x1 += x
                        y0 += row["y"]
                        y1 += row["y"]
                        tracks = list(range(-(-(x0 + 150) // track) * track, x1 - 150 + 1, track)) + [(x0 + x1) // 2]
                        if all(hits("Metal2", (via - 360, y0 - 150, via + 360, y1 + 150)) for via in tracks):
                            blocked = True
                            break
                    if blocked:
                        continue
                    metal2 = hits("Metal2", (x, row["y"], x + width * site, row["y"] + height))
                    score += 4.0 * metal2 if avoid_metal2 else 0
                    score += 40.0 if in_channel(centre_x, centre_y) else 0
                    if best_place is None or score < best_place[0]:
                        best_place = (score, index, interval, start, x, centre_x, centre_y)
        if best_place is None:
            return None if window_scale >= 4 else place(master, target, avoid_metal2, window_scale * 2)
        score, index, interval, start, x, centre_x, centre_y = best_place
        first, last = interval
        free[index].remove(interval)
        if start > first:
            free[index].append([first, start])
        if start + width < last:
            free[index].append([start + width, last])
        free[index].sort()
        return (x, rows[index]["y"], rows[index]["orient"], centre_x, centre_y)

    plan_cells = []
    plan_pins = []
    clusters = []
    for number, (target, kind) in enumerate(zip(targets, kinds)):
        cluster = f"spare_c{number:02d}"
        logic = []
        for label, master, count in sorted(MIX, key=lambda item: -sizes[item[1]][0]):
            for copy in range(count):
                name = f"{cluster}_{label}_{copy}"
                spot = place(master, target)
                if spot is None:
                    fail(f"no free sites for {name} within {4 * base_window} um of {target}")
                logic.append((name, master, spot))
        loads = {"low": [], "high": []}
        for name, master, spot in logic:
            side = "high" if master in TIE_HIGH else "low"
            for pin in INPUTS[master]:
                loads[side].append((name, pin, spot[3], spot[4]))
        ties = []
        for side, master, letter in (("low", TIE_LOW_MASTER, "lo"), ("high", TIE_HIGH_MASTER, "hi")):
            group_count = math.ceil(len(loads[side]) / TIE_FANOUT)
            ordered = sorted(loads[side], key=lambda load: (round(load[3] * dbu / height), load[2]))
            size = math.ceil(len(ordered) / group_count)
            for group_index in range(group_count):
                group = ordered[group_index * size:(group_index + 1) * size]
                centre = (sum(load[2] for load in group) / len(group), sum(load[3] for load in group) / len(group))
                name = f"{cluster}_tie{letter}_{group_index}"
                spot = place(master, centre)
                if spot is None:
                    fail(f"no free sites for {name}")
                ties.append((name, master, spot))
                net = f"{cluster}_{letter}{group_index}"
                plan_pins.append((name, "L_LO" if side == "low" else "L_HI", net))
                for load in group:
                    plan_pins.append((load[0], load[1], net))
        members = logic + ties
        for name, master, spot in members:
            plan_cells.append((name, master, spot[0], spot[1], spot[2], cluster))
        centre = (sum(spot[3] for name, master, spot in members) / len(members),
                  sum(spot[4] for name, master, spot in members) / len(members))
        clusters.append((cluster, kind, target, centre, len(members)))

    # reach of the clusters as placed
    exact = numpy.array([(x, y) for name, x, y in cells], dtype=float)
    worst = reach_of(exact, [cluster[3] for cluster in clusters]).max()
    with open(args.out, "w") as out:
        for cluster, kind, target, centre, count in clusters:
            out.write(f"cluster\t{cluster}\t{kind}\t{centre[0]:.2f}\t{centre[1]:.2f}\t{count}\n")
        for name, master, x, y, orient, cluster in plan_cells:
            out.write(f"cell\t{name}\t{master}\t{x}\t{y}\t{orient}\t{cluster}\n")
        for name, pin, net in plan_pins:
            out.write(f"pin\t{name}\t{pin}\t{net}\n")
    nets = len({net for name, pin, net in plan_pins})
    mix = collections.Counter(master for name, master, x, y, orient, cluster in plan_cells)
    print(f"spare plan: {len(clusters)} clusters ({collections.Counter(c[1] for c in clusters)}), "
          f"{len(plan_cells)} cells, {nets} tie nets, {len(plan_pins)} tie pins, worst reach {worst:.1f} um "
          f"over {len(cells)} placed cells")
    for master, count in sorted(mix.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
