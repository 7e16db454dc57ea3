#!/usr/bin/env python3
"""Measure the pool of spare cells on a final layout and its netlist."""

import argparse
import collections
import csv
import math
import os
import re
import sys

import numpy

NOT_ROW_CELLS = re.compile(r"sg13g2_(fill_|decap_|IOPad|Corner|Filler)")
ROTATED = {"E", "W", "FE", "FW"}
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
FLOP_PINS = ("CLK", "D", "SCD", "SCE", "RESET_B")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
DEFAULT_FANOUT = 8
REPORTED_CELLS = 20

# inputs by cell type, where no Liberty is given
TYPE_INPUTS = [
    (r"sg13g2_sdfrbp_\d+$", ["CLK", "D", "SCD", "SCE", "RESET_B"]),
    (r"sg13g2_(inv|buf|dlygate4sd\d)_\d+$", ["A"]),
    (r"sg13g2_(nand2|nor2|and2|or2|xor2|xnor2)_\d+$", ["A", "B"]),
    (r"sg13g2_(a21oi|o21ai)_\d+$", ["A1", "A2", "B1"]),
    (r"sg13g2_a22oi_\d+$", ["A1", "A2", "B1", "B2"]),
    (r"sg13g2_mux2_\d+$", ["A0", "A1", "S"]),
    (r"sg13g2_tie(hi|lo)$", []),
]

# least content of every cluster
MIX = [
    ("sg13g2_sdfrbp_1", r"sg13g2_sdfrbp_1$", 2),
    ("sg13g2_inv_*", r"sg13g2_inv_", 1),
    ("sg13g2_buf_*", r"sg13g2_buf_", 1),
    ("sg13g2_nand2_*", r"sg13g2_nand2_", 1),
    ("sg13g2_nor2_*", r"sg13g2_nor2_", 1),
    ("sg13g2_and2_*", r"sg13g2_and2_", 1),
    ("sg13g2_or2_*", r"sg13g2_or2_", 1),
    ("sg13g2_a21oi_*", r"sg13g2_a21oi_", 1),
    ("sg13g2_o21ai_*", r"sg13g2_o21ai_", 1),
    ("sg13g2_xor2_*", r"sg13g2_xor2_", 1),
    ("sg13g2_xnor2_*", r"sg13g2_xnor2_", 1),
    ("sg13g2_mux2_*", r"sg13g2_mux2_", 1),
    ("sg13g2_dlygate4sd*", r"sg13g2_dlygate4sd", 1),
    ("sg13g2_tiehi", r"sg13g2_tiehi$", 1),
    ("sg13g2_tielo", r"sg13g2_tielo$", 1),
]

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]*);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+([^;]*?)\s*=\s*([^;]*);", re.M)
CONSTANT = re.compile(r"^(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, text):
        print(text, flush=True)

    def miss(self, check, text):
        self.misses += 1
        print(f"FAIL {check}: {text}", flush=True)

    def stop(self, check, text):
        self.miss(check, text)
        print(f"spare check: {self.misses} misses", flush=True)
        sys.exit(1)


def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        block = name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                # the property definitions hold a MACRO line of their own
                if words[0] == "PROPERTYDEFINITIONS":
                    block, name = "properties", None
                elif block == "properties":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        block = None
                elif words[0] in ("MACRO", "SITE") and len(words) >= 2:
                    block, name = words[0], words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    block = name = None
                elif block and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    table = macros if block == "MACRO" else sites
                    table.setdefault(name, (float(words[1]), float(words[3])))
    return macros, sites


def read_components(path, report):
    units = None
    row_sites = set()
    components = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW" and len(words) > 2:
                row_sites.add(words[2])
            elif words[0] == "COMPONENTS":
                break
        else:
            report.stop("size", f"{path} has no COMPONENTS section")

        # stop at the end of the section, well before the nets of a routed layout
        ended = False
        statement = []
        for line in stream:
            if line.lstrip().startswith("END COMPONENTS"):
                ended = True
                break
            statement.extend(line.split())
            if not statement or not statement[-1].endswith(";"):
                continue
            if statement[0] == "-" and len(statement) >= 3:
                name = re.sub(r"\\(.)", r"\1", statement[1])
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(statement):
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                        break
                components.append((name, statement[2], place))
            statement = []
    if not ended:
        report.stop("size", f"{path} has no END COMPONENTS")
    if units is None:
        report.stop("size", f"{path} has no UNITS DISTANCE MICRONS")
    return units, row_sites, components


def row_height(path, row_sites, sites, report):
    heights = {sites[site][1] for site in row_sites if site in sites}
    if not heights:
        report.stop("size", f"no LEF site for the rows of {path} ({', '.join(sorted(row_sites)) or 'no rows'})")
    return heights


def is_standard(master):
    return master.startswith("sg13g2_") and not NOT_ROW_CELLS.match(master)


def row_cells(components, heights, macros, report, path):
    unknown = sorted({master for name, master, place in components if is_standard(master) and master not in macros})
    if unknown:
        report.stop("size", f"no LEF size for {', '.join(unknown)} (in {path})")
    return [(name, master, place) for name, master, place in components
            if place and is_standard(master) and macros[master][1] in heights]


def centres(cells, macros, units):
    width = numpy.array([macros[master][0] for name, master, place in cells])
    height = numpy.array([macros[master][1] for name, master, place in cells])
    rotated = numpy.array([place[2] in ROTATED for name, master, place in cells], dtype=bool)
    x = numpy.array([place[0] for name, master, place in cells]) / units
    y = numpy.array([place[1] for name, master, place in cells]) / units
    half_x = numpy.where(rotated, height, width) / 2
    half_y = numpy.where(rotated, width, height) / 2
    return numpy.stack([x + half_x, y + half_y], axis=1).reshape(-1, 2)


def read_liberty(paths):
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    fanout = None
    for path in paths:
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"(cell|pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                if match and match.group(1) == "cell":
                    cell, cell_depth = match.group(2), depth
                elif match and cell and depth == cell_depth + 1:
                    pin, pin_depth = match.group(2), depth
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and cell and pin and depth == pin_depth + 1 and pin not in inputs[cell] + outputs[cell]:
                    if match.group(1) == "input":
                        inputs[cell].append(pin)
                    elif match.group(1) in ("output", "inout"):
                        outputs[cell].append(pin)
                match = re.match(r"default_max_fanout\s*:\s*([\d.]+)", text)
                if match:
                    value = int(float(match.group(1)))
                    fanout = value if fanout is None else min(fanout, value)
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = pin = None
    return inputs, outputs, fanout


def net_names(expression):
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        members = text[1:-1].split(",")
    else:
        members = [text]
    names = []
    for member in members:
        member = member.strip()
        if not member or CONSTANT.match(member):
            continue
        names.append(member[1:].strip() if member.startswith("\\") else member)
    return names


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", "", text)

    instances = {}
    pins = collections.defaultdict(list)
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = name[1:].strip() if name.startswith("\\") else name
        connections = {}
        for pin, expression in CONNECTION.findall(body):
            nets = net_names(expression)
            connections[pin] = nets
            for net in nets:
                pins[net].append((name, pin))
        instances[name] = (master, connections)

    # ports and assignments count as pins of their nets
    for direction, high, low, names in DECLARATION.findall(text):
        for port in net_names("{" + names + "}"):
            if high:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                for bit in bits:
                    pins[f"{port}[{bit}]"].append((f"port {port}[{bit}]", direction))
            else:
                pins[port].append((f"port {port}", direction))
    for left, right in ASSIGN.findall(text):
        for side in (left, right):
            for net in net_names(side):
                pins[net].append(("assign", f"{left} = {right}"))
    return text, instances, pins


def cluster_of(name, prefix):
    rest = name[len(prefix):]
    return rest.split("_", 1)[0] if "_" in rest and not rest.startswith("_") else None


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return os.path.basename(path) if relative.startswith("..") else relative


def write_tables(args, spares, units, cluster, used):
    rows = []
    for name, master, place in sorted(spares):
        rows.append([name, master, f"{place[0] / units:.3f}", f"{place[1] / units:.3f}", place[2], cluster[name]])
        if args.used:
            rows[-1].append(used[name]["gate"] if name in used else "free")
    columns = ["name", "cell", "x_um", "y_um", "orientation", "cluster"] + (["used by"] if args.used else [])
    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(columns)
            writer.writerows(rows)
    if args.rst:
        script = os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        lines = [f"Generated by ``{script}`` from ``{shown(args.def_file)}``.", "",
                 ".. list-table:: Spare cells", "   :header-rows: 1", ""]
        for row in [columns] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" for value in row[1:])
        with open(args.rst, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF with the pool")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the same layout")
    parser.add_argument("--release", required=True, help="final DEF of the release that the pool is added to")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="input pins and fanout limit of the cells")
    parser.add_argument("--plan", help="spare plan whose cells the layout must hold")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=250.0, help="um, Manhattan")
    parser.add_argument("--min-share", type=float, default=0.01)
    parser.add_argument("--max-share", type=float, default=0.02)
    parser.add_argument("--table", help="CSV of the spare cells")
    parser.add_argument("--rst", help="RST list-table of the spare cells")
    parser.add_argument("--used", action="append", default=[],
                        help="table of the spares that a metal-only fix uses, with their connections; one for each fix")
    args = parser.parse_args()

    report = Report()
    macros, sites = read_lef(args.lef)
    if not macros:
        report.stop("size", "no MACRO with a SIZE in the LEF files")

    # size against the release
    units, row_sites, release = read_components(args.release, report)
    heights = row_height(args.release, row_sites, sites, report)
    base = len(row_cells(release, heights, macros, report, args.release))
    report.figure(f"size: {base} placed standard cells in {shown(args.release)}")
    if base == 0:
        report.stop("size", f"no placed standard cells in {args.release}")

    units, row_sites, components = read_components(args.def_file, report)
    heights = row_height(args.def_file, row_sites, sites, report)
    spares = [component for component in components if component[0].startswith(args.prefix)]
    if not spares:
        report.stop("size", f"no spare cells named {args.prefix}* in {shown(args.def_file)}")
    unknown = sorted({master for name, master, place in spares if master not in macros})
    if unknown:
        report.stop("size", f"no LEF size for {', '.join(unknown)}")
    for name, master, place in spares:
        if place is None:
            report.miss("size", f"{name} is not placed")
    spares = [spare for spare in spares if spare[2]]

    low = math.ceil(args.min_share * base - 1e-9)
    high = math.floor(args.max_share * base + 1e-9)
    report.figure(f"size: {len(spares)} spare cells, {100 * len(spares) / base:.2f}% of the release, "
                  f"limits {low} to {high}")
    if not low <= len(spares) <= high:
        report.miss("size", f"{len(spares)} spare cells lie outside {low} to {high} "
                            f"({100 * args.min_share:g}% to {100 * args.max_share:g}% of {base})")

    # clusters and their centres
    cluster = {}
    members = collections.defaultdict(list)
    for spare in spares:
        label = cluster_of(spare[0], args.prefix)
        if label is None:
            report.miss("clusters", f"{spare[0]} names no cluster")
            continue
        cluster[spare[0]] = label
        members[label].append(spare)
    if not members:
        report.stop("clusters", "no spare cell names a cluster")
    labels = sorted(members)
    middle = numpy.array([centres(members[label], macros, units).mean(axis=0) for label in labels])
    sizes = [len(members[label]) for label in labels]
    report.figure(f"clusters: {len(labels)}, {min(sizes)} to {max(sizes)} cells each")

    # mix of every cluster
    for label in labels:
        masters = [master for name, master, place in members[label]]
        for kind, pattern, count in MIX:
            found = sum(1 for master in masters if re.match(pattern, master))
            if found < count:
                report.miss("mix", f"cluster {label} holds {found} {kind}, needs {count}")
    totals = collections.Counter(master for name, master, place in spares)
    for master, count in sorted(totals.items()):
        report.figure(f"mix: {master} {count}")

    if args.plan:
        planned = {}
        with open(args.plan) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell" and len(fields) >= 3:
                    planned[fields[1]] = fields[2]
        placed = {name: master for name, master, place in spares}
        report.figure(f"plan: {len(planned)} cells planned, {len(placed)} in the layout")
        for name in sorted(set(planned) - set(placed)):
            report.miss("plan", f"{name} ({planned[name]}) of the plan is missing from the layout")
        for name in sorted(set(placed) - set(planned)):
            report.miss("plan", f"{name} ({placed[name]}) is not in the plan")
        for name in sorted(set(planned) & set(placed)):
            if planned[name] != placed[name]:
                report.miss("plan", f"{name} is {placed[name]}, the plan has {planned[name]}")

    # reach of every other placed cell
    others = [cell for cell in row_cells(components, heights, macros, report, args.def_file)
              if not cell[0].startswith(args.prefix)]
    if not others:
        report.miss("reach", "no placed standard cells besides the spares")
    else:
        points = centres(others, macros, units)
        nearest = numpy.empty(len(points))
        which = numpy.empty(len(points), dtype=int)
        for start in range(0, len(points), 10000):
            distance = numpy.abs(points[start:start + 10000, None, :] - middle[None, :, :]).sum(axis=2)
            nearest[start:start + 10000] = distance.min(axis=1)
            which[start:start + 10000] = distance.argmin(axis=1)
        worst = int(nearest.argmax())
        report.figure(f"reach: worst {nearest[worst]:.1f} um at cell {others[worst][0]}, "
                      f"nearest cluster {labels[which[worst]]}, limit {args.reach:g} um")
        far = numpy.flatnonzero(nearest > args.reach)
        for index in far[numpy.argsort(-nearest[far])][:REPORTED_CELLS]:
            report.miss("reach", f"{others[index][0]} at ({points[index][0]:.1f}, {points[index][1]:.1f}) is "
                                 f"{nearest[index]:.1f} um from cluster {labels[which[index]]}")
        if len(far) > REPORTED_CELLS:
            report.miss("reach", f"{len(far) - REPORTED_CELLS} more cells beyond {args.reach:g} um")

    # spares that a fix uses, with the connections that its table gives them
    used = {}
    for table in args.used:
        listed = {}
        try:
            with open(table, newline="") as stream:
                for row in csv.DictReader(stream):
                    pins = dict(item.split("=", 1) for item in row["inputs"].split())
                    listed[row["spare"]] = {"gate": row["gate"], "inputs": pins, "output": row["output"]}
        except (OSError, KeyError, ValueError) as error:
            report.stop("used", f"cannot read the table of used spares {table}: {error}")
        if not listed:
            report.stop("used", f"no spare listed in {table}")
        for name in sorted(set(listed) & set(used)):
            report.miss("used", f"{name} stands in two fix tables")
        used.update(listed)
    if used:
        for name in sorted(set(used) - {spare[0] for spare in spares}):
            report.miss("used", f"{name} of the fix's table is not a spare of the layout")

    write_tables(args, spares, units, cluster, used)

    # ties, from the netlist
    liberty_inputs, liberty_outputs, fanout = read_liberty(args.liberty)
    limit = fanout if fanout is not None else DEFAULT_FANOUT
    text, instances, pins = read_netlist(args.netlist)
    if not instances:
        report.stop("ties", f"no instances read from {args.netlist}")
    placed = {name: master for name, master, place in spares}
    listed = {name for name in instances if name.startswith(args.prefix)}
    for name in sorted(set(placed) - listed):
        if re.search(re.escape(name) + r"[\s(]", text):
            report.miss("ties", f"the statement of {name} in the netlist cannot be read")
        else:
            report.miss("ties", f"{name} is missing from the netlist")
    for name in sorted(listed - set(placed)):
        report.miss("ties", f"{name} of the netlist is not placed in the DEF")
    for name in sorted(listed & set(placed)):
        if instances[name][0] != placed[name]:
            report.miss("ties", f"{name} is {instances[name][0]} in the netlist and {placed[name]} in the DEF")

    def inputs_of(master):
        if master in liberty_inputs or master in liberty_outputs:
            return liberty_inputs.get(master, [])
        for pattern, names in TYPE_INPUTS:
            if re.match(pattern, master):
                return names
        return None

    def outputs_of(master):
        return set(liberty_outputs[master]) if master in liberty_outputs else OUTPUT_PINS

    drivers = {}
    for name in sorted(listed):
        master, connections = instances[name]
        if master not in TIE_OUTPUT:
            continue
        nets = connections.get(TIE_OUTPUT[master], [])
        if not nets:
            report.miss("ties", f"tie cell {name} drives no net")
            continue
        if nets[0] in drivers:
            report.miss("ties", f"tie net {nets[0]} is driven by both {drivers[nets[0]][0]} and {name}")
            continue
        drivers[nets[0]] = (name, master, cluster_of(name, args.prefix))

    tied = 0
    logic = 0
    for name in sorted(listed):
        master, connections = instances[name]
        if master in TIE_OUTPUT:
            continue
        logic += 1
        inputs = inputs_of(master)
        if inputs is None:
            report.miss("ties", f"input pins of {master} ({name}) are unknown")
            continue
        if name in used:
            entry = used[name]
            for pin in inputs:
                nets = connections.get(pin, [])
                wanted = entry["inputs"].get(pin)
                if wanted in ("0", "1"):
                    # a constant of the table stands on a tie net of the spare's own cluster
                    driver = drivers.get(nets[0]) if nets else None
                    level = "sg13g2_tielo" if wanted == "0" else "sg13g2_tiehi"
                    if driver is None or driver[1] != level or driver[2] != cluster_of(name, args.prefix):
                        report.miss("used", f"input {pin} of {name} is on {nets[:1] or 'no net'}, not on a "
                                            f"{level} net of its cluster as the fix's table has it ({wanted})")
                elif nets[:1] != [wanted]:
                    report.miss("used", f"input {pin} of {name} is on {nets[:1] or 'no net'}, the fix's table "
                                        f"has {wanted}")
            outputs = [net for pin, nets in connections.items() if pin not in inputs for net in nets]
            if outputs != [entry["output"]]:
                report.miss("used", f"{name} drives {outputs or 'no net'}, the fix's table has {entry['output']}")
            continue
        flop = "RESET_B" in inputs or "CLK" in inputs
        for pin in inputs:
            nets = connections.get(pin, [])
            if not nets:
                report.miss("ties", f"input {pin} of {name} is unconnected")
                continue
            driver = drivers.get(nets[0])
            if driver is None:
                report.miss("ties", f"input {pin} of {name} is on {nets[0]}, which no tie cell of the pool drives")
            elif driver[2] != cluster_of(name, args.prefix):
                report.miss("ties", f"input {pin} of {name} is tied by {driver[0]} of another cluster")
            elif flop and pin in FLOP_PINS and driver[1] != "sg13g2_tielo":
                report.miss("ties", f"flop input {pin} of {name} is on {nets[0]} of {driver[0]}, must be tie-low")
            else:
                tied += 1
        for pin, nets in connections.items():
            if pin in inputs:
                continue
            if pin not in outputs_of(master):
                report.miss("ties", f"pin {pin} of {name} is no pin of {master}")
                continue
            for net in nets:
                shared = [other for other in pins[net] if other != (name, pin)]
                if shared:
                    listing = ", ".join(f"{other[0]}/{other[1]}" for other in shared[:3])
                    report.miss("ties", f"output {pin} of {name} is on {net} with {len(shared)} other pins ({listing})")

    largest = 0
    for net, (name, master, label) in sorted(drivers.items()):
        loads = [other for other in pins[net] if other != (name, TIE_OUTPUT[master])]
        largest = max(largest, len(loads))
        if len(loads) > limit:
            report.miss("ties", f"tie net {net} of {name} has {len(loads)} loads, limit {limit}")
        strangers = [other for other in loads if not other[0].startswith(args.prefix)]
        if strangers:
            listing = ", ".join(f"{other[0]}/{other[1]}" for other in strangers[:3])
            report.miss("ties", f"tie net {net} of {name} reaches {len(strangers)} pins outside the pool ({listing})")

    if args.used:
        free = collections.Counter(master for name, master, place in spares
                                   if name not in used and master not in TIE_OUTPUT)
        report.figure(f"used: {len(used)} spares carry the fix, {sum(free.values())} spare logic cells are free")
        for master, count in sorted(free.items()):
            report.figure(f"used: free {master} {count}")
    report.figure(f"ties: spare logic cells {logic}")
    report.figure(f"ties: tie cells {len(listed) - logic}")
    report.figure(f"ties: tie nets {len(drivers)}")
    report.figure(f"ties: tied inputs {tied}")
    report.figure(f"ties: largest tie fanout {largest}, limit {limit}")

    if report.misses:
        print(f"spare check: {report.misses} misses")
        sys.exit(1)
    print("SPARE PASS")


if __name__ == "__main__":
    main()
