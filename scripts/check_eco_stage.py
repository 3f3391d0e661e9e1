#!/usr/bin/env python3
"""Fails unless the ECO's placement keeps the new stage's margin on both sides and leaves the base in place."""

import sys

STAGE_MARGIN = 0.3                       # ns at the slow corner on the placement, before routing
MOVED_SHARE = 0.02                       # beyond this share of moved base cells it is a new layout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_eco_stage.py PATCH_RECORD")
    figures = {}
    with open(sys.argv[1]) as record:
        for line in record:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    failed = 0
    wanted = ("placed_setup_into_part", "placed_setup_from_part", "cells_base", "cells_moved_or_resized")
    for key in wanted:
        if key not in figures:
            print(f"FAIL {key}: not in {sys.argv[1]}")
            failed += 1
    if failed:
        sys.exit(1)
    for key in ("placed_setup_into_part", "placed_setup_from_part"):
        slack = float(figures[key])
        verdict = "PASS" if slack >= STAGE_MARGIN else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {key}: {slack:.3f} ns against {STAGE_MARGIN} ns")
    share = int(figures["cells_moved_or_resized"]) / int(figures["cells_base"])
    verdict = "PASS" if share <= MOVED_SHARE else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} cells_moved_or_resized: {figures['cells_moved_or_resized']} of {figures['cells_base']} "
          f"({100 * share:.2f}%) against {100 * MOVED_SHARE:.0f}%")
    print(f"eco stage: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
