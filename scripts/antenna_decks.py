#!/usr/bin/env python3
"""Run the kit's antenna deck and a stricter form of it on a GDS.

The kit's deck flags a gate with a diode anywhere on its net as protected, even
where only a higher metal joins the diode to the gate. The stricter form takes
the diode into each layer's own net, so a gate counts as protected on a layer
only if the diode is joined to it by that layer or a lower one."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def strict_deck(kit_deck):
    text = kit_deck.read_text()
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in edits:
        if old not in text:
            sys.exit(f"antenna_decks.py: the kit's deck has no '{old}', so the strict form cannot be made")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", r"\1script_dir = '%s'" % DECKS, text, flags=re.M)
    if count != 1:
        sys.exit("antenna_decks.py: the kit's deck sets script_dir %d times, not once" % count)
    return text


def markers(report):
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # the deck reads and writes paths from the layout's folder, so they are made absolute
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(arguments.gds).resolve()
    kit_deck = DECKS / "antenna.drc"
    decks = {"kit": kit_deck, "strict": out / "antenna_strict.drc"}
    decks["strict"].write_text(strict_deck(kit_deck))

    failed = False
    for name, deck in decks.items():
        report = out / f"antenna_{name}.lyrdb"
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
                   "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
        with open(out / f"antenna_{name}.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not report.exists():
            print(f"FAIL antenna {name}: the deck stopped with status {status}, see {out}/antenna_{name}.log")
            failed = True
            continue
        counts = markers(report)
        total = sum(counts.values())
        detail = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
        print(f"antenna {name}: {total} markers ({detail}), {report}")
        failed = failed or total > 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
