#!/usr/bin/env python3
"""Compare the netlist of a layout with spares against the synthesis of its RTL by random simulation."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched rtl")
    parser.add_argument("--lib", action="append", required=True, help="liberty file, repeatable")
    parser.add_argument("--patterns", type=int, default=131072, help="random patterns, a multiple of 64")
    parser.add_argument("--seed", default="tofino")
    parser.add_argument("--show", type=int, default=10, help="differences listed")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="registers of unused spare cells, which the synthesis does not have")
    options = parser.parse_args()
    start = time.time()
    width = max(64, options.patterns // 64 * 64)
    scan_outputs = set(options.scan_outputs.split(","))

    try:
        cells = eco_patch.read_liberty(options.lib)
        layout = eco_patch.Netlist(options.layout, cells)
        patched = eco_patch.Netlist(options.patched, cells)
        layout_model = eco_patch.Model(layout, cells, "layout", scan_outputs)
        patched_model = eco_patch.Model(patched, cells, "patched", scan_outputs)
        layout_model.simulate(width, options.seed)
        patched_model.simulate(width, options.seed)
        layout_ends = layout_model.endpoint_values(options.seed)
        patched_ends = patched_model.endpoint_values(options.seed)
        changed, vanished = eco_patch.compare(layout_ends, patched_ends, layout_model, patched_model)
    except eco_patch.PatchError as error:
        print(f"fix check: FAIL: {error}")
        return 1

    spares = [key for key in vanished if key[0] == "reg" and str(key[1]).startswith(options.spare_prefix)]
    vanished = [key for key in vanished if key not in spares]
    for key in sorted(changed, key=str)[:options.show]:
        print(f"differs: {key}")
    for key in sorted(vanished, key=str)[:options.show]:
        print(f"no counterpart: {key}")
    print(f"layout against the patched netlist: {len(changed)} endpoints differ, {len(vanished)} have no "
          f"counterpart, {len(spares)} spare registers left out, {len(layout_ends)} compared on {width} "
          f"patterns in {time.time() - start:.0f} s")
    if changed or vanished:
        print("fix check: FAIL: the layout's netlist is not the patched netlist")
        return 1
    print("fix check: the layout's netlist equals the patched netlist on these patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
