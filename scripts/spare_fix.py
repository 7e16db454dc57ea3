#!/usr/bin/env python3
"""Map the gates of a metal-only fix onto the spare pool of a final layout."""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

KIND_OF_NAME = re.compile(r"^(spare_c\d+)_([a-z0-9]+)_(\d+)$")
CONSTANTS = {"0": "lo", "1": "hi"}
OUTPUT_PIN = {"sdfrbp": "Q", "mux2": "X", "dly": "X", "xor2": "X", "xnor2": "Y", "invx4": "Y", "a22oi": "Y",
              "bufx2": "X", "and2": "X", "or2": "X", "a21oi": "Y", "o21ai": "Y", "buf": "X", "nand2": "Y",
              "nor2": "Y", "inv": "Y"}
DRIVER_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class FixError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_fix(path):
    gates, moves = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].rstrip()
            if not line.strip():
                continue
            fields = line.split()
            if fields[0] == "gate" and len(fields) >= 5:
                pins = {}
                near = None
                for item in fields[4:]:
                    pin, _, net = item.partition("=")
                    if not net:
                        raise FixError(f"{path}:{number}: pin without a net: {item}")
                    if pin == "near":
                        near = net
                    else:
                        pins[pin] = net
                gates.append({"name": fields[1], "kind": fields[2], "output": fields[3], "pins": pins,
                              "near": near, "line": number})
            elif fields[0] == "move" and len(fields) == 4:
                moves.append({"inst": fields[1], "pin": fields[2], "net": fields[3], "line": number})
            else:
                raise FixError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not gates:
        raise FixError(f"{path}: no gate")
    outputs = [gate["output"] for gate in gates]
    if len(set(outputs)) != len(outputs):
        raise FixError(f"{path}: two gates drive one net")
    return gates, moves


def read_plan(path):
    clusters, spares, ties = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cluster":
                clusters[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "cell":
                spares[fields[1]] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                     "orient": fields[5], "cluster": fields[6], "pins": {}}
            elif fields[0] == "pin":
                name, pin, net = fields[1:4]
                if pin in ("L_LO", "L_HI"):
                    ties.setdefault(net, {"driver": name, "loads": []})
                else:
                    spares[name]["pins"][pin] = net
                    ties.setdefault(net, {"driver": None, "loads": []})["loads"].append((name, pin))
    return clusters, spares, ties


def read_layout(path, wanted_nets, wanted_cells):
    """Places of the wanted cells, the pins of the wanted nets and the places of the cells on them."""
    places, nets = {}, {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                start = NET_START.match(line)
                if start:
                    name = unescape(start.group(1))
                    current = name if name in wanted_nets else None
                    if current is not None:
                        nets[current] = []
                if current is not None:
                    body = line.split("+", 1)[0] if not start else line[start.end():].split("+", 1)[0]
                    for cell, pin in CONNECTION.findall(body):
                        nets[current].append((unescape(cell), pin))
                    if "+" in line or line.rstrip().endswith(";"):
                        current = None
    missing = sorted(set(wanted_nets) - set(nets))
    if missing:
        raise FixError("nets not in the layout: " + ", ".join(missing))
    missing = sorted(set(wanted_cells) - set(places))
    if missing:
        raise FixError("cells not in the layout: " + ", ".join(missing))
    return places, nets


def kind_of(name):
    match = KIND_OF_NAME.match(name)
    return (match.group(1), match.group(2)) if match else (None, None)


TRACK = 480
VIA_REACH = 360
METAL1_SPACING = 200


def via_layers(name):
    lower = name.lower()
    match = re.match(r"via([12])_\d_(\d+)_(\d+)_", lower)
    if match:
        return [("Metal2", (int(match.group(2)) // 2, int(match.group(3)) // 2))]
    if lower.startswith("via1"):
        return [("Metal1", (150, 150)), ("Metal2", (150, 150))]
    if lower.startswith("via2"):
        return [("Metal2", (150, 150))]
    return []


def spare_pin_boxes(spares, lef_pins, height):
    boxes = {}
    for name, spare in spares.items():
        for pin, (x0, y0, x1, y1) in lef_pins.get(spare["master"], {}).items():
            x0, y0, x1, y1 = (round(value * 1000) for value in (x0, y0, x1, y1))
            if spare["orient"] == "FS":
                y0, y1 = height - y1, height - y0
            boxes[(name, pin)] = (spare["x"] + x0, spare["y"] + y0, spare["x"] + x1, spare["y"] + y1)
    return boxes


def pin_access(def_path, pin_boxes, bin_size=10000):
    """Spare pins that a wire of another net shuts in, as the spare plan judges an input pin: no Metal2
    track over the pin (or its middle) free of other Metal2 within a via's reach, or other Metal1 beside it."""
    wanted = set()
    for x0, y0, x1, y1 in pin_boxes.values():
        for bx in range((x0 - 1000) // bin_size, (x1 + 1000) // bin_size + 1):
            for by in range((y0 - 1000) // bin_size, (y1 + 1000) // bin_size + 1):
                wanted.add((bx, by))
    shapes = {"Metal1": {}, "Metal2": {}}
    width_of = {"Metal1": 160, "Metal2": 200}
    for section, text in spare_plan.sections(def_path):
        if section not in ("NETS", "SPECIALNETS"):
            continue
        for statement in re.split(r"(?m)^\s*-\s+", text)[1:]:
            net = unescape(statement.split(None, 1)[0])
            bins = {"Metal1": collections.defaultdict(list), "Metal2": collections.defaultdict(list)}
            layers = ("Metal1", "Metal2") if section == "NETS" else ("Metal2",)
            spare_plan.route_shapes(statement, bins, layers, via_layers, bin_size, width_of)
            for layer, layer_bins in bins.items():
                for key, boxes in layer_bins.items():
                    if key in wanted:
                        shapes[layer].setdefault(key, []).extend((net, box) for box in boxes)

    def others(layer, box, own):
        for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                for net, shape in shapes[layer].get((bx, by), ()):
                    if net not in own and shape[0] < box[2] and shape[2] > box[0] and \
                            shape[1] < box[3] and shape[3] > box[1]:
                        return net
        return None

    def shut_by(key, own):
        x0, y0, x1, y1 = pin_boxes[key]
        blocker = others("Metal1", (x0 - METAL1_SPACING, y0, x1 + METAL1_SPACING, y1), own)
        if blocker:
            return blocker
        tracks = list(range(-(-(x0 + 150) // TRACK) * TRACK, x1 - 150 + 1, TRACK)) + [(x0 + x1) // 2]
        blockers = [others("Metal2", (track - VIA_REACH, y0 - 150, track + VIA_REACH, y1 + 150), own)
                    for track in tracks]
        return blockers[0] if all(blockers) else None

    return shut_by


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fix", help="gates and pin moves of the fix")
    parser.add_argument("--plan", required=True, help="plan of the spare pool")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that holds the pool")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the pin shapes")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    parser.add_argument("--max-fanout", type=int, default=8, help="fanout limit of the cells' Liberty")
    parser.add_argument("-o", "--out", required=True, help="connections for the layout stage")
    parser.add_argument("--table", help="CSV of the spares used")
    parser.add_argument("--rst", help="RST list-table of the spares used")
    parser.add_argument("--source", default="", help="layout named in the generated table")
    parser.add_argument("--pool", metavar="CSV",
                        help="write the logic spares of each cluster and kind: in the plan, taken by an earlier fix, "
                             "with a pin shut in, and free")
    parser.add_argument("--show-near", action="append", default=[], metavar="CELL",
                        help="list the nearest reachable spare of each kind to CELL")
    parser.add_argument("--verilog", nargs=2, metavar=("IN", "OUT"),
                        help="also apply the connections to the release netlist IN, into OUT")
    args = parser.parse_args()

    try:
        gates, moves = read_fix(args.fix)
        clusters, spares, ties = read_plan(args.plan)
        gate_outputs = {gate["output"] for gate in gates}
        release_nets = set()
        for gate in gates:
            release_nets.update(net for net in gate["pins"].values()
                                if net not in gate_outputs and net not in CONSTANTS)
        release_nets.update(move["net"] for move in moves if move["net"] not in gate_outputs)
        moved_cells = {move["inst"] for move in moves} | {gate["near"] for gate in gates if gate["near"]}
        places, nets = read_layout(args.def_file, release_nets, moved_cells | set(spares))
        for gate in gates:
            if gate["kind"] not in OUTPUT_PIN:
                raise FixError(f"gate {gate['name']}: no spare of kind {gate['kind']}")
        for move in moves:
            if move["net"] not in gate_outputs and move["net"] not in release_nets:
                raise FixError(f"move of {move['inst']}/{move['pin']}: {move['net']} is driven by no gate")

        # the old nets of the moved pins, from the layout
        wanted = {(move["inst"], move["pin"]) for move in moves}
        old_nets = find_pin_nets(args.def_file, wanted)

        # the ends of each gate: drivers of its inputs, the moved loads of its output, and the spares of
        # the fix's gates that it joins, once they have a place
        drivers = {}
        for net in release_nets:
            cells = [cell for cell, pin in nets[net] if pin in DRIVER_PINS and cell in places]
            if len(cells) != 1:
                raise FixError(f"net {net} has {len(cells)} drivers in the layout")
            drivers[net] = places[cells[0]][1:]
        by_output = {gate["output"]: gate for gate in gates}

        def ends(gate, used):
            points = []
            for net in gate["pins"].values():
                if net in drivers:
                    points.append(drivers[net])
                elif net in by_output and by_output[net]["name"] in used:
                    spare = spares[used[by_output[net]["name"]]]
                    points.append((spare["x"], spare["y"]))
            for move in moves:
                if move["net"] == gate["output"]:
                    points.append(places[move["inst"]][1:])
            for other in gates:
                if gate["output"] in other["pins"].values() and other["name"] in used:
                    spare = spares[used[other["name"]]]
                    points.append((spare["x"], spare["y"]))
            return points

        # spares that an earlier fix of this layout took: a net on the output pin, or an input pin off the tie
        # net of the plan; and the loads that each tie net has in the layout
        wanted_pins = {(name, pin) for name, spare in spares.items() for pin in spare["pins"]}
        wanted_pins |= {(name, OUTPUT_PIN[kind_of(name)[1]]) for name in spares if kind_of(name)[1] in OUTPUT_PIN}
        layout_nets = find_pin_nets(args.def_file, wanted_pins)
        prior = set()
        for name, spare in spares.items():
            kind = kind_of(name)[1]
            if kind in OUTPUT_PIN and layout_nets.get((name, OUTPUT_PIN[kind])) is not None:
                prior.add(name)
            elif any(layout_nets.get((name, pin)) != net for pin, net in spare["pins"].items()):
                prior.add(name)
        tie_loads = {net: count - 1 for net, count in pin_counts(args.def_file, set(ties)).items()}

        # a spare whose pins another net's wire shuts in gives the router no way in
        kinds = {gate["kind"] for gate in gates}
        kind_spares = {name: spare for name, spare in spares.items()
                       if kind_of(name)[1] in kinds or ((args.show_near or args.pool) and kind_of(name)[1] in OUTPUT_PIN)}
        sizes = spare_plan.read_lef_sizes(args.lef)
        height = round(sizes[next(iter(kind_spares.values()))["master"]][1] * 1000)
        pin_boxes = spare_pin_boxes(kind_spares, spare_plan.read_lef_pins(args.lef), height)
        shut_by = pin_access(args.def_file, pin_boxes)
        shut = {}

        def reachable_any(name, kind):
            if name in prior:
                return False
            own = set(spares[name]["pins"].values())
            for pin in list(spares[name]["pins"]) + [OUTPUT_PIN[kind]]:
                if (name, pin) not in pin_boxes or shut_by((name, pin), own):
                    return False
            return True

        def reachable(name, gate):
            if name in prior:
                return False
            own = set(spares[name]["pins"].values()) | set(gate["pins"].values()) | {gate["output"]}
            pins = list(spares[name]["pins"]) + [OUTPUT_PIN[gate["kind"]]]
            for pin in pins:
                if (name, pin) not in pin_boxes:
                    raise FixError(f"no LEF shape for {name}/{pin}")
                blocker = shut_by((name, pin), own)
                if blocker:
                    shut[name] = f"{pin} under {blocker}"
                    return False
            return True

        if args.pool:
            counts = {}
            for name in sorted(spares):
                cluster, kind = kind_of(name)
                if kind not in OUTPUT_PIN:
                    continue
                row = counts.setdefault((cluster, kind), [0, 0, 0, 0])
                row[0] += 1
                if name in prior:
                    row[1] += 1
                elif not reachable_any(name, kind):
                    row[2] += 1
                else:
                    row[3] += 1
            with open(args.pool, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["cluster", "kind", "plan", "taken", "shut", "free"])
                for (cluster, kind), row in sorted(counts.items()):
                    writer.writerow([cluster, kind] + row)
            total = [sum(row[i] for row in counts.values()) for i in range(4)]
            print(f"spare fix: pool of {total[0]} spares but ties: {total[1]} taken by an earlier fix, {total[2]} with a pin "
                  f"shut in, {total[3]} free")

        for cell in args.show_near:
            if cell not in places:
                places.update(read_layout(args.def_file, set(), {cell})[0])
            x, y = places[cell][1:]
            for kind in sorted({kind_of(name)[1] for name in spares} - {"tielo", "tiehi"}):
                probe = {"pins": {}, "output": "", "kind": kind}
                options = sorted((abs(spares[name]["x"] - x) + abs(spares[name]["y"] - y), name)
                                 for name in spares if kind_of(name)[1] == kind and kind in OUTPUT_PIN and
                                 reachable_any(name, kind))
                listing = ", ".join(f"{name} {distance / args.units:.0f} um" for distance, name in options[:3])
                print(f"spare fix: near {cell}: {kind}: {listing}")

        # Gates joined by the fix's own nets form a group, which one cluster carries where a cluster holds
        # a reachable spare of each of its kinds: the one nearest to the group's release ends. Otherwise
        # each gate takes the free spare of its kind nearest to its ends, in two passes so that the second
        # sees where the gates that each one joins stand.
        group_of = {gate["name"]: gate["name"] for gate in gates}

        def root(name):
            while group_of[name] != name:
                name = group_of[name]
            return name

        for gate in gates:
            for other in gates:
                if other["output"] in gate["pins"].values():
                    group_of[root(gate["name"])] = root(other["name"])
        groups = {}
        for gate in gates:
            groups.setdefault(root(gate["name"]), []).append(gate)

        # a gate that names a cell to stand near takes the nearest reachable spare of its kind to it
        used = {}
        for gate in gates:
            if gate["near"]:
                x, y = places[gate["near"]][1:]
                candidates = [name for name in sorted(spares) if kind_of(name)[1] == gate["kind"] and
                              name not in used.values() and reachable(name, gate)]
                if not candidates:
                    raise FixError(f"gate {gate['name']}: no free spare of kind {gate['kind']}")
                used[gate["name"]] = min(candidates, key=lambda name: abs(spares[name]["x"] - x) +
                                         abs(spares[name]["y"] - y))
        for members in groups.values():
            if any(gate["name"] in used for gate in members):
                continue
            points = [point for gate in members for point in ends(gate, {})]
            best = None
            for cluster in sorted(clusters):
                choice = {}
                for gate in members:
                    options = [name for name in sorted(spares) if spares[name]["cluster"] == cluster and
                               kind_of(name)[1] == gate["kind"] and name not in choice.values() and
                               name not in used.values() and reachable(name, gate)]
                    if not options:
                        break
                    choice[gate["name"]] = options[0]
                if len(choice) < len(members):
                    continue
                cx, cy = clusters[cluster]
                cost = sum(abs(x / args.units - cx) + abs(y / args.units - cy) for x, y in points)
                if best is None or cost < best[0]:
                    best = (cost, choice)
            if best is not None:
                used.update(best[1])
        loose = [gate for gate in gates if gate["name"] not in used]
        for _ in range(2):
            for gate in loose:
                used.pop(gate["name"], None)
                points = ends(gate, used)
                taken_spares = set(used.values())
                candidates = [name for name in sorted(spares) if kind_of(name)[1] == gate["kind"] and
                              name not in taken_spares and reachable(name, gate)]
                if not candidates:
                    raise FixError(f"gate {gate['name']}: no free spare of kind {gate['kind']}")
                def distance(name):
                    spare = spares[name]
                    return sum(abs(spare["x"] - x) + abs(spare["y"] - y) for x, y in points)
                used[gate["name"]] = min(candidates, key=distance)

        lines = []
        released, taken = [], []
        changed_nets = {}
        for gate in gates:
            spare = used[gate["name"]]
            spare_pins = spares[spare]["pins"]
            if set(gate["pins"]) != set(spare_pins):
                raise FixError(f"gate {gate['name']}: pins {sorted(gate['pins'])} do not match {spare} "
                               f"({sorted(spare_pins)})")
            for pin in sorted(spare_pins):
                tie = spare_pins[pin]
                target = gate["pins"][pin]
                if target in CONSTANTS:
                    if tie.split("_")[-1].startswith(CONSTANTS[target]):
                        continue
                    target = take_slot(ties, spares[spare]["cluster"], CONSTANTS[target], spare, pin, tie_loads,
                                       args.max_fanout)
                    taken.append((spare, pin, target))
                    changed_nets[target] = "tie net, slot taken"
                released.append((spare, pin, tie))
                changed_nets.setdefault(tie, "tie net, slot released")
                lines.append(("disconnect", spare, pin, tie))
                lines.append(("connect", spare, pin, target))
                if target in release_nets:
                    changed_nets[target] = "release net, spare input added"
            lines.append(("create", gate["output"]))
            lines.append(("connect", spare, OUTPUT_PIN[kind_of(spare)[1]], gate["output"]))
            changed_nets[gate["output"]] = "new"
        for move in moves:
            old = old_nets.get((move["inst"], move["pin"]))
            if old is None:
                raise FixError(f"move of {move['inst']}/{move['pin']}: the pin has no net in the layout")
            lines.append(("disconnect", move["inst"], move["pin"], old))
            lines.append(("connect", move["inst"], move["pin"], move["net"]))
            changed_nets[old] = "release net, load moved away"
            if move["net"] in release_nets:
                changed_nets[move["net"]] = "release net, load moved in"

        # no release net may end with more loads than the cells' fanout limit
        load_change = {}
        for fields in lines:
            if fields[0] in ("connect", "disconnect") and fields[3] in release_nets | set(old_nets.values()):
                load_change[fields[3]] = load_change.get(fields[3], 0) + (1 if fields[0] == "connect" else -1)
        counts = pin_counts(args.def_file, set(load_change))
        for net, change in sorted(load_change.items()):
            loads = counts.get(net, 0) - 1 + change
            if loads > args.max_fanout:
                raise FixError(f"net {net} would drive {loads} loads, more than {args.max_fanout}")

        # creates first, so that a connection never names a net that is still to come
        lines.sort(key=lambda fields: fields[0] != "create")
        with open(args.out, "w") as out:
            out.write(f"# written by scripts/spare_fix.py from {args.fix} and {os.path.basename(args.plan)}\n")
            for fields in lines:
                out.write("\t".join(fields) + "\n")
            for net in sorted(changed_nets):
                out.write(f"net\t{net}\t{changed_nets[net]}\n")

        if args.verilog:
            apply_to_netlist(args.verilog[0], args.verilog[1], lines)

        if args.table or args.rst:
            write_tables(args, gates, used, spares, released, taken)
    except (FixError, OSError) as error:
        print(f"spare fix: FAIL: {error}")
        return 1

    kinds = {}
    for reason in changed_nets.values():
        kinds[reason] = kinds.get(reason, 0) + 1
    clusters_used = sorted({spares[name]["cluster"] for name in used.values()})
    print(f"spare fix: {len(gates)} gates on spares of {', '.join(clusters_used)}, {len(moves)} release pins moved, "
          f"{len(released)} tie slots released, {len(taken)} taken")
    print(f"spare fix: {len(changed_nets)} nets with changed pins: " +
          ", ".join(f"{count} {reason}" for reason, count in sorted(kinds.items())))
    print(f"spare fix: {len(prior)} spares taken by an earlier fix left out")
    print(f"spare fix: {len(shut)} spares of the fix's kinds passed over with a pin shut in")
    for name in sorted(shut):
        print(f"spare fix: passed over {name}: {shut[name]}")
    for gate in gates:
        spare = spares[used[gate["name"]]]
        print(f"spare fix: {gate['name']} {gate['kind']} on {used[gate['name']]} at "
              f"({spare['x'] / args.units:.2f}, {spare['y'] / args.units:.2f})" +
              (f", near {gate['near']}" if gate["near"] else ""))
    return 0


def take_slot(ties, cluster, level, spare, pin, loads, limit):
    """The first tie net of the level in the cluster with a load below the limit, which it then takes."""
    for net in sorted(ties):
        if net.startswith(cluster + "_" + level) and loads.get(net, 0) < limit:
            loads[net] = loads.get(net, 0) + 1
            return net
    raise FixError(f"no tie net of level {level} in {cluster} with a free slot for {spare}/{pin}")


def pin_counts(path, wanted):
    counts = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = NET_START.match(line)
            body = line
            if start:
                name = unescape(start.group(1))
                current = name if name in wanted else None
                body = line[start.end():]
            if current is None:
                continue
            counts[current] = counts.get(current, 0) + len(CONNECTION.findall(body.split("+", 1)[0]))
            if "+" in body:
                current = None
    return counts


def find_pin_nets(path, wanted):
    found = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = NET_START.match(line)
            body = line
            if start:
                current = unescape(start.group(1))
                body = line[start.end():]
            body = body.split("+", 1)[0]
            for cell, pin in CONNECTION.findall(body):
                key = (unescape(cell), pin)
                if key in wanted:
                    found[key] = current
    return found


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else "\\" + net + " "


def apply_to_netlist(source, target, lines):
    """The fix's connections, made in the text of a netlist, for a check of its function before layout."""
    with open(source) as handle:
        text = handle.read()
    created = [fields[1] for fields in lines if fields[0] == "create"]
    wanted = {}
    for fields in lines:
        if fields[0] == "connect":
            wanted.setdefault(fields[1], {})[fields[2]] = fields[3]
    done = set()

    def rewrite(match):
        name = match.group(2).strip().lstrip("\\")
        if name not in wanted:
            return match.group(0)
        body = match.group(3)
        for pin, net in wanted[name].items():
            body, count = re.subn(r"\.%s\((?:\\\S+ |[^()]*?)\)" % re.escape(pin),
                                  lambda _: f".{pin}({verilog_name(net)})", body)
            if count == 0:
                body = re.sub(r"\)\s*\)\s*;$", lambda _: f"),\n    .{pin}({verilog_name(net)}));", body)
            elif count != 1:
                raise FixError(f"pin {pin} of {name} found {count} times in {source}")
        done.add(name)
        return match.group(1) + match.group(2) + body

    text = re.sub(r"(?m)^(\s*\w+\s+)(\\\S+ |\w+ )(\s*\(.*?\);)", rewrite, text, flags=re.S)
    missing = sorted(set(wanted) - done)
    if missing:
        raise FixError(f"cells not found in {source}: {', '.join(missing)}")
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in created)
    text = re.sub(r"(?m)^(\s*wire\s)", lambda match: declarations + match.group(1), text, count=1)
    with open(target, "w") as handle:
        handle.write(text)


def write_tables(args, gates, used, spares, released, taken):
    rows = []
    for gate in gates:
        spare = used[gate["name"]]
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(gate["pins"].items()))
        freed = " ".join(f"{pin}:{tie}" for name, pin, tie in released if name == spare)
        took = " ".join(f"{pin}:{tie}" for name, pin, tie in taken if name == spare)
        rows.append([spare, spares[spare]["master"], gate["name"], gate["kind"], pins, gate["output"],
                     freed or "none", took or "none"])
    header = ["spare", "master", "gate", "kind", "inputs", "output", "tie slots released", "tie slots taken"]
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("Spares of the fix\n=================\n\n")
            out.write(f"Generated by ``scripts/spare_fix.py`` from ``{args.fix}`` and the pool of "
                      f"``{args.source or args.def_file}``.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [header] + rows:
                out.write("   * - " + "\n     - ".join(cell.replace("\\", "") for cell in row) + "\n")


if __name__ == "__main__":
    sys.exit(main())
