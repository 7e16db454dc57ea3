#!/usr/bin/env python3
"""Write small layouts with a pool of spare cells, clean and with known faults, and check that
scripts/spare_check.py passes the clean one and names the fault of each other."""

import argparse
import os
import random
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DIE = 1200.0
CORE = (100.0, 1100.0)
ROW_HEIGHT = 3.78
SITE = 0.48
UNITS = 1000
SLOT = 6.24

# ordinary cells lie this close to the first three places, 25 um inside the check's reach, because a
# cluster's centre is the mean of its cells and lands a few um off its place
SPREAD = 225.0

# cluster places: three for the pool, a fourth for the oversized pool
TARGETS = [(330.0, 380.0), (780.0, 380.0), (555.0, 820.0), (555.0, 500.0)]
KEEP_OUT = (32.0, 16.0)

ORDINARY = [
    ("sg13g2_inv_1", ["A"], "Y"),
    ("sg13g2_nand2_1", ["A", "B"], "Y"),
    ("sg13g2_nor2_1", ["A", "B"], "Y"),
    ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    ("sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], "Y"),
    ("sg13g2_buf_1", ["A"], "X"),
]

# one cluster: (kind, master, count, inputs, output)
CLUSTER = [
    ("sdfrbp", "sg13g2_sdfrbp_1", 2, ["CLK", "D", "SCD", "SCE", "RESET_B"], "Q"),
    ("inv", "sg13g2_inv_1", 2, ["A"], "Y"),
    ("buf", "sg13g2_buf_1", 1, ["A"], "X"),
    ("bufx2", "sg13g2_buf_2", 1, ["A"], "X"),
    ("nand2", "sg13g2_nand2_1", 1, ["A", "B"], "Y"),
    ("nor2", "sg13g2_nor2_1", 1, ["A", "B"], "Y"),
    ("and2", "sg13g2_and2_1", 1, ["A", "B"], "X"),
    ("or2", "sg13g2_or2_1", 1, ["A", "B"], "X"),
    ("a21oi", "sg13g2_a21oi_1", 1, ["A1", "A2", "B1"], "Y"),
    ("o21ai", "sg13g2_o21ai_1", 2, ["A1", "A2", "B1"], "Y"),
    ("a22oi", "sg13g2_a22oi_1", 2, ["A1", "A2", "B1", "B2"], "Y"),
    ("xor2", "sg13g2_xor2_1", 1, ["A", "B"], "X"),
    ("xnor2", "sg13g2_xnor2_1", 1, ["A", "B"], "Y"),
    ("mux2", "sg13g2_mux2_1", 1, ["A0", "A1", "S"], "X"),
    ("dly", "sg13g2_dlygate4sd3_1", 1, ["A"], "X"),
]
TIE_HIGH = {"sg13g2_nand2_1", "sg13g2_and2_1", "sg13g2_a21oi_1"}

# cells of the pad ring, memories and fill, which the check must leave out of the count
OTHERS = [
    ("IO_CORNER_SW", "sg13g2_Corner", "FIXED", 0, 0),
    ("IO_FILL_SOUTH_0", "sg13g2_Filler2000", "FIXED", 180000, 0),
    ("u_pad_din", "sg13g2_IOPadIn", "FIXED", 300000, 0),
    ("IO_BOND_u_pad_din", "bondpad_70x70", "FIXED", 305000, 10000),
    ("u_memory.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", "FIXED", 160000, 950000),
]

# expected outcome of each case: the checks that must fail and a phrase that one of their lines holds
CASES = {
    "clean": (set(), "SPARE PASS"),
    "missing_flop": ({"mix"}, "cluster c01 holds 1 sg13g2_sdfrbp_1, needs 2"),
    "far_cell": ({"reach"}, "u_core.g[7] at"),
    "pool_above": ({"size"}, "100 spare cells lie outside"),
    "pool_below": ({"size"}, "75 spare cells lie outside"),
    "open_input": ({"ties"}, "input B of spare_c01_nand2_0 is unconnected"),
    "scan_enable_high": ({"ties"}, "flop input SCE of spare_c00_sdfrbp_1"),
    "tie_fanout": ({"ties"}, "has 9 loads, limit 8"),
    "output_used": ({"ties"}, "output Y of spare_c02_inv_0 is on n_100"),
    "no_spares": ({"size"}, "no spare cells named spare_*"),
}


def read_sizes(path):
    sizes = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"] and not line.startswith(" "):
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes.setdefault(name, float(words[1]))
    return sizes


def rows():
    count = int((CORE[1] - CORE[0]) / ROW_HEIGHT)
    return [(index, CORE[0] + index * ROW_HEIGHT, "N" if index % 2 == 0 else "FS") for index in range(count)]


def snap(value):
    return round(value / SITE) * SITE


def build(cell_count, cluster_count, widths, seed=7):
    layout_rows = rows()
    randomizer = random.Random(seed)

    # spare clusters, packed into five rows about their place
    spares = []
    for number in range(cluster_count):
        label = f"c{number:02d}"
        target = TARGETS[number]
        logic = []
        for kind, master, count, inputs, output in CLUSTER:
            for copy in range(count):
                logic.append({"name": f"spare_{label}_{kind}_{copy}", "master": master, "cluster": label,
                              "inputs": inputs, "output": output, "pins": {}})
        low = [(cell, pin) for cell in logic if cell["master"] not in TIE_HIGH for pin in cell["inputs"]]
        high = [(cell, pin) for cell in logic if cell["master"] in TIE_HIGH for pin in cell["inputs"]]
        ties = []
        for loads, master, letter, output in ((low, "sg13g2_tielo", "lo", "L_LO"),
                                              (high, "sg13g2_tiehi", "hi", "L_HI")):
            for group in range((len(loads) + 7) // 8):
                net = f"spare_{label}_{letter}{group}"
                ties.append({"name": f"spare_{label}_tie{letter}_{group}", "master": master, "cluster": label,
                             "inputs": [], "output": output, "pins": {output: net}})
                for cell, pin in loads[group * 8:(group + 1) * 8]:
                    cell["pins"][pin] = net
        members = sorted(logic + ties, key=lambda cell: -widths[cell["master"]])
        centre_row = min(layout_rows, key=lambda row: abs(row[1] + ROW_HEIGHT / 2 - target[1]))[0]
        lines = {index: [] for index in range(centre_row - 2, centre_row + 3)}
        for cell in members:
            line = min(lines, key=lambda index: sum(widths[other["master"]] for other in lines[index]))
            lines[line].append(cell)
        for index, cells in lines.items():
            x = snap(target[0] - sum(widths[cell["master"]] for cell in cells) / 2)
            for cell in cells:
                cell["x"], cell["y"], cell["orient"] = x, layout_rows[index][1], layout_rows[index][2]
                x += widths[cell["master"]]
        spares.extend(logic + ties)

    # ordinary cells on free slots within reach of the first three places
    slots = []
    for index, y, orient in layout_rows:
        x = CORE[0]
        while x + SLOT <= CORE[1]:
            centre = (x + SLOT / 2, y + ROW_HEIGHT / 2)
            near = min(abs(centre[0] - tx) + abs(centre[1] - ty) for tx, ty in TARGETS[:3])
            blocked = any(abs(centre[0] - tx) < KEEP_OUT[0] and abs(centre[1] - ty) < KEEP_OUT[1]
                          for tx, ty in TARGETS)
            if near <= SPREAD and not blocked:
                slots.append((x, y, orient))
            x = snap(x + SLOT)
    if len(slots) < cell_count:
        sys.exit(f"spare faults: only {len(slots)} slots for {cell_count} cells")
    ordinary = []
    for number, (x, y, orient) in enumerate(sorted(randomizer.sample(slots, cell_count), key=lambda slot: slot[1:])):
        master, inputs, output = ORDINARY[number % len(ORDINARY)]
        source = f"n_{number - 1}" if number else "din"
        target = f"n_{number}" if number < cell_count - 1 else "dout"
        ordinary.append({"name": f"u_core.g[{number}]", "master": master, "x": x, "y": y, "orient": orient,
                         "inputs": inputs, "output": output,
                         "pins": {**{pin: source for pin in inputs}, output: target}})
    return {"ordinary": ordinary, "spares": spares}


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, cells):
    layout_rows = rows()
    sites = int((CORE[1] - CORE[0]) / SITE)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_test ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {int(DIE * UNITS)} {int(DIE * UNITS)} ) ;"]
    for index, y, orient in layout_rows:
        lines.append(f"ROW ROW_{index} CoreSite {int(CORE[0] * UNITS)} {round(y * UNITS)} {orient} "
                     f"DO {sites} BY 1 STEP {int(SITE * UNITS)} 0 ;")
    lines.append(f"COMPONENTS {len(cells) + len(OTHERS) + 2} ;")
    for name, master, status, x, y in OTHERS:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
    # fill over two lines, as some writers put it
    lines.append(f"    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST\n      + PLACED ( {int(CORE[0] * UNITS)} "
                 f"{int(CORE[0] * UNITS)} ) N ;")
    lines.append(f"    - FILLER_0_2 sg13g2_decap_4 + SOURCE DIST + PLACED ( {int(CORE[0] * UNITS) + 960} "
                 f"{int(CORE[0] * UNITS)} ) N ;")
    for cell in cells:
        lines.append(f"    - {def_name(cell['name'])} {cell['master']} + PLACED ( {round(cell['x'] * UNITS)} "
                     f"{round(cell['y'] * UNITS)} ) {cell['orient']} ;")
    lines += ["END COMPONENTS", "NETS 1 ;", "    - din ( PIN din ) ;", "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def verilog_name(name):
    return f"\\{name} " if any(character in name for character in "[].") else name


def write_verilog(path, layout):
    cells = layout["ordinary"] + layout["spares"]
    nets = sorted({net for cell in cells for net in cell["pins"].values() if net not in ("din", "dout")})
    lines = ["module spare_test (din,", "    dout);", " input din;", " output dout;", ""]
    lines += [f" wire {net};" for net in nets]
    lines.append("")
    for number, cell in enumerate(cells):
        pins = [f".{pin}({cell['pins'][pin]})" for pin in cell["inputs"] + [cell["output"]] if pin in cell["pins"]]
        # open outputs: written empty for odd clusters, left out for the others
        if cell["output"] not in cell["pins"] and cell.get("cluster", "c00")[-1] in "13579":
            pins.append(f".{cell['output']}()")
        lines.append(f" {cell['master']} {verilog_name(cell['name'])} (" + ",\n    ".join(pins) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def spare(layout, name):
    return next(cell for cell in layout["spares"] if cell["name"] == name)


def make_case(case, widths):
    counts = {"pool_above": (4000, 4), "pool_below": (7600, 3)}
    cell_count, cluster_count = counts.get(case, (4000, 3))
    layout = build(cell_count, cluster_count, widths)
    release = build(cell_count, 0, widths)["ordinary"]

    if case == "missing_flop":
        layout["spares"].remove(spare(layout, "spare_c01_sdfrbp_1"))
    elif case == "far_cell":
        cell = layout["ordinary"][7]
        cell["x"], cell["y"], cell["orient"] = 1040.16, rows()[250][1], rows()[250][2]
    elif case == "open_input":
        del spare(layout, "spare_c01_nand2_0")["pins"]["B"]
    elif case == "scan_enable_high":
        spare(layout, "spare_c00_sdfrbp_1")["pins"]["SCE"] = "spare_c00_hi0"
    elif case == "tie_fanout":
        spare(layout, "spare_c02_nor2_0")["pins"]["A"] = "spare_c02_lo0"
    elif case == "output_used":
        spare(layout, "spare_c02_inv_0")["pins"]["Y"] = "n_100"
    elif case == "no_spares":
        layout["spares"] = []
    return layout, release


def judge(case, output, code):
    lines = output.strip().splitlines()
    failed = {line.split(":", 1)[0][5:] for line in lines if line.startswith("FAIL ")}
    checks, phrase = CASES[case]
    if not checks:
        return code == 0 and not failed and lines[-1:] == [phrase]
    return code == 1 and failed == checks and any(line.startswith("FAIL") and phrase in line for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="work folder, kept (default: a temporary folder)")
    parser.add_argument("--check", default=str(ROOT / "scripts" / "spare_check.py"), help="check under test")
    parser.add_argument("--verbose", action="store_true", help="show the check's output of every case")
    args = parser.parse_args()

    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("spare faults: FLOW_HOME is not set")
    lef = Path(flow) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"
    if not lef.is_file():
        sys.exit(f"spare faults: no {lef}")
    widths = read_sizes(lef)

    temporary = None if args.out else tempfile.TemporaryDirectory(prefix="spare_faults_")
    work = Path(args.out or temporary.name)
    start = time.time()
    wrong = []
    for case in CASES:
        folder = work / case
        folder.mkdir(parents=True, exist_ok=True)
        layout, release = make_case(case, widths)
        write_def(folder / "final.def", layout["ordinary"] + layout["spares"])
        write_verilog(folder / "final.v", layout)
        write_def(folder / "release.def", release)
        command = [sys.executable, args.check, str(folder / "final.def"), "--netlist", str(folder / "final.v"),
                   "--release", str(folder / "release.def"), "--lef", str(lef)]
        if case == "clean":
            with open(folder / "plan.tsv", "w") as plan:
                for cell in layout["spares"]:
                    plan.write(f"cell\t{cell['name']}\t{cell['master']}\t{round(cell['x'] * UNITS)}\t"
                               f"{round(cell['y'] * UNITS)}\t{cell['orient']}\tspare_{cell['cluster']}\n")
            command += ["--plan", str(folder / "plan.tsv"), "--table", str(folder / "spares.csv"),
                        "--rst", str(folder / "spares.rst")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
        (folder / "check.log").write_text(output)
        good = judge(case, output, result.returncode)
        if case == "clean" and good:
            table = (folder / "spares.csv").read_text().splitlines()
            good = len(table) == 76 and "size: 4000 placed standard cells" in output
        print(f"{'pass' if good else 'FAIL'} {case}", flush=True)
        if not good or args.verbose:
            for line in output.strip().splitlines():
                print(f"    {line}")
        if not good:
            wrong.append(case)

    print(f"spare faults: {len(CASES) - len(wrong)} of {len(CASES)} cases as expected in {time.time() - start:.1f} s")
    if temporary:
        temporary.cleanup()
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
