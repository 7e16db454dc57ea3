#!/usr/bin/env python3
"""Run the shift simulation of every scan chain on a netlist.

The words after -- start the simulator. They must compile and run the bench
in one call, take source files and plusargs after them, and start from X with
the kit's cell models and their specify blocks off."""

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def kit_models():
    with open(os.path.join(PROJECT, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    return ([os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
            + [os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
            + [os.path.join(sram, f"{macro}.v") for macro in macros])


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s DESCRIPTION [--netlist FILE] [--seed N] -- SIMULATOR ...")
    parser.add_argument("description", help="chain description of the netlist (JSON)")
    parser.add_argument("--netlist", help="netlist to simulate (default: the one the description names)")
    parser.add_argument("--seed", type=int, default=1)
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("the simulator command must follow --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    simulator = words[split + 1:]

    with open(arguments.description) as handle:
        description = json.load(handle)
    netlist = arguments.netlist or description["netlist"]
    plusargs = [f"+seed={arguments.seed}"]
    for entry in description["chains"]:
        plusargs += [f"+length{entry['chain']}={entry['length']}", f"+inverted{entry['chain']}={int(entry['inverted'])}"]
    command = simulator + kit_models() + [netlist, os.path.join(HERE, "scan_shift_tb.sv")] + plusargs

    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    lines = result.stdout.splitlines()
    finished = "SHIFT PASS" in lines or "SHIFT FAIL" in lines
    for line in lines if finished else lines[-20:]:
        if not finished or line.startswith(("shift:", "chain ", "SHIFT ")):
            print(line)
    passed = result.returncode == 0 and "SHIFT PASS" in lines and "SHIFT FAIL" not in lines
    print(f"scan shift: {'passed' if passed else 'failed'} on {netlist} in {seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
