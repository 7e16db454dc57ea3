#!/usr/bin/env python3
"""Write small layouts with known antenna cases and check that the antenna decks see them.

Each layout holds one gate: GatPoly across Activ, a poly contact beside it and a
Metal1 strip of 40 um2 on the contact, 300 times the gate's area of 0.13 um2,
against the kit's limit of 200 without a protection diode:

  clean          an n+ diode of 1 um2 joined to the strip by Metal1
  no_diode       no diode: both decks must flag it (Ant.b_Metal1)
  higher_diode   the same diode, joined to the strip only through Via1 and
                 Metal2: the kit's deck, which takes any diode on the net, passes
                 it, and the strict form must flag it

The script runs scripts/antenna_decks.py on each and fails unless every deck
gives the markers expected above."""

import argparse
import importlib.util
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}
# expected markers: (kit deck, strict form), as none or some
EXPECTED = {"clean": (False, False), "no_diode": (True, True), "higher_diode": (False, True)}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def write_case(name, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_" + name)
    # transistor: Activ 1.0 um high, GatPoly 0.13 um wide across it; the gate is 0.13 um2
    box(top, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(top, layout, "GatPoly", 0.435, -0.2, 0.565, 1.6)
    # poly pad on field with a contact, covered by Metal1
    box(top, layout, "GatPoly", 0.3, 1.4, 0.7, 1.8)
    box(top, layout, "Cont", 0.42, 1.52, 0.58, 1.68)
    box(top, layout, "Metal1", 0.35, 1.45, 0.65, 1.75)
    # the strip: 1 um by 40 um of Metal1 on the contact's pad
    box(top, layout, "Metal1", 0.35, 1.45, 1.35, 41.45)
    if name in ("clean", "higher_diode"):
        # n+ diode of 1 um2 with a contact, away from the transistor
        box(top, layout, "Activ", 5.0, 0.0, 6.0, 1.0)
        box(top, layout, "Cont", 5.42, 0.42, 5.58, 0.58)
        box(top, layout, "Metal1", 5.35, 0.35, 5.65, 0.65)
    if name == "clean":
        # joined by Metal1
        box(top, layout, "Metal1", 0.35, 0.35, 5.65, 0.65)
        box(top, layout, "Metal1", 0.35, 0.35, 0.65, 1.75)
    if name == "higher_diode":
        # joined only by Metal2, through one Via1 at each end
        box(top, layout, "Via1", 0.76, 41.0, 0.95, 41.19)
        box(top, layout, "Metal2", 0.7, 40.9, 5.7, 41.3)
        box(top, layout, "Metal2", 5.3, 0.3, 5.7, 41.3)
        box(top, layout, "Via1", 5.405, 0.405, 5.595, 0.595)
    layout.write(str(path))
    return top.name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    spec = importlib.util.spec_from_file_location("antenna_decks", ROOT / "scripts" / "antenna_decks.py")
    decks = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(decks)

    failures = 0
    for name, (kit_expected, strict_expected) in EXPECTED.items():
        gds = out / f"{name}.gds"
        top = write_case(name, gds)
        folder = out / name
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "antenna_decks.py"), str(gds), "--top", top,
                                 "--out", str(folder), "--threads", str(arguments.threads)],
                                capture_output=True, text=True)
        for deck, expected in (("kit", kit_expected), ("strict", strict_expected)):
            report = folder / f"antenna_{deck}.lyrdb"
            if not report.exists():
                print(f"FAIL {name} {deck}: no report; the decks' output was:\n{result.stdout}{result.stderr}")
                failures += 1
                continue
            counts = decks.markers(report)
            total = sum(counts.values())
            detail = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
            ok = (total > 0) == expected
            print(f"{'pass' if ok else 'FAIL'} {name} {deck}: {total} markers ({detail}), expected "
                  f"{'some' if expected else 'none'}")
            failures += 0 if ok else 1
    print(f"antenna faults: {'passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
