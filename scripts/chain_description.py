#!/usr/bin/env python3
"""Write the scan chain description of a stitched netlist: for each chain its
ports, stagger group, length, inversions and flops in shift order."""

import argparse
import json
import os
import re
import sys

from scan_groups import CHAINS, LIBERTY, Design, liberty_groups

TEST_MODE_PORT = "test_mode"
SPARE_PREFIX = "spare_"


class ChainError(Exception):
    pass


def pad_cells(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            groups = liberty_groups(handle.read())
        for library in groups:
            for kind, arguments, children in library[2] or []:
                if kind == "cell" and children is not None and any(
                        name == "pad_cell" and value == "true" for name, value, nested in children if nested is None):
                    names.add(arguments[0])
    return names


def and_inputs(cell):
    if len(cell.inputs) != 2 or len(cell.outputs) != 1:
        return None
    terms = re.split(r"[*&]", cell.functions.get(cell.outputs[0], "").replace("(", "").replace(")", ""))
    return cell.inputs if sorted(terms) == sorted(cell.inputs) else None


class Walker:
    def __init__(self, design, pads):
        self.design = design
        self.pads = pads

    def is_pad(self, instance):
        return self.design.netlist.instances[instance][0] in self.pads

    # test_mode reaches a gate through its input pad and buffers, never through an inverter
    def from_port(self, net, port):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.design.netlist.drivers.get(net)
            if driver is None:
                return False
            instance, pin = driver
            if instance is None:
                return pin == port
            if not self.design.is_repeater(instance) or self.design.inverts(instance):
                return False
            net = self.design.netlist.net(instance, self.design.cell(instance).inputs[0])
        return False

    # the walk runs from scan_out back to scan_in, because every net has one
    # driver, whereas a Q net also feeds functional logic and repair buffers
    def walk(self, chain):
        design = self.design
        netlist = design.netlist
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if scan_out not in netlist.ports:
            raise ChainError(f"the netlist has no port {scan_out}")
        flops = []
        inversions = []
        inverted = False
        count = 0
        out_pad = in_pad = gate = None
        net = scan_out
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {chain} loops at net {net}")
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                raise ChainError(f"chain {chain} breaks at undriven net {net}")
            instance, pin = driver
            if instance is None:
                if pin != scan_in:
                    raise ChainError(f"chain {chain} starts at port {pin}, not {scan_in}")
                break
            if in_pad is not None:
                raise ChainError(f"chain {chain} runs on through {instance} behind the scan_in pad {in_pad}")
            cell = design.cell(instance)
            if cell is None:
                raise ChainError(f"chain {chain} breaks at {instance}, a cell without a liberty view")
            if out_pad is None:
                if not self.is_pad(instance):
                    raise ChainError(f"{scan_out} is driven by {instance} ({cell.name}), not by its pad")
                out_pad = instance
                net = netlist.net(instance, cell.inputs[0])
            elif self.is_pad(instance):
                in_pad = instance
                net = netlist.net(instance, cell.inputs[0])
            elif cell.flop_clock is not None:
                if cell.scan_in is None:
                    raise ChainError(f"chain {chain} runs through {instance}, which is no scan flop")
                if pin in cell.inverted_outputs:
                    inverted = not inverted
                    count += 1
                flops.append(instance)
                inversions.append(inverted)
                net = netlist.net(instance, cell.scan_in)
            elif cell.latch_data is not None:
                net = netlist.net(instance, cell.latch_data)
            elif design.is_repeater(instance):
                if design.inverts(instance):
                    inverted = not inverted
                    count += 1
                net = netlist.net(instance, cell.inputs[0])
            elif and_inputs(cell) is not None:
                if flops:
                    raise ChainError(f"chain {chain} runs through the gate {instance} between its flops")
                first, second = (netlist.net(instance, name) for name in and_inputs(cell))
                if self.from_port(first, TEST_MODE_PORT):
                    net = second
                elif self.from_port(second, TEST_MODE_PORT):
                    net = first
                else:
                    raise ChainError(f"chain {chain} breaks at the gate {instance} ({cell.name}), "
                                     f"which takes neither input from {TEST_MODE_PORT}")
                gate = instance
            else:
                raise ChainError(f"chain {chain} breaks at {instance}/{pin} ({cell.name})")
            if net is None:
                raise ChainError(f"chain {chain} breaks at an open input of {instance}")
            if net[0].isdigit() or net[0] == "'":
                raise ChainError(f"chain {chain} is tied to {net} at {instance}")
        if in_pad is None:
            raise ChainError(f"chain {chain} reaches {scan_in} without its pad")
        if not flops:
            raise ChainError(f"chain {chain} holds no flop")

        # inversions so far count from scan_out back to each flop's output
        flops.reverse()
        inversions.reverse()
        held_inverted = [flop for flop, parity in zip(flops, inversions) if parity != inverted]
        groups = sorted({design.flop_group(flop) for flop in flops}, key=lambda group: -1 if group is None else group)
        if len(groups) != 1 or groups[0] is None:
            raise ChainError(f"chain {chain} spans stagger groups {groups}")
        return {
            "chain": chain,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "scan_in_pad": in_pad,
            "scan_out_pad": out_pad,
            "scan_out_gate": gate,
            "group": groups[0],
            "length": len(flops),
            "inversions": count,
            "inverted": inverted,
            "inverted_flops": held_inverted,
            "flops": flops,
        }


def rst_table(chains, source):
    lines = [
        f".. Written by scripts/chain_description.py --rst from {source}.",
        "",
        ".. list-table:: Scan chains",
        "   :header-rows: 1",
        "",
    ]
    header = ["chain", "group", "scan_in", "scan_out", "length", "inversions", "first flop", "last flop"]
    rows = [header] + [[str(entry["chain"]), str(entry["group"]), f"``{entry['scan_in']}``", f"``{entry['scan_out']}``",
                        f"{entry['length']:,}", str(entry["inversions"]), f"``{entry['flops'][0]}``",
                        f"``{entry['flops'][-1]}``"] for entry in chains]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with the stitched chains")
    parser.add_argument("-o", "--output", required=True, help="description to write (JSON)")
    parser.add_argument("--liberty", action="append", help="liberty files for the cells (default: the kit's slow corner)")
    parser.add_argument("--rst", help="also write the chains as an RST table")
    parser.add_argument("--source", help="layout or run named in the RST table's note (default: the netlist)")
    arguments = parser.parse_args()

    liberty = arguments.liberty or LIBERTY
    design = Design(arguments.netlist, liberty)
    walker = Walker(design, pad_cells(liberty))
    chains = []
    failed = False
    for chain in range(CHAINS):
        try:
            chains.append(walker.walk(chain))
        except ChainError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        entry = chains[-1]
        expected = chain // 2
        if entry["group"] != expected:
            print(f"FAIL chain {chain} lies in group {entry['group']}, not {expected}")
            failed = True
        gate = f" through {entry['scan_out_gate']}" if entry["scan_out_gate"] else ""
        print(f"chain {chain}: {entry['length']} flops in group {entry['group']}, {entry['inversions']} inversions{gate}, "
              f"first {entry['flops'][0]}, last {entry['flops'][-1]}")
    if failed:
        print("chain description: not written")
        return 1

    # spare flops wait off the chains with their scan input on a tie cell; one that a fix has joined to a
    # chain counts again
    on_chains = sum(entry["length"] for entry in chains)
    scan_flops = 0
    spares = 0
    for flop in design.flops():
        scan_in = design.cell(flop).scan_in
        if scan_in is None:
            continue
        driver = design.netlist.drivers.get(design.netlist.net(flop, scan_in))
        if flop.startswith(SPARE_PREFIX) and driver and driver[0] and \
                design.netlist.instances[driver[0]][0].startswith("sg13g2_tie"):
            spares += 1
        else:
            scan_flops += 1
    print(f"spare scan flops off the chains: {spares}")
    if on_chains != scan_flops:
        print(f"FAIL {on_chains} of {scan_flops} scan flops are on the chains")
        print("chain description: not written")
        return 1

    description = {
        "design": design.top,
        "netlist": arguments.netlist,
        "shift_clock": "clk_core",
        "chains": chains,
    }
    with open(arguments.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(rst_table(chains, arguments.source or os.path.normpath(arguments.netlist)))
    print(f"chain description: {len(chains)} chains, {on_chains} flops, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
