#!/usr/bin/env python3
"""Fails on negative setup slack of a flow stage that signoff/pending does not list."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_slack.py STAGE TIMING_TABLE PENDING")
    stage, table, pending = sys.argv[1:]

    # PENDING KEYS
    listed = set()
    with open(pending) as rows:
        for row in rows:
            if row.strip() and not row.startswith("#"):
                listed.add(row.split()[0])

    # SLACK TABLE
    with open(table) as text:
        lines = text.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("group"):
        sys.exit(f"{table}: no slack table")
    passed = failed = 0
    missed = set()
    for line in lines[2:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 6 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
            sys.exit(f"{table}: cannot read the line '{line}'")
        key = f"{stage}_setup_{fields[0]}"
        slack = float(fields[1])
        if slack < 0:
            missed.add(key)
        if slack < 0 and key not in listed:
            failed += 1
            print(f"FAIL {key}: setup slack {slack} ns, not listed in {pending}")
        else:
            passed += 1
    for key in sorted(listed):
        if key.startswith(f"{stage}_setup_") and key not in missed:
            failed += 1
            print(f"FAIL {key}: listed in {pending}, but its slack is not negative; remove the row")
    print(f"slack: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
