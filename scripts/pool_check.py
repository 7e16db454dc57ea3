#!/usr/bin/env python3
"""Check a spare pool that was placed with the design: size, mix, reach, spare flops near the state
registers, ties, clock and reset of the spare flops, and the access to every pin of every logic spare.
The table of spare cells is written as well when asked for."""

import argparse
import collections
import csv
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402
import spare_fix  # noqa: E402
import spare_plan  # noqa: E402

TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
FLOP_TIED = ("D", "SCD", "SCE")
# cells that pass a clock or a reset on unchanged or inverted, by input and output pin
REPEATERS = [(r"sg13g2_buf_\d+$", "A", "X", False), (r"sg13g2_dlygate4sd\d_\d+$", "A", "X", False),
             (r"sg13g2_inv_\d+$", "A", "Y", True)]
DEFAULT_STATE = [r"u_core\.u_out_framer\.state\[", r"u_core\.u_burst_sched\.(slot|region|entry)_state\["]
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPORTED = 20


def pin_box(box, master_size, place, units):
    """A pin box of the LEF in DEF units, for the cell's place and orientation."""
    width, height = (round(value * units) for value in master_size)
    x0, y0, x1, y1 = (round(value * units) for value in box)
    orient = place[2]
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return (place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1)


def pin_nets(path, prefix):
    """Net of every pin of the cells named with the prefix, from the DEF's NETS section."""
    nets = {}
    current = None
    section = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = NET_START.match(line)
            if start:
                current = spare_fix.unescape(start.group(1))
            if current is None:
                continue
            body = line[start.end():] if start else line
            for cell, pin in CONNECTION.findall(body.split("+", 1)[0]):
                if cell.startswith(prefix):
                    nets[(spare_fix.unescape(cell), pin)] = current
            if "+" in line or line.rstrip().endswith(";"):
                current = None
    return nets


def access(args, report, spares, macros, units):
    """Logic spares with an input or their output shut in by another net's wire, by the test of the pool's
    plan, as a fix takes them: the nets on the spare's own pins are no obstacle, since a fix cuts them.
    A pin on a net of the design (the clock and reset of a spare flop) keeps it, so it is not tested."""
    lef_pins = spare_plan.read_lef_pins(args.lef)
    nets = pin_nets(args.def_file, args.prefix)
    boxes = {}
    tested = {}
    kept = 0
    for name, master, place in spares:
        if master in TIE_MASTERS:
            continue
        kind = spare_fix.kind_of(name)[1]
        if master not in lef_pins or master not in spare_plan.INPUTS or kind not in spare_fix.OUTPUT_PIN:
            report.stop("access", f"no pins known for {name} ({master})")
        pins = spare_plan.INPUTS[master] + [spare_fix.OUTPUT_PIN[kind]]
        tested[name] = [pin for pin in pins if nets.get((name, pin), args.prefix).startswith(args.prefix)]
        kept += len(pins) - len(tested[name])
        for pin in tested[name]:
            boxes[(name, pin)] = pin_box(lef_pins[master][pin], macros[master], place, units)
    own = collections.defaultdict(set)
    for (name, pin), net in nets.items():
        own[name].add(net)
    shut_by = spare_fix.pin_access(args.def_file, boxes)
    shut = {}
    for name in sorted(tested):
        found = [f"{pin} under {shut_by((name, pin), own[name])}" for pin in tested[name]
                 if shut_by((name, pin), own[name])]
        if found:
            shut[name] = found
    kinds = collections.Counter(master for name, master, place in spares if name in shut)
    report.figure(f"access: {len(boxes)} pins of {len(tested)} logic spares tested ({kept} on nets of the design kept), "
                  f"{len(shut)} spares with a pin shut in")
    for master, count in sorted(kinds.items()):
        report.figure(f"access: shut in {master} {count}")
    for name in sorted(shut)[:REPORTED]:
        report.miss("access", f"{name}: {', '.join(shut[name])}")
    if len(shut) > REPORTED:
        report.miss("access", f"{len(shut) - REPORTED} more spares with a pin shut in")


def trace(net, drivers, instances, goal):
    """Walks from a net up through repeaters to the goal's output. Returns the repeaters passed, the
    inversions and the goal's cell, or None where another cell drives the net."""
    passed, inverted = 0, False
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if goal(name, pin):
            return passed, inverted, name
        master = instances[name][0]
        for pattern, input_pin, output_pin, inverts in REPEATERS:
            if re.match(pattern, master) and pin == output_pin:
                nets = instances[name][1].get(input_pin, [])
                if not nets:
                    return None
                net = nets[0]
                passed += 1
                inverted ^= inverts
                break
        else:
            return None
    return None


def clock_group(gate, pattern):
    match = re.match(pattern, gate)
    return match.group(1) if match and match.groups() else gate


def write_tables(args, spares, units, flops):
    """The spare table in release 1.2's columns, with the clock group and reset net of every spare flop."""
    columns = ["name", "cell", "x_um", "y_um", "orientation", "cluster", "clock group", "reset net"]
    rows = []
    for name, master, place in sorted(spares):
        group, reset = flops.get(name, ("", ""))
        rows.append([name, master, f"{place[0] / units:.3f}", f"{place[1] / units:.3f}", place[2],
                     spare_check.cluster_of(name, args.prefix), group, reset])
    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(columns)
            writer.writerows(rows)
    if args.rst:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        script = os.path.relpath(os.path.abspath(__file__), root)
        lines = [f"Generated by ``{script}`` from ``{spare_check.shown(args.def_file)}``.", "",
                 ".. list-table:: Spare cells", "   :header-rows: 1", ""]
        for row in [columns] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" if value else "     -" for value in row[1:])
        with open(args.rst, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print(f"spare table: {len(rows)} cells, {len(flops)} flops with their clock group and reset net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF with the pool")
    parser.add_argument("--netlist", help="final Verilog netlist of the same layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", help="pool plan whose cells the layout must hold")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=250.0, help="um, Manhattan")
    parser.add_argument("--min-share", type=float, default=0.01)
    parser.add_argument("--max-share", type=float, default=0.02)
    parser.add_argument("--state", action="append", help="PATTERN of state registers that need spare flops near")
    parser.add_argument("--state-flops", type=int, default=14)
    parser.add_argument("--group-gate", default=r"u_core\.u_test_ctrl\.u_gate_group(\d)\.u_cell$",
                        help="stagger group gates, whose trees clock the spare flops; the first group of the "
                             "pattern names the clock group in the table")
    parser.add_argument("--reset-driver", default="u_core.u_test_ctrl.u_sync_core.u_bypass",
                        help="driver of the core's synchronized reset")
    parser.add_argument("--access-only", action="store_true", help="test only the access to the spares' pins")
    parser.add_argument("--table", help="CSV of the spare cells")
    parser.add_argument("--rst", help="RST list-table of the spare cells")
    args = parser.parse_args()
    if args.state is None:
        args.state = DEFAULT_STATE
    if not args.access_only and not args.netlist:
        parser.error("--netlist is needed unless --access-only")
    if args.access_only and (args.table or args.rst):
        parser.error("the spare table needs the netlist, so it is not written with --access-only")

    report = spare_check.Report()
    macros, sites = spare_check.read_lef(args.lef)
    if not macros:
        report.stop("size", "no MACRO with a SIZE in the LEF files")
    units, row_sites, components = spare_check.read_components(args.def_file, report)
    heights = spare_check.row_height(args.def_file, row_sites, sites, report)
    spares = [component for component in components if component[0].startswith(args.prefix)]
    if not spares:
        report.stop("size", f"no spare cells named {args.prefix}* in {args.def_file}")
    unknown = sorted({master for name, master, place in spares if master not in macros})
    if unknown:
        report.stop("size", f"no LEF size for {', '.join(unknown)}")
    for name, master, place in spares:
        if place is None:
            report.miss("size", f"{name} is not placed")
    spares = [spare for spare in spares if spare[2]]

    if args.access_only:
        access(args, report, spares, macros, units)
        if report.misses:
            print(f"pool check: {report.misses} misses")
            sys.exit(1)
        print("POOL ACCESS PASS")
        return

    # size against the design's own placed cells
    others = [cell for cell in spare_check.row_cells(components, heights, macros, report, args.def_file)
              if not cell[0].startswith(args.prefix)]
    if not others:
        report.stop("size", "no placed standard cells besides the spares")
    low = math.ceil(args.min_share * len(others) - 1e-9)
    high = math.floor(args.max_share * len(others) + 1e-9)
    report.figure(f"size: {len(spares)} spare cells, {100 * len(spares) / len(others):.2f}% of {len(others)} "
                  f"placed cells, limits {low} to {high}")
    if not low <= len(spares) <= high:
        report.miss("size", f"{len(spares)} spare cells lie outside {low} to {high}")

    # clusters, mix and reach
    members = collections.defaultdict(list)
    for spare in spares:
        label = spare_check.cluster_of(spare[0], args.prefix)
        if label is None:
            report.miss("clusters", f"{spare[0]} names no cluster")
            continue
        members[label].append(spare)
    labels = sorted(members)
    middle = numpy.array([spare_check.centres(members[label], macros, units).mean(axis=0) for label in labels])
    flops = {label: sum(1 for name, master, place in members[label] if master == "sg13g2_sdfrbp_1") for label in labels}
    sizes = [len(members[label]) for label in labels]
    report.figure(f"clusters: {len(labels)}, {min(sizes)} to {max(sizes)} cells each")
    for label in labels:
        masters = [master for name, master, place in members[label]]
        for kind, pattern, count in spare_check.MIX:
            found = sum(1 for master in masters if re.match(pattern, master))
            if found < count:
                report.miss("mix", f"cluster {label} holds {found} {kind}, needs {count}")
    for master, count in sorted(collections.Counter(master for name, master, place in spares).items()):
        report.figure(f"mix: {master} {count}")

    points = spare_check.centres(others, macros, units)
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
    for index in far[numpy.argsort(-nearest[far])][:REPORTED]:
        report.miss("reach", f"{others[index][0]} at ({points[index][0]:.1f}, {points[index][1]:.1f}) is "
                             f"{nearest[index]:.1f} um from cluster {labels[which[index]]}")

    # spare flops within reach of every register of each group of state registers
    for pattern in args.state:
        registers = [cell for cell in others if re.match(pattern, cell[0])]
        if not registers:
            report.miss("state", f"no placed register matches {pattern}")
            continue
        where = spare_check.centres(registers, macros, units)
        distance = numpy.abs(middle[:, None, :] - where[None, :, :]).sum(axis=2).max(axis=1)
        near = [labels[index] for index in numpy.flatnonzero(distance <= args.reach)]
        total = sum(flops[label] for label in near)
        report.figure(f"state: {len(registers)} registers {pattern}: {total} spare flops in "
                      f"{', '.join(f'{label} ({flops[label]})' for label in near) or 'no cluster'} within "
                      f"{args.reach:g} um of every one")
        if total < args.state_flops:
            report.miss("state", f"{total} spare flops within reach of {pattern}, needs {args.state_flops}")

    if args.plan:
        planned = {}
        with open(args.plan) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell":
                    planned[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
        placed = {name: (master, place[0], place[1]) for name, master, place in spares}
        report.figure(f"plan: {len(planned)} cells planned, {len(placed)} in the layout")
        for name in sorted(set(planned) ^ set(placed)):
            report.miss("plan", f"{name} is {'missing from the layout' if name in planned else 'not in the plan'}")
        for name in sorted(set(planned) & set(placed)):
            if planned[name] != placed[name]:
                report.miss("plan", f"{name} is {placed[name]} in the layout, {planned[name]} in the plan")

    # ties, clock and reset from the netlist
    text, instances, pins = spare_check.read_netlist(args.netlist)
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            if pin in spare_check.OUTPUT_PINS or pin == "GCLK":
                for net in nets:
                    drivers[net] = (name, pin)
    placed = {name: master for name, master, place in spares}
    for name in sorted(set(placed) - set(instances)):
        report.miss("ties", f"{name} is missing from the netlist")
    tie_of = {}
    for name, master in placed.items():
        if master in TIE_MASTERS and name in instances:
            nets = instances[name][1].get(spare_check.TIE_OUTPUT[master], [])
            if nets:
                tie_of[nets[0]] = (name, master)
            else:
                report.miss("ties", f"tie cell {name} drives no net")

    def reaches(goal_pattern, goal_pin):
        return lambda name, pin: re.match(goal_pattern, name) is not None and pin == goal_pin

    clock_goal = reaches(args.group_gate, "GCLK")
    reset_goal = reaches(re.escape(args.reset_driver) + "$", "X")
    tied, clocked, reset = 0, 0, 0
    flop_table = {}
    for name, master in sorted(placed.items()):
        if master in TIE_MASTERS or name not in instances:
            continue
        connections = instances[name][1]
        inputs = FLOP_TIED if master == "sg13g2_sdfrbp_1" else spare_plan.INPUTS.get(master)
        if inputs is None:
            report.miss("ties", f"input pins of {master} ({name}) are unknown")
            continue
        label = spare_check.cluster_of(name, args.prefix)
        for pin in inputs:
            nets = connections.get(pin, [])
            tie = tie_of.get(nets[0]) if nets else None
            if tie is None:
                report.miss("ties", f"input {pin} of {name} is on {nets[:1] or 'no net'}, which no tie cell of the pool drives")
            elif spare_check.cluster_of(tie[0], args.prefix) != label:
                report.miss("ties", f"input {pin} of {name} is tied by {tie[0]} of another cluster")
            elif master == "sg13g2_sdfrbp_1" and tie[1] != "sg13g2_tielo":
                report.miss("ties", f"flop input {pin} of {name} is tied high by {tie[0]}")
            else:
                tied += 1
        if master == "sg13g2_sdfrbp_1":
            flop_table[name] = ["", ""]
            for pin, goal, what in (("CLK", clock_goal, "a stagger group gate"), ("RESET_B", reset_goal, args.reset_driver)):
                nets = connections.get(pin, [])
                found = trace(nets[0], drivers, instances, goal) if nets else None
                if found is None:
                    report.miss("flops", f"{pin} of {name} is on {nets[:1] or 'no net'}, which does not come from {what}")
                elif found[1]:
                    report.miss("flops", f"{pin} of {name} comes inverted from {what}")
                elif pin == "CLK":
                    clocked += 1
                    flop_table[name][0] = clock_group(found[2], args.group_gate)
                else:
                    reset += 1
                    flop_table[name][1] = nets[0]
        for pin, nets in connections.items():
            if pin in spare_check.OUTPUT_PINS:
                for net in nets:
                    loads = [other for other in pins[net] if other != (name, pin)]
                    if loads:
                        report.miss("ties", f"output {pin} of {name} drives {len(loads)} pins ({loads[0][0]}/{loads[0][1]})")
    largest = 0
    for net, (name, master) in sorted(tie_of.items()):
        loads = [other for other in pins[net] if other[0] != name]
        largest = max(largest, len(loads))
        if len(loads) > spare_check.DEFAULT_FANOUT:
            report.miss("ties", f"tie net {net} has {len(loads)} loads, limit {spare_check.DEFAULT_FANOUT}")
        strangers = [other for other in loads if not other[0].startswith(args.prefix)]
        if strangers:
            report.miss("ties", f"tie net {net} reaches {strangers[0][0]}/{strangers[0][1]} outside the pool")
    flop_count = sum(1 for master in placed.values() if master == "sg13g2_sdfrbp_1")
    report.figure(f"ties: {len(tie_of)} tie nets, {tied} tied inputs, largest fanout {largest}")
    report.figure(f"flops: {flop_count} spare flops, {clocked} clocked from a group gate's tree, "
                  f"{reset} reset from {args.reset_driver}")

    if args.table or args.rst:
        write_tables(args, spares, units, flop_table)

    access(args, report, spares, macros, units)

    if report.misses:
        print(f"pool check: {report.misses} misses")
        sys.exit(1)
    print("POOL PASS")


if __name__ == "__main__":
    main()
