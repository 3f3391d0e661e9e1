#!/usr/bin/env python3
"""Fails on router violations, slew and capacitance misses and clock tree misses of the routed stage that
signoff/pending does not list."""

import re
import sys


def pending_keys(path):
    with open(path) as rows:
        return {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: check_routed.py ROUTE_DRC CLOSE CLOCK_TREE... PENDING")
    route_drc, close, clock_trees, pending = sys.argv[1], sys.argv[2], sys.argv[3:-1], sys.argv[-1]
    listed = pending_keys(pending)
    failed = 0
    found = set()

    # ROUTER VIOLATIONS
    with open(route_drc) as text:
        match = re.fullmatch(r"router_violations (\d+)\s*", text.read())
    if not match:
        sys.exit(f"{route_drc}: cannot read the violation count")
    violations = int(match.group(1))
    print(f"router violations: {violations}")
    if violations:
        found.add("routed_router_violations")

    # SLEW AND CAPACITANCE AFTER THE CLOSING ROUNDS
    figures = {}
    with open(close) as text:
        for line in text.read().splitlines():
            match = re.fullmatch(r"(rounds|skew_leaves|slew_violations|capacitance_violations|setup_slack|hold_slack) (-?[\d.]+)", line)
            if not match:
                sys.exit(f"{close}: cannot read the line '{line}'")
            figures[match.group(1)] = match.group(2)
    for key in ("slew_violations", "capacitance_violations"):
        if key not in figures:
            sys.exit(f"{close}: no {key} line")
    print(f"closing rounds: {figures.get('rounds')}, delayed leaves {figures.get('skew_leaves', 0)}, "
          f"slew misses {figures['slew_violations']}, "
          f"capacitance misses {figures['capacitance_violations']}")
    if int(figures["slew_violations"]) or int(figures["capacitance_violations"]):
        found.add("routed_electrical")

    # CLOCK TREES
    # Each table holds the core tree and the 16 lanes' capture sets at one corner.
    for clock_tree in clock_trees:
        with open(clock_tree) as text:
            lines = text.read().splitlines()
        if not lines or not lines[0].startswith("tree"):
            sys.exit(f"{clock_tree}: no clock tree table")
        rows = 0
        for line in lines[1:]:
            fields = line.split()
            if fields and fields[0] == "MISS":
                print(line)
                found.add("routed_clock_tree")
            elif len(fields) == 6 and re.fullmatch(r"-?\d+\.\d+", fields[2]):
                rows += 1
            else:
                sys.exit(f"{clock_tree}: cannot read the line '{line}'")
        if rows != 1 + 16:
            sys.exit(f"{clock_tree}: {rows} rows, expected the core tree and 16 lanes")

    for key in sorted(found - listed):
        failed += 1
        print(f"FAIL {key}: not listed in {pending}")
    for key in sorted(k for k in listed if k in ("routed_router_violations", "routed_electrical", "routed_clock_tree") and k not in found):
        failed += 1
        print(f"FAIL {key}: listed in {pending}, but the routed stage has no such miss; remove the row")
    print(f"routed: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


main()
