#!/usr/bin/env python3
"""Write the pad list of a chip from its DEF: one row a pad, with its cell,
side, slot along the side, centre, bond pad centre, signal, direction,
function, clock or reset domain and supplies."""

import argparse
import csv
import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEF = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_io.lef", "bondpad_70x70.lef")]
BOND_PREFIX = "IO_BOND_"
CORNER_CELL = "sg13g2_Corner"
SIDES = ("north", "east", "south", "west")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# function and domain of each port, first match wins
FUNCTIONS = [
    ("clk_core", "core clock", "clk_core"),
    ("clk_smp", "sample clock", "clk_smp"),
    ("clk_out", "output clock", "clk_out"),
    ("rst_core_n", "core reset, active low", "asynchronous, released in clk_core, clk_smp and clk_out"),
    ("rst_smp_n", "sample reset, active low", "asynchronous, released in clk_smp and clk_core"),
    ("rst_out_n", "output reset, active low", "asynchronous, released in clk_out and clk_core"),
    ("smp_i[[]*", "sample or packet word, I", "clk_smp"),
    ("smp_q[[]*", "sample or packet word, Q", "clk_smp"),
    ("smp_valid", "sample word present", "clk_smp"),
    ("smp_sop", "packet header", "clk_smp"),
    ("out_data[[]*", "record byte", "clk_out"),
    ("out_valid", "byte offered", "clk_out"),
    ("out_sop", "first byte of a record", "clk_out"),
    ("out_ready", "byte taken", "clk_out"),
    ("test_mode", "test mode, low in operation", "static"),
    ("scan_en", "scan shift enable", "clk_core (test)"),
    ("scan_in[[]*", "scan chain input", "clk_core (test)"),
    ("scan_out[[]*", "scan chain output", "clk_core (test)"),
    ("VDD", "core supply, 1.2 V", ""),
    ("VSS", "core ground", ""),
    ("IOVDD", "pad supply, 3.3 V", ""),
    ("IOVSS", "pad ground", ""),
]


def function_of(signal):
    for pattern, function, domain in FUNCTIONS:
        if fnmatch.fnmatchcase(signal, pattern):
            return function, domain
    return None


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "supply_pins": []}
                    pin = None
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    macros[name]["supply_pins"].append(pin)
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}
        self.pins = {}
        self.net_use = {}
        self.net_of = {}
        self.wildcard = {}
        section = None
        statement = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                        self.die = tuple(value / self.units for value in numbers[:4])
                    continue
                if words[0] == "-":
                    statement = [line]
                elif statement is not None:
                    statement.append(line)
                else:
                    continue
                # components and pins are read whole, nets only up to their first option
                if section in ("NETS", "SPECIALNETS"):
                    text = " ".join(statement)
                    cut = re.search(r"\s\+\s|;", text)
                    if cut is None:
                        continue
                    self.add_net(text[:cut.start()], text[cut.start():])
                    statement = None
                elif ";" in line:
                    if section == "COMPONENTS":
                        self.add_component(" ".join(statement))
                    else:
                        self.add_pin(" ".join(statement))
                    statement = None

    def add_component(self, text):
        words = text.split()
        placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if placed is None:
            return
        self.components[words[1]] = {
            "master": words[2],
            "x": int(placed.group(1)) / self.units,
            "y": int(placed.group(2)) / self.units,
            "orient": placed.group(3),
        }

    def add_pin(self, text):
        words = text.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        self.pins[words[1]] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
        }

    def add_net(self, head, rest):
        words = head.split()
        name = words[1]
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        if use:
            self.net_use[name] = use.group(1).lower()
        for instance, pin in CONNECTION.findall(head):
            if instance == "*":
                self.wildcard.setdefault(pin, name)
            elif instance != "PIN":
                self.net_of[(instance, pin)] = name


def side_of(x, y, die):
    distances = {"north": die[3] - y, "east": die[2] - x, "south": y - die[1], "west": x - die[0]}
    return min(SIDES, key=lambda side: distances[side])


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2.0, component["y"] + height / 2.0


def rst_table(rows, source):
    lines = [
        f".. Written by scripts/pin_list.py --rst from {source}.",
        "",
        ".. list-table:: Pads",
        "   :header-rows: 1",
        "",
    ]
    header = ["side", "slot", "pad", "cell", "centre (um)", "bond pad centre (um)", "signal", "direction", "function",
              "clock or reset domain", "supplies"]
    table = [header]
    for row in rows:
        table.append([row["side"], str(row["slot"]), f"``{row['pad']}``", f"``{row['cell']}``",
                      f"{row['x_um']:.1f}, {row['y_um']:.1f}", f"{row['bond_x_um']:.1f}, {row['bond_y_um']:.1f}",
                      f"``{row['signal']}``", row["direction"], row["function"], row["domain"], row["supplies"]])
    for row in table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the chip")
    parser.add_argument("-o", "--output", required=True, help="pad list to write (CSV)")
    parser.add_argument("--lef", action="append", help="LEF of the pads and bond pads (default: the platform's)")
    parser.add_argument("--rst", help="also write the list as an RST table")
    parser.add_argument("--source", help="layout or run named in the RST table's note (default: the DEF)")
    arguments = parser.parse_args()

    macros = read_macros(arguments.lef or LEF)
    design = Def(arguments.def_file)
    problems = []

    rows = []
    for name, component in design.components.items():
        macro = macros.get(component["master"])
        if macro is None or not macro["class"].startswith("PAD") or macro["class"].endswith("SPACER"):
            continue
        x, y = centre(component, macros)
        bond = design.components.get(BOND_PREFIX + name)
        if bond is None:
            problems.append(f"{name} has no bond pad {BOND_PREFIX}{name}")
            bond_x, bond_y = float("nan"), float("nan")
            signal = design.net_of.get((name, "pad"))
        else:
            bond_x, bond_y = centre(bond, macros)
            signal = design.net_of.get((BOND_PREFIX + name, "pad")) or design.net_of.get((name, "pad"))
        if signal is None:
            problems.append(f"{name} is on no net")
            signal = ""
        pin = design.pins.get(signal)
        if pin is None:
            problems.append(f"{name} is on net {signal}, which is no port of the chip")
            direction = ""
        elif pin["use"] in ("power", "ground"):
            direction = pin["use"]
        else:
            direction = pin["direction"]
        known = function_of(signal)
        if known is None:
            problems.append(f"{name} carries {signal}, which has no function in the table")
            known = ("", "")
        supplies = sorted({design.net_of.get((name, pin)) or design.wildcard.get(pin, "")
                           for pin in macros[component["master"]]["supply_pins"]})
        if "" in supplies or not supplies:
            problems.append(f"{name} has a supply pin on no net")
        rows.append({
            "pad": name,
            "cell": component["master"],
            "side": side_of(x, y, design.die),
            "x_um": x,
            "y_um": y,
            "bond_x_um": bond_x,
            "bond_y_um": bond_y,
            "signal": signal,
            "direction": direction,
            "function": known[0],
            "domain": known[1],
            "supplies": " ".join(supplies),
        })

    # slots are one pad wide and count from the west end of the north and south rows and from the south end
    # of the others. each row starts at the inner edge of the corner cell at that end
    pitch = max(macros[row["cell"]]["size"][0] for row in rows)
    corners = [component for component in design.components.values() if component["master"] == CORNER_CELL]
    if len(corners) != 4:
        problems.append(f"{len(corners)} corner cells ({CORNER_CELL}), not 4")
        corner_size = 0.0
        corner_x = corner_y = [design.die[0]]
    else:
        corner_size = macros[CORNER_CELL]["size"][0]
        corner_x = [corner["x"] for corner in corners]
        corner_y = [corner["y"] for corner in corners]
    for row in rows:
        if row["side"] in ("north", "south"):
            start = min(corner_x) + corner_size
            centre_along = row["x_um"]
        else:
            start = min(corner_y) + corner_size
            centre_along = row["y_um"]
        row["slot"] = int(round((centre_along - start - pitch / 2.0) / pitch))
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["slot"]))

    signals = {row["signal"] for row in rows}
    for name, pin in design.pins.items():
        if name not in signals:
            problems.append(f"port {name} has no pad")

    columns = ["pad", "cell", "side", "slot", "x_um", "y_um", "bond_x_um", "bond_y_um", "signal", "direction",
               "function", "domain", "supplies"]
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(rst_table(rows, arguments.source or os.path.normpath(arguments.def_file)))

    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    supplies = sum(row["direction"] in ("power", "ground") for row in rows)
    print(f"pin list: {len(rows)} pads ({counts}), {supplies} of them supply pads, written to {arguments.output}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
