#!/usr/bin/env python3
"""Read the hand-off views back with the open tools: the GDS in KLayout, the
LEF abstract in OpenROAD, and the netlist, SPEF, SDC and Liberty views in
OpenSTA, whose port timing is compared with the flat timing of the same views
and with the figures of the sign-off run on the same layout."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TOP = "tofino"
MODES = ("func", "shift", "capture")
SRAM_SIZES = ("512x64", "256x48", "512x16", "64x64")
SUPPLY_NETS = ("VDD", "VSS", "IOVDD", "IOVSS")

# the libraries that the hand-off timing session read for each corner
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# the view must give the flat figure of its own views to within 20 ps. the sign-off extracts with
# another engine, which read 1.9 % less wire capacitance than the views on the r06 layout with the
# metal fill left out of both, so its port figures may differ from those of the views by up to 150 ps
MODEL_TOLERANCE = 0.02
SIGNOFF_TOLERANCE = 0.15


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, text):
        if ok:
            self.passed += 1
            print(f"pass {text}")
        else:
            self.failed += 1
            print(f"FAIL {text}")
        return ok


def liberty(corner):
    cells, pads, srams = CORNERS[corner]
    files = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{cells}.lib"),
             os.path.join(PLATFORM, "lib", f"sg13g2_io_{pads}.lib")]
    files += [os.path.join(SRAM, "lib", f"RM_IHPSG13_1P_{size}_c2_bm_bist_{srams}.lib") for size in SRAM_SIZES]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def die_area(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return numbers[0], numbers[1], numbers[2], numbers[3]
    raise ValueError(f"{def_file} has no DIEAREA")


# nets of the DEF without routed wire, each with whether it reaches a port of the die, from both net
# sections, since the layout writes the port nets among the special nets
def unwired_nets(def_file):
    nets = {}
    record = []
    section = None
    sections = 0
    with open(def_file) as handle:
        for line in handle:
            if section is None:
                heading = re.match(r"^(NETS|SPECIALNETS)\s+\d+\s*;", line)
                if heading:
                    section = heading.group(1)
                    sections += 1
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            record.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(record)
            record = []
            name = text.split()[1].replace("\\", "")
            if not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text):
                nets[name] = re.search(r"\(\s*PIN\s", text) is not None
    if sections != 2:
        raise ValueError(f"{def_file} lacks its NETS or SPECIALNETS section")
    return nets


# ports that a set_max_delay -ignore_clock_latency bounds, with the port lists that the SDC names first
def latency_free_ports(sdc, port_bits):
    with open(sdc) as handle:
        text = handle.read()
    lists = dict(re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]", text, re.M))
    found = set()
    for line in re.findall(r"^\s*set_max_delay\b.*-ignore_clock_latency.*$", text, re.M):
        source = re.search(r"-from\s+(?:\$(\w+)|\[get_ports\s+\{?([^}\]]*)\}?\])", line)
        if source is None:
            continue
        patterns = (lists.get(source.group(1), "") if source.group(1) else source.group(2)).split()
        for pattern in patterns:
            found |= {port for port in port_bits if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))}
    return sorted(found)


# a mode's constraints with the files that it sources written in, as the hand-off writes them
def resolved_sdc(path):
    text = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            source = re.match(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
            if source:
                text += f"# {source.group(1)}\n" + resolved_sdc(os.path.join(os.path.dirname(path), source.group(1)))
            else:
                text += line + "\n"
    return text


def netlist_ports(netlist):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
    with open(netlist) as handle:
        text = handle.read()
    for direction, high, low, name in declaration.findall(text):
        ports[name] = (direction, None if high == "" else (int(high), int(low)))
    return ports


def bits(ports):
    names = []
    for name, (direction, width) in ports.items():
        if width is None:
            names.append(name)
        else:
            step = 1 if width[0] >= width[1] else -1
            names += [f"{name}[{index}]" for index in range(width[0], width[1] - step, -step)]
    return names


def write_wrapper(path, ports):
    lines = [f"module {TOP}_board ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  {TOP} u_chip ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def port_slacks(rows):
    slacks = {}
    for row in rows:
        if row[0] == "port":
            slacks[(row[1], row[2])] = None if row[3] == "none" else (float(row[3]), row[4], row[5])
    return slacks


# worst slack at each endpoint, and from each start that the sign-off names there
def signoff_slacks(path):
    ends = {}
    for row in read_table(path):
        if row[0] != "slack":
            continue
        side, slack, endpoint, start = row[1], float(row[4]), row[5], row[6]
        for key in ((side, endpoint), (side, endpoint, start)):
            if key not in ends or slack < ends[key][0]:
                ends[key] = (slack, start)
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="final DEF that the views were written from")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run on the same layout")
    parser.add_argument("--constraints", default="constraints",
                        help="folder of the mode constraints that the views were written from")
    parser.add_argument("--work", help="folder for the read-back sessions (default: beside the views)")
    parser.add_argument("--jobs", type=int, default=2, help="read-back sessions at a time")
    arguments = parser.parse_args()

    handoff = os.path.abspath(arguments.handoff)
    work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(handoff), "handoff_check"))
    os.makedirs(work, exist_ok=True)
    checks = Checks()

    # views present
    views = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v", f"{TOP}_pins.csv", f"{TOP}.chains.json"]
    views += [f"{TOP}_{mode}.sdc" for mode in MODES]
    views += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    missing = [view for view in views if not os.path.isfile(os.path.join(handoff, view))
               or os.path.getsize(os.path.join(handoff, view)) == 0]
    checks.item(not missing, f"views: {len(views) - len(missing)} of {len(views)} present"
                + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        print(f"handoff check: {checks.failed} failed, {checks.passed} passed")
        return 1

    die = die_area(arguments.layout)
    bare = unwired_nets(arguments.layout)
    bare_ports = {name for name, port in bare.items() if port and name not in SUPPLY_NETS}
    ports = netlist_ports(os.path.join(handoff, f"{TOP}.v"))
    port_bits = bits(ports)

    # sign-off run on the same layout
    report = os.path.join(arguments.signoff, "report.json")
    signoff_inputs = {}
    if os.path.isfile(report):
        with open(report) as handle:
            signoff_inputs = json.load(handle).get("inputs", {})
    layout_sum = sha256(arguments.layout)
    same = [name for name, value in signoff_inputs.items() if name.endswith(".def") and value == layout_sum]
    checks.item(bool(same), f"sign-off run {arguments.signoff} "
                + (f"read this layout as {same[0]}" if same else "did not read this layout"))

    # constraints of the views against their files and against those that the sign-off read
    differing = []
    for mode in MODES:
        name = f"{TOP}_{mode}.sdc"
        source = os.path.join(arguments.constraints, name)
        with open(os.path.join(handoff, name)) as handle:
            if not os.path.isfile(source) or handle.read() != resolved_sdc(source):
                differing.append(f"{name} is not written from {source}")
                continue
        if signoff_inputs.get(f"constraints/{name}") != sha256(source):
            differing.append(f"the sign-off did not read {source}")
    checks.item(not differing, f"constraints: the views carry the func, shift and capture files of "
                f"{arguments.constraints}" + (f", but {'; '.join(differing)}" if differing else
                                              ", and the sign-off read the same files"))

    # gds
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(os.path.join(handoff, f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
    found = (box.left, box.bottom, box.right, box.top) if box else None
    checks.item(tops == [TOP] and found is not None and all(abs(a - b) < 0.001 for a, b in zip(found, die)),
                f"gds: top cells {tops}, bounding box {found} um against the die {die}")

    # lef
    lef_table = os.path.join(work, "lef.tsv")
    status = run(["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "readback_lef.tcl")],
                 {"READBACK_TECH_LEF": os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
                  "READBACK_LEF": os.path.join(handoff, f"{TOP}.lef"), "READBACK_TOP": TOP,
                  "READBACK_OUTPUT": lef_table}, os.path.join(work, "lef.log"))
    rows = read_table(lef_table) if status == 0 and os.path.isfile(lef_table) else []
    macro = next((row for row in rows if row[0] == "macro"), None)
    size_ok = macro is not None and len(macro) == 5 and macro[2] == "BLOCK" and \
        abs(float(macro[3]) - (die[2] - die[0])) < 0.001 and abs(float(macro[4]) - (die[3] - die[1])) < 0.001
    checks.item(status == 0 and size_ok, f"lef: macro {macro[1:] if macro else 'none'} against a die of "
                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    pins = {row[1]: row for row in rows if row[0] == "pin"}
    signal_pins = {name for name, row in pins.items() if row[2] == "SIGNAL"}
    empty = sorted(name for name, row in pins.items() if int(row[4]) == 0)
    checks.item(signal_pins == set(port_bits) and not empty and set(SUPPLY_NETS) <= set(pins),
                f"lef: {len(signal_pins)} signal pins for {len(port_bits)} netlist ports, "
                f"supplies {sorted(set(pins) - signal_pins)}, {len(empty)} pins without shapes")

    # timing sessions: the flat views for every mode and corner, the liberty view in func
    wrapper = os.path.join(work, f"{TOP}_board.v")
    write_wrapper(wrapper, ports)
    sessions = {}
    for corner in CORNERS:
        for mode in MODES:
            sessions[("flat", mode, corner)] = {
                "READBACK_LIBERTY": " ".join(liberty(corner)),
                "READBACK_NETLIST": os.path.join(handoff, f"{TOP}_pg.v"),
                "READBACK_TOP": TOP,
                "READBACK_SPEF": os.path.join(handoff, f"{TOP}_{corner}.spef"),
                "READBACK_SDC": os.path.join(handoff, f"{TOP}_{mode}.sdc"),
            }
        sessions[("view", "func", corner)] = {
            "READBACK_LIBERTY": os.path.join(handoff, f"{TOP}_{corner}.lib"),
            "READBACK_NETLIST": wrapper,
            "READBACK_TOP": f"{TOP}_board",
            "READBACK_SDC": os.path.join(handoff, f"{TOP}_func.sdc"),
        }

    def session(key):
        name = "_".join(key)
        environment = dict(sessions[key], READBACK_OUTPUT=os.path.join(work, f"{name}.tsv"))
        status = run(["sta", "-no_splash", "-exit", os.path.join(SCRIPTS, "readback_timing.tcl")], environment,
                     os.path.join(work, f"{name}.log"))
        return key, status, environment["READBACK_OUTPUT"]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for key, status, table in pool.map(session, sessions):
            results[key] = read_table(table) if status == 0 and os.path.isfile(table) else None
            if results[key] is None:
                checks.item(False, f"{' '.join(key)}: session failed with status {status}, "
                            f"see {os.path.join(work, '_'.join(key) + '.log')}")

    # parasitics: every loaded net with wire is annotated, and the port nets without wire are left to
    # their pin capacitance and the board load, as in the sign-off
    for corner in CORNERS:
        rows = results[("flat", "func", corner)]
        if rows is None:
            continue
        counts = {row[0]: int(row[1]) for row in rows if row[0] in ("annotation_unannotated", "annotation_partial",
                                                                     "loaded_nets")}
        unannotated = {row[2].replace("\\", ""): int(row[3]) for row in rows if row[0] == "unannotated"}
        loaded = {net for net, loads in unannotated.items() if loads > 0 and net not in SUPPLY_NETS}
        wired = sorted(loaded - bare_ports)
        pin_only = loaded & bare_ports
        annotated_bare = sorted(bare_ports - set(unannotated))
        partial = [row[1] for row in rows if row[0] == "partial" and row[1] not in SUPPLY_NETS]
        complete = "annotation_unannotated" in counts and "annotation_partial" in counts and "loaded_nets" in counts
        others = counts.get("annotation_unannotated", 0) - len(pin_only)
        checks.item(complete and not wired and not partial and not annotated_bare,
                    f"spef {corner}: {counts.get('loaded_nets', '?')} loaded nets, {len(wired)} unannotated besides "
                    f"the port nets without wire{' (' + ', '.join(wired[:5]) + ')' if wired else ''}, "
                    f"{len(partial)} partly annotated{' (' + ', '.join(partial[:5]) + ')' if partial else ''}; "
                    f"{len(pin_only)} of the {len(bare_ports)} port nets without wire on pin capacitance only, "
                    f"{len(annotated_bare)} with parasitics"
                    f"{' (' + ', '.join(annotated_bare[:5]) + ')' if annotated_bare else ''}; "
                    f"{others} drivers without a load or on a supply unannotated")

    with open(os.path.join(work, "port_nets_without_wire.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(bare_ports)))

    # liberty view against the flat timing of the same corner
    # a view stores each arc less the clock latency, so it cannot hold a bound that ignores the latency.
    # ports under such a bound are left out here and compared with the sign-off below
    latency_free = latency_free_ports(os.path.join(handoff, f"{TOP}_func.sdc"), port_bits)
    if latency_free:
        print(f"note liberty: {', '.join(latency_free)} left out of the view comparison, because their "
              "set_max_delay -ignore_clock_latency bound cannot be held by a timing view; their timing is "
              "that of the flat views and the sign-off")
    comparison = [("check", "mode", "corner", "port", "side", "view_ns", "reference_ns", "difference_ns", "start")]
    for corner in CORNERS:
        flat, view = results[("flat", "func", corner)], results[("view", "func", corner)]
        if flat is None or view is None:
            continue
        flat, view = port_slacks(flat), port_slacks(view)
        outside = []
        compared = 0
        for key in sorted(set(flat) | set(view)):
            if key[0] in latency_free:
                continue
            reference, modelled = flat.get(key), view.get(key)
            if reference is None and modelled is None:
                continue
            if reference is None or modelled is None:
                outside.append(f"{key[0]} {key[1]} {'only in the view' if reference is None else 'missing in the view'}")
                continue
            compared += 1
            difference = modelled[0] - reference[0]
            comparison.append(("view", "func", corner, key[0], key[1], f"{modelled[0]:.4f}", f"{reference[0]:.4f}",
                               f"{difference:+.4f}", reference[1]))
            if abs(difference) > MODEL_TOLERANCE:
                outside.append(f"{key[0]} {key[1]} {modelled[0]:.3f} against {reference[0]:.3f} ns")
        checks.item(not outside, f"liberty {corner}: {compared} port checks within {MODEL_TOLERANCE} ns of the flat "
                    f"views, {len(outside)} outside, {len(latency_free)} ports left out"
                    + (f": {'; '.join(outside[:8])}" if outside else ""))

    # flat views against the sign-off
    for corner in CORNERS:
        for mode in MODES:
            rows = results[("flat", mode, corner)]
            table = os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv")
            if rows is None:
                continue
            if not os.path.isfile(table):
                checks.item(False, f"signoff {mode} {corner}: no sign-off timing at {table}")
                continue
            ends = signoff_slacks(table)
            outside = []
            exact = bounded = 0
            for (port, side), path in sorted(port_slacks(rows).items()):
                if path is None:
                    continue
                slack, start, end = path
                if (side, end) not in ends:
                    outside.append(f"{port} {side}: the sign-off has no slack at {end}")
                    continue
                # where the sign-off names no path from the same start at that end, its worst path there
                # bounds the port's path
                if (side, end, start) in ends:
                    exact += 1
                    reference = ends[(side, end, start)][0]
                    comparison.append(("signoff", mode, corner, port, side, f"{slack:.4f}", f"{reference:.4f}",
                                       f"{slack - reference:+.4f}", start))
                    if abs(slack - reference) > SIGNOFF_TOLERANCE:
                        outside.append(f"{port} {side} {slack:.3f} against {reference:.3f} ns")
                else:
                    bounded += 1
                    reference, reference_start = ends[(side, end)]
                    if reference > slack + SIGNOFF_TOLERANCE:
                        outside.append(f"{port} {side} {slack:.3f} ns, above the sign-off's {reference:.3f} ns "
                                       f"at {end} from {reference_start}")
            checks.item(not outside, f"signoff {mode} {corner}: {exact} port paths within {SIGNOFF_TOLERANCE} ns of "
                        f"the sign-off, {bounded} bounded by it, {len(outside)} outside"
                        + (f": {'; '.join(outside[:6])}" + (" and more" if len(outside) > 6 else "") if outside else ""))

    with open(os.path.join(work, "comparison.tsv"), "w") as handle:
        for row in comparison:
            handle.write("\t".join(row) + "\n")
    print(f"handoff check: {checks.failed} failed, {checks.passed} passed; tables in {work}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
