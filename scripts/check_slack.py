#!/usr/bin/env python3
"""Fails on negative setup (and with --hold, hold) slack of a flow stage that signoff/pending does not list."""

import re
import sys


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--hold"]
    # After the clock tree the lane capture flops, reported in columns of their own, are judged too.
    checks = ("setup", "hold", "capture_setup", "capture_hold") if "--hold" in sys.argv[1:] else ("setup",)
    if len(arguments) != 3:
        sys.exit("usage: check_slack.py STAGE TIMING_TABLE PENDING [--hold]")
    stage, table, pending = arguments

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
    columns = {"setup": 1, "hold": 3, "capture_setup": 6, "capture_hold": 7}
    for line in lines[2:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 8:
            sys.exit(f"{table}: cannot read the line '{line}'")
        for check in checks:
            text = fields[columns[check]]
            if text == "-":
                continue
            if not re.fullmatch(r"-?\d+(\.\d+)?", text):
                sys.exit(f"{table}: cannot read the line '{line}'")
            key = f"{stage}_{check}_{fields[0]}"
            slack = float(text)
            if slack < 0:
                missed.add(key)
            if slack < 0 and key not in listed:
                failed += 1
                print(f"FAIL {key}: {check} slack {slack} ns, not listed in {pending}")
            else:
                passed += 1
    for key in sorted(listed):
        if any(key.startswith(f"{stage}_{check}_") for check in checks) and key not in missed:
            failed += 1
            print(f"FAIL {key}: listed in {pending}, but its slack is not negative; remove the row")
    print(f"slack: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
