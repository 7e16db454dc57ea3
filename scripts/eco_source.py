#!/usr/bin/env python3
"""Point the design.json of a patched copy of the sources at the copied files."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_source.py COPY")
    copy = Path(sys.argv[1])
    path = copy / "design.json"
    design = json.loads(path.read_text())
    prefix = copy.as_posix() + "/"

    # files, bench and model of the copy; the bench reads its cases from the copy too
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    bench["plusargs"] = [words + " +cases=" + prefix + "tests/cases" for words in bench["plusargs"]]
    design["model"] = prefix + design["model"]

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(name).exists():
            sys.exit(f"eco_source.py: {name} is missing from the copy")
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{path}: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
