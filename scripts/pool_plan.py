#!/usr/bin/env python3
"""Plan the spare pool of a new layout on its global placement: clusters within reach of every cell,
their cells on free sites whose pins the supply grid leaves open, and the tie nets of their inputs."""

import argparse
import collections
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_fix  # noqa: E402
import spare_plan  # noqa: E402

# spare flops take the clock tree and the core's reset, so only these inputs are tied
FLOP_TIED = ["D", "SCD", "SCE"]
FLOP_MASTER = "sg13g2_sdfrbp_1"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"pool plan: {message}")


def unescape(name):
    return name.replace("\\", "")


def tied_inputs(master):
    return FLOP_TIED if master == FLOP_MASTER else spare_plan.INPUTS[master]


def read_layout(path):
    layout = {"rows": [], "components": [], "hard": [], "soft": [], "dbu": None}
    bins = {"Metal2": collections.defaultdict(list)}
    for section, text in spare_plan.sections(path):
        if section == "header":
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["dbu"] = int(words[3])
            elif words[0] == "-" and "PLACEMENT" in words and "RECT" in words:
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["soft" if "SOFT" in words else "hard"].append(values[-4:])
            elif words[0] == "ROW":
                layout["rows"].append({"y": int(words[4]), "x": int(words[3]), "orient": words[5],
                                       "count": int(words[7]), "step": int(words[11])})
        elif section == "COMPONENTS":
            for match in COMPONENT.finditer(text):
                name, master, rest = match.groups()
                placed = PLACEMENT.search(rest)
                if placed:
                    layout["components"].append((unescape(name), master, int(placed.group(2)),
                                                 int(placed.group(3)), placed.group(1)))
        elif section == "SPECIALNETS":
            spare_plan.route_shapes(text, bins, ("Metal2",), spare_fix.via_layers, 10000,
                                    {"Metal1": 160, "Metal2": 200})
    if layout["dbu"] is None or not layout["rows"] or not layout["components"]:
        fail(f"{path} lacks units, rows or components")
    layout["supply_metal2"] = bins["Metal2"]
    return layout


def greedy_cover(points, spots, radius, penalty, step=5.0):
    """Spots whose L1 balls cover the points, taken one at a time where the ball holds the most points
    still uncovered. A ball is a square of half-side radius in u = x + y and v = x - y, so each count is a
    sum over a box of a histogram of the points, read from its prefix sums."""
    point_uv = numpy.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
    spot_uv = numpy.stack([spots[:, 0] + spots[:, 1], spots[:, 0] - spots[:, 1]], axis=1)
    origin = numpy.minimum(point_uv.min(axis=0), spot_uv.min(axis=0)) - radius - step
    size = (numpy.maximum(point_uv.max(axis=0), spot_uv.max(axis=0)) + radius + step - origin) // step + 2
    cells = ((point_uv - origin) // step).astype(int)
    # a point counts as covered only where its whole grid cell lies inside the ball
    low = numpy.floor((spot_uv - radius - origin) / step).astype(int) + 1
    high = numpy.floor((spot_uv + radius - origin) / step).astype(int) - 1
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        grid = numpy.zeros((int(size[0]) + 1, int(size[1]) + 1))
        numpy.add.at(grid, (cells[uncovered, 0] + 1, cells[uncovered, 1] + 1), 1)
        total = grid.cumsum(axis=0).cumsum(axis=1)
        count = (total[high[:, 0] + 1, high[:, 1] + 1] - total[low[:, 0], high[:, 1] + 1]
                 - total[high[:, 0] + 1, low[:, 1]] + total[low[:, 0], low[:, 1]])
        best = int(numpy.argmax(count - penalty))
        if count[best] <= 0:
            best = int(numpy.argmax(count))
            if count[best] <= 0:
                raise ValueError("points left that no spot covers")
        chosen.append(best)
        uncovered &= numpy.abs(point_uv - spot_uv[best]).max(axis=1) > radius
    return chosen


def drop_redundant(point_uv, centres, radius):
    """Centres less those whose every point another centre covers too, the last first."""
    inside = numpy.array([numpy.abs(point_uv - centre).max(axis=1) <= radius for centre in centres])
    count = inside.sum(axis=0)
    kept = list(range(len(centres)))
    for index in reversed(range(len(centres))):
        if (count[inside[index]] >= 2).all():
            count -= inside[index]
            kept.remove(index)
    return [centres[index] for index in kept]


def nearest_distance(points, centres):
    centres = numpy.array(centres, dtype=float)
    result = numpy.empty(len(points))
    for start in range(0, len(points), 5000):
        part = points[start:start + 5000]
        result[start:start + 5000] = numpy.abs(part[:, None, :] - centres[None, :, :]).sum(axis=2).min(axis=1)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the global placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=250.0, help="largest distance of a cell to its cluster in um")
    parser.add_argument("--margin", type=float, default=8.0,
                        help="um kept from the reach for the cells that legalization, the tree and repair move or add")
    parser.add_argument("--row-step", type=int, default=1, help="every this many rows count as cells to reach")
    parser.add_argument("--channel-penalty", type=float, default=50.0,
                        help="cells that a spot in a decoder channel must cover more than one outside to be taken")
    parser.add_argument("--extra", action="append",
                        help="PREFIX:COUNT, clusters added at the centres of the cells under PREFIX")
    parser.add_argument("--state", action="append",
                        help="PATTERN, state registers of logic likely to change, whose clusters take more spare flops")
    parser.add_argument("--state-flops", type=int, default=14,
                        help="spare flops that the clusters within reach of each group of state registers hold")
    parser.add_argument("-o", "--out", required=True, help="plan, tab-separated")
    args = parser.parse_args()
    if args.extra is None:
        args.extra = []
    if args.state is None:
        args.state = [r"u_core\.u_out_framer\.state\[", r"u_core\.u_burst_sched\.(slot|region|entry)_state\["]

    sizes = spare_plan.read_lef_sizes(args.lef)
    pin_boxes = spare_plan.read_lef_pins(args.lef)
    for label, master, count in spare_plan.MIX:
        if master not in sizes or master not in pin_boxes:
            fail(f"no LEF size or pins for {master}")
    layout = read_layout(args.def_file)
    dbu = layout["dbu"]
    rows = sorted(layout["rows"], key=lambda row: (row["y"], row["x"]))
    site = rows[0]["step"]
    height = round(sizes[spare_plan.TIE_LOW_MASTER][1] * dbu)
    if any(name.startswith("spare_") for name, *rest in layout["components"]):
        fail("the layout already holds spare cells")

    cells = []
    fixed = []
    for name, master, x, y, status in layout["components"]:
        if master in sizes and sizes[master][1] * dbu == height and master.startswith("sg13g2_"):
            width = round(sizes[master][0] * dbu)
            cells.append((name, (x + width / 2) / dbu, (y + height / 2) / dbu))
            if status in ("FIXED", "FIRM"):
                fixed.append((y, x, x + width))
    if not cells:
        fail("no placed standard cells")
    # The clock tree, repair and the tester ports' delay chains add cells later, in rows that may be empty
    # now (the far ends of the decoder channels, the core's edges), so the rows count as well, every 10 um
    # along every row. With every fourth row, the three rows below a macro's edge at the core's east side
    # were passed over, and a repair cell placed there lay 255 um from its cluster.
    row_ys = sorted({row["y"] for row in rows})[::args.row_step]
    row_points = [((row["x"] + index * site) / dbu, (row["y"] + height / 2) / dbu)
                  for row in rows if row["y"] in row_ys
                  for index in list(range(0, row["count"], round(10.0 * dbu / site))) + [row["count"] - 1]]
    points = numpy.array([(x, y) for name, x, y in cells] + row_points, dtype=float)

    def in_boxes(boxes, x, y):
        return any(x0 <= x * dbu < x1 and y0 <= y * dbu < y1 for x0, y0, x1, y1 in boxes)

    # sites free of fixed cells, by row, as intervals of site indexes
    occupied = collections.defaultdict(list)
    for y, x0, x1 in fixed:
        occupied[y].append((x0, x1))
    free = []
    for row in rows:
        intervals = [[0, row["count"]]]
        for x0, x1 in occupied.get(row["y"], []):
            first = (x0 - row["x"]) // site
            last = -(-(x1 - row["x"]) // site)
            intervals = [part for low, high in intervals
                         for part in ([low, min(high, first)], [max(low, last), high]) if part[1] > part[0]]
        free.append(intervals)

    # candidate centres: the middle of every free stretch of 40 sites, outside hard blockages
    spots = []
    for index, row in enumerate(rows):
        centre_y = (row["y"] + height / 2) / dbu
        for low, high in free[index]:
            for start in range(low, high - 40, 20):
                x = (row["x"] + (start + 20) * site) / dbu
                if not in_boxes(layout["hard"], x, centre_y):
                    spots.append((x, centre_y, in_boxes(layout["soft"], x, centre_y)))
    spots = numpy.array(spots, dtype=float)
    spot_xy = spots[:, :2]
    spot_uv = numpy.stack([spot_xy[:, 0] + spot_xy[:, 1], spot_xy[:, 0] - spot_xy[:, 1]], axis=1)
    in_channel = spots[:, 2] > 0

    # Clusters cover the cells with L1 balls, squares in u and v. A lattice of touching squares is tried
    # at several offsets, each square that holds cells goes to the spot that covers them best (outside
    # the decoder channels where one serves), and the cells that are left get a greedy cover of their own.
    radius = args.reach - args.margin
    point_uv = numpy.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
    best_targets = None
    for offset_u in numpy.linspace(0, 2 * radius, 6, endpoint=False):
        for offset_v in numpy.linspace(0, 2 * radius, 6, endpoint=False):
            keys = numpy.floor((point_uv - (offset_u, offset_v)) / (2 * radius)).astype(int)
            chosen = []
            for key in {tuple(key) for key in keys}:
                members = point_uv[(keys[:, 0] == key[0]) & (keys[:, 1] == key[1])]
                u_low, v_low = members.min(axis=0)
                u_high, v_high = members.max(axis=0)
                overshoot = numpy.maximum.reduce([u_high - radius - spot_uv[:, 0], spot_uv[:, 0] - u_low - radius,
                                                  v_high - radius - spot_uv[:, 1], spot_uv[:, 1] - v_low - radius,
                                                  numpy.zeros(len(spot_uv))])
                middle = numpy.abs(spot_uv - ((u_low + u_high) / 2, (v_low + v_high) / 2)).sum(axis=1)
                chosen.append(int(numpy.lexsort((middle, in_channel, overshoot))[0]))
            left = numpy.ones(len(points), dtype=bool)
            for index in chosen:
                left &= numpy.abs(point_uv - spot_uv[index]).max(axis=1) > radius
            if left.any():
                try:
                    chosen += greedy_cover(points[left], spot_xy, radius, args.channel_penalty * in_channel)
                except ValueError as error:
                    fail(str(error))
            targets = drop_redundant(point_uv, [spot_uv[index] for index in chosen], radius)
            targets = [((u + v) / 2, (u - v) / 2) for u, v in targets]
            if best_targets is None or len(targets) < len(best_targets):
                best_targets = targets
    targets = best_targets
    kinds = ["cover"] * len(targets)

    def nearest_spot(point):
        distance = numpy.abs(spot_xy - point).sum(axis=1) + 1000.0 * in_channel
        return tuple(spot_xy[int(distance.argmin())])

    # clusters at the centres of the cells under a prefix, where asked
    for item in args.extra:
        prefix, count = item.rsplit(":", 1)
        members = numpy.array([(x, y) for name, x, y in cells if name.startswith(prefix + ".")], dtype=float)
        if len(members) < int(count):
            fail(f"too few cells under {prefix}")
        centres = members[numpy.linspace(0, len(members) - 1, int(count)).astype(int)]
        for iteration in range(50):
            nearest = numpy.abs(members[:, None, :] - centres[None, :, :]).sum(axis=2).argmin(axis=1)
            centres = numpy.array([numpy.median(members[nearest == k], axis=0) for k in range(len(centres))])
        for centre in centres:
            targets.append(nearest_spot(centre))
            kinds.append("extra " + prefix)

    # Spare flops: two a cluster, and more in the clusters that reach every register of a group of state
    # registers, nearest first, until those hold the asked number. A group that no cluster reaches gets
    # a cluster of its own at its centre.
    state_groups = []
    for pattern in args.state:
        members = numpy.array([(x, y) for name, x, y in cells if re.match(pattern, name)], dtype=float)
        if len(members) == 0:
            fail(f"no state register matches {pattern}")
        state_groups.append((pattern, members))

    def farthest(members):
        return numpy.abs(numpy.array(targets)[:, None, :] - members[None, :, :]).sum(axis=2).max(axis=1)

    for pattern, members in state_groups:
        if farthest(members).min() > args.reach - args.margin:
            targets.append(nearest_spot(numpy.median(members, axis=0)))
            kinds.append("state " + pattern)
    flops = [2] * len(targets)
    for pattern, members in state_groups:
        distance = farthest(members)
        near = [int(index) for index in numpy.argsort(distance) if distance[index] <= args.reach - args.margin]
        if not near:
            fail(f"no cluster within reach of every state register {pattern}")
        turn = 0
        while sum(flops[index] for index in near) < args.state_flops:
            flops[near[turn % min(2, len(near))]] += 1
            turn += 1

    # cell sites: near the centre, off other spares, with every pin under a Metal2 track that the supply
    # grid leaves open, and outside the decoder channels unless the centre lies in one
    taken = collections.defaultdict(list)
    track = spare_fix.TRACK
    reach = spare_fix.VIA_REACH

    def supply_hits(box):
        for bx in range(box[0] // 10000, box[2] // 10000 + 1):
            for by in range(box[1] // 10000, box[3] // 10000 + 1):
                for shape in layout["supply_metal2"].get((bx, by), ()):
                    if shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]:
                        return True
        return False

    def pins_open(master, x, y, orient):
        for pin, (x0, y0, x1, y1) in pin_boxes[master].items():
            x0, y0, x1, y1 = (round(value * dbu) for value in (x0, y0, x1, y1))
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            x0, x1, y0, y1 = x0 + x, x1 + x, y0 + y, y1 + y
            tracks = list(range(-(-(x0 + 150) // track) * track, x1 - 150 + 1, track)) + [(x0 + x1) // 2]
            if all(supply_hits((column - reach, y0 - 150, column + reach, y1 + 150)) for column in tracks):
                return False
        return True

    # four sites between spares, so that a tie via on one spare's pin stays off the tracks of its neighbour's
    gap = 4 * site

    def place(master, target, channel_ok):
        width = round(sizes[master][0] * dbu)
        best = None
        for index, row in enumerate(rows):
            centre_y = (row["y"] + height / 2) / dbu
            if abs(centre_y - target[1]) > 40:
                continue
            ideal = round((target[0] * dbu - row["x"] - width / 2) / site)
            for low, high in free[index]:
                for start in range(max(low, ideal - 160), min(high - width // site, ideal + 160) + 1):
                    x = row["x"] + start * site
                    centre_x = (x + width / 2) / dbu
                    score = abs(centre_x - target[0]) + abs(centre_y - target[1])
                    if best is not None and score >= best[0]:
                        continue
                    if in_boxes(layout["hard"], centre_x, centre_y):
                        continue
                    if not channel_ok and in_boxes(layout["soft"], centre_x, centre_y):
                        continue
                    if any(x < end + gap and x + width + gap > begin for begin, end in taken[row["y"]]):
                        continue
                    if not pins_open(master, x, row["y"], row["orient"]):
                        continue
                    best = (score, x, row["y"], row["orient"], centre_x, centre_y)
        if best is None:
            fail(f"no free site for {master} near {target}")
        taken[best[2]].append((best[1], best[1] + width))
        return best[1:]

    plan_cells, plan_pins, clusters = [], [], []
    for number, (target, kind) in enumerate(zip(targets, kinds)):
        cluster = f"spare_c{number:02d}"
        channel_ok = in_boxes(layout["soft"], *target)
        mix = [(label, master, flops[number] if master == FLOP_MASTER else count)
               for label, master, count in spare_plan.MIX]
        logic = []
        for label, master, count in sorted(mix, key=lambda item: -sizes[item[1]][0]):
            for copy in range(count):
                logic.append((f"{cluster}_{label}_{copy}", master, place(master, target, channel_ok)))
        # the tied inputs of one cell share a tie net, since a pin shape can reach over its neighbour's
        loads = {"low": [], "high": []}
        for name, master, spot in logic:
            side = "high" if master in spare_plan.TIE_HIGH else "low"
            loads[side].append([(name, pin, spot[3], spot[4]) for pin in tied_inputs(master)])
            if master == FLOP_MASTER:
                plan_pins.append((name, "CLK", "@clock"))
                plan_pins.append((name, "RESET_B", "@reset"))
        ties = []
        for side, master, letter in (("low", spare_plan.TIE_LOW_MASTER, "lo"), ("high", spare_plan.TIE_HIGH_MASTER, "hi")):
            ordered = sorted(loads[side], key=lambda pins: (round(pins[0][3] * dbu / height), pins[0][2]))
            target_size = math.ceil(sum(len(pins) for pins in ordered) / math.ceil(
                sum(len(pins) for pins in ordered) / spare_plan.TIE_FANOUT))
            groups = [[]]
            for pins in ordered:
                if groups[-1] and (len(groups[-1]) + len(pins) > spare_plan.TIE_FANOUT or len(groups[-1]) >= target_size):
                    groups.append([])
                groups[-1].extend(pins)
            for group_index, group in enumerate(groups):
                centre = (sum(load[2] for load in group) / len(group), sum(load[3] for load in group) / len(group))
                name = f"{cluster}_tie{letter}_{group_index}"
                ties.append((name, master, place(master, centre, True)))
                net = f"{cluster}_{letter}{group_index}"
                plan_pins.append((name, "L_LO" if side == "low" else "L_HI", net))
                plan_pins.extend((load[0], load[1], net) for load in group)
        members = logic + ties
        for name, master, spot in members:
            plan_cells.append((name, master, spot[0], spot[1], spot[2], cluster))
        centre = (sum(spot[3] for name, master, spot in members) / len(members),
                  sum(spot[4] for name, master, spot in members) / len(members))
        clusters.append((cluster, kind, centre, len(members), flops[number]))

    worst = nearest_distance(points, [cluster[2] for cluster in clusters]).max()
    with open(args.out, "w") as out:
        for cluster, kind, centre, count, flop_count in clusters:
            out.write(f"cluster\t{cluster}\t{kind}\t{centre[0]:.2f}\t{centre[1]:.2f}\t{count}\t{flop_count}\n")
        for name, master, x, y, orient, cluster in plan_cells:
            out.write(f"cell\t{name}\t{master}\t{x}\t{y}\t{orient}\t{cluster}\n")
        for name, pin, net in plan_pins:
            out.write(f"pin\t{name}\t{pin}\t{net}\n")
    tie_nets = len({net for name, pin, net in plan_pins if not net.startswith("@")})
    share = 100.0 * len(plan_cells) / len(cells)
    print(f"pool plan: {len(clusters)} clusters ({dict(collections.Counter(kind.split()[0] for kind in kinds))}), "
          f"{len(plan_cells)} cells, {share:.2f}% of {len(cells)} placed cells, {tie_nets} tie nets, "
          f"worst reach {worst:.1f} um (planned {radius:.0f} um)")
    for pattern, members in state_groups:
        near = [cluster for cluster in clusters
                if numpy.abs(members - cluster[2]).sum(axis=1).max() <= args.reach - args.margin]
        print(f"pool plan: {len(members)} state registers {pattern}: {sum(cluster[4] for cluster in near)} "
              f"spare flops in {', '.join(f'{cluster[0]} ({cluster[4]})' for cluster in near)}")
    for master, count in sorted(collections.Counter(cell[1] for cell in plan_cells).items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
