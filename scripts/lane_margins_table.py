#!/usr/bin/env python3
"""Prints the lane margin table of runs/lane_margins.rst from the output of make lane-margins."""

import sys


def read(path, table):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split() != ["lane", "corner", "edge", "flops", "setup_ns", "hold_ns"]:
        sys.exit(f"{path}: no lane margin table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6 or fields[2] not in ("rise", "fall"):
            sys.exit(f"{path}: cannot read the line '{line}'")
        lane, corner, edge = int(fields[0]), fields[1], fields[2]
        table[(lane, corner, edge)] = (float(fields[4]), float(fields[5]))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lane_margins_table.py SLOW_TABLE FAST_TABLE")
    table = {}
    read(sys.argv[1], table)
    read(sys.argv[2], table)
    columns = [(corner, edge, check) for corner in ("slow", "fast") for edge in ("rise", "fall")
               for check in ("setup", "hold")]
    print(".. list-table::\n   :header-rows: 1\n\n   * - lane")
    for corner, edge, check in columns:
        print(f"     - {corner} {edge} {check}")
    for lane in range(16):
        print(f"   * - {lane}")
        for corner, edge, check in columns:
            if (lane, corner, edge) not in table:
                sys.exit(f"no {corner} {edge} figures for lane {lane}")
            setup, hold = table[(lane, corner, edge)]
            print(f"     - {setup if check == 'setup' else hold:+.3f}")


main()
