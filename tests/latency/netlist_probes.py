#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_probes.py  Latency probe names on a flat netlist
# ----------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
FLOP     = re.compile(r"__s?e?df\w*_\d+$")


def reference(name, pin):
    """Hierarchical path to a pin of a netlist instance"""
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def main():
    if len(sys.argv) != 3:
        print("usage: netlist_probes.py NETLIST OUTPUT")
        return 1

    flops = {}
    for cell, name in INSTANCE.findall(open(sys.argv[1]).read()):
        if FLOP.search(cell):
            flops[name.lstrip("\\")] = name

    # Registers that the synthesized names keep from the RTL
    west = sorted(name for name in flops if name.startswith("u_west/word_"))
    entry = sorted(name for name in flops if name.startswith("u_fifo/entry["))
    lanes = []
    for lane in range(4):
        found = [name for name in flops if name.startswith(f"u_compactor/lane_write[{lane}]")]
        if len(found) != 1:
            print(f"netlist_probes: {len(found)} registers for lane_write[{lane}]")
            return 1
        lanes.append(found[0])
    if not west or not entry:
        print("netlist_probes: no west port or FIFO entry register")
        return 1

    lane_write = ", ".join(reference(flops[name], "Q") for name in reversed(lanes))
    with open(sys.argv[2], "w") as probes:
        probes.write(f"`define LATENCY_WEST_CLOCK {reference(flops[west[0]], 'CLK')}\n")
        probes.write(f"`define LATENCY_FIFO_CLOCK {reference(flops[entry[0]], 'CLK')}\n")
        probes.write(f"`define LATENCY_LANE_WRITE {{{lane_write}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
