#!/usr/bin/env python3
"""Writes the testbench's view of each lane's capture and pair registers in a flat netlist."""

import re
import sys

LANES = 16
WORD_BITS = {"low": 7, "high": 5, "valid": 1}
PAIR_BITS = 12

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
OUTPUT = re.compile(r"\.Q\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REGISTER = re.compile(r"^\\g_lane\[(\d+)\]\.u_lane\.(u_rx\.(rise|fall)_(low|high|valid)|u_rx\.pair_(rise|fall)_data"
                      r"|lane_run)(?:\[(\d+)\])?(\$\S*)?$")


def reference(net):
    net = net.strip()
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: probes.py NETLIST OUTPUT.svh")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # REGISTERS BY LANE
    capture = {}
    pair = {}
    run = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        found = REGISTER.match(name)
        if not found:
            continue
        output = OUTPUT.search(match.group(3))
        if not output:
            sys.exit(f"lane probes: {name} has no Q output")
        lane = int(found.group(1))
        bit = int(found.group(6)) if found.group(6) is not None else 0
        net = reference(output.group(1))
        if found.group(2) == "lane_run":
            run[lane] = net
        elif found.group(3):
            capture[(lane, found.group(3), found.group(4), bit)] = net
        else:
            pair[(lane, found.group(5), bit)] = net

    # CHECK AND WRITE
    lines = []
    for lane in range(LANES):
        for edge in ("rise", "fall"):
            bits = []
            for field, width in (("valid", 1), ("high", 5), ("low", 7)):
                for bit in reversed(range(width)):
                    key = (lane, edge, field, bit)
                    if key not in capture:
                        sys.exit(f"lane probes: lane {lane} has no {edge}_{field}[{bit}] capture flop")
                    bits.append(capture[key])
            lines.append(f"assign {edge}_capture[{lane}] = {{{', '.join(bits)}}};")
            bits = []
            for bit in reversed(range(PAIR_BITS)):
                key = (lane, edge, bit)
                if key not in pair:
                    sys.exit(f"lane probes: lane {lane} has no pair_{edge}_data[{bit}] register")
                bits.append(pair[key])
            lines.append(f"assign {edge}_pair[{lane}] = {{{', '.join(bits)}}};")
        if lane not in run:
            sys.exit(f"lane probes: lane {lane} has no lane_run register")
    count = sum(WORD_BITS.values())
    if len(capture) != 2 * LANES * count:
        sys.exit(f"lane probes: {len(capture)} capture flops, expected {2 * LANES * count}")

    # The run flops are core flops, so the core reset holds them at 0 until they are forced.
    for task, value in (("hold_lane", "1'b0"), ("release_lane", "1'b1")):
        lines.append(f"task automatic {task}(input int lane);")
        lines.append("  case (lane)")
        for lane in range(LANES):
            lines.append(f"    {lane}: force {run[lane]}= {value};")
        lines.append("  endcase")
        lines.append("endtask")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lane probes: {len(capture)} capture flops, {len(pair)} pair registers, {len(run)} run flops")


if __name__ == "__main__":
    main()
