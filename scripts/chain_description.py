#!/usr/bin/env python3
"""Write the scan chain description of a stitched netlist: for each chain its
ports, stagger group, length and flops in shift order."""

import argparse
import json
import sys

from scan_groups import CHAINS, LIBERTY, Design


class ChainError(Exception):
    pass


# The walk runs from scan_out back to scan_in, because every net has one
# driver, whereas a Q net also feeds functional logic and repair buffers.
def walk_chain(design, chain):
    netlist = design.netlist
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if scan_out not in netlist.ports:
        raise ChainError(f"the netlist has no port {scan_out}")
    flops = []
    inversions = []
    inverted = False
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
        cell = design.cell(instance)
        if cell is None:
            raise ChainError(f"chain {chain} breaks at {instance}, a cell without a liberty view")
        if cell.flop_clock is not None:
            if cell.scan_in is None:
                raise ChainError(f"chain {chain} runs through {instance}, which is no scan flop")
            inverted ^= pin in cell.inverted_outputs
            flops.append(instance)
            inversions.append(inverted)
            net = netlist.net(instance, cell.scan_in)
        elif cell.latch_data is not None:
            net = netlist.net(instance, cell.latch_data)
        elif design.is_repeater(instance):
            inverted ^= design.inverts(instance)
            net = netlist.net(instance, cell.inputs[0])
        else:
            raise ChainError(f"chain {chain} breaks at {instance}/{pin} ({cell.name})")
        if net is None:
            raise ChainError(f"chain {chain} breaks at an open input of {instance}")
        if net[0].isdigit() or net[0] == "'":
            raise ChainError(f"chain {chain} is tied to {net} at {instance}")

    # inversions so far count from scan_out back to each flop's output
    flops.reverse()
    inversions.reverse()
    total = inverted
    held_inverted = [flop for flop, parity in zip(flops, inversions) if parity != total]
    groups = sorted({design.flop_group(flop) for flop in flops}, key=lambda group: -1 if group is None else group)
    if len(groups) != 1 or groups[0] is None:
        raise ChainError(f"chain {chain} spans stagger groups {groups}")
    return {
        "chain": chain,
        "scan_in": scan_in,
        "scan_out": scan_out,
        "group": groups[0],
        "length": len(flops),
        "inverted": total,
        "inverted_flops": held_inverted,
        "flops": flops,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with the stitched chains")
    parser.add_argument("-o", "--output", required=True, help="description to write (JSON)")
    parser.add_argument("--liberty", action="append", help="liberty files for the cells (default: the kit's slow corner)")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.liberty or LIBERTY)
    chains = []
    failed = False
    for chain in range(CHAINS):
        try:
            chains.append(walk_chain(design, chain))
        except ChainError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        entry = chains[-1]
        note = ", inverted" if entry["inverted"] else ""
        expected = chain // 2
        if entry["group"] != expected:
            print(f"FAIL chain {chain} lies in group {entry['group']}, not {expected}")
            failed = True
        print(f"chain {chain}: {entry['length']} flops in group {entry['group']}{note}, "
              f"first {entry['flops'][0]}, last {entry['flops'][-1]}")
    if failed:
        print("chain description: not written")
        return 1

    on_chains = sum(entry["length"] for entry in chains)
    scan_flops = sum(1 for flop in design.flops() if design.cell(flop).scan_in is not None)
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
    print(f"chain description: {len(chains)} chains, {on_chains} flops, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
