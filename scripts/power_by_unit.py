#!/usr/bin/env python3
"""Workload power of a sign-off power run, summed by unit and by register group.

usage: power_by_unit.py RUN_DIR NETLIST OUT_UNITS OUT_GROUPS

RUN_DIR is a sign-off run folder that holds power/instances.tsv and activity/activity.tcl. NETLIST is
the routed netlist of the same layout. Each clock cell's power is shared out evenly over the register
and SRAM clock pins below it (tree power). Toggle rates are Q transitions per clock cycle of the
register's own clock, from the workload's activity.
"""

import collections
import re
import sys

CLOCK_INPUTS = {
    "sg13g2_buf": "A", "sg13g2_inv": "A", "sg13g2_dlygate4sd": "A",
    "sg13g2_slgcp": "CLK", "sg13g2_lgcp": "CLK", "sg13g2_mux2": "A0",
}
FLOP_PREFIXES = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_sdfbbp", "sg13g2_dllrq")
SRAM_PREFIX = "RM_IHPSG13"


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def clock_input(cell):
    for prefix, pin in CLOCK_INPUTS.items():
        if cell.startswith(prefix):
            return pin
    return None


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = dict(
            (pin, net.strip().lstrip("\\").strip())
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins)
        )
        cells[name] = (cell, connections)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line!r}")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = open(path).read().splitlines()
    # The script ends in the loop that applies the table.
    tail = lines.index(next(line for line in lines if line.startswith("foreach ")))
    if len(lines) - tail != 6:
        fail(f"unexpected end of {path}")
    for line in lines[:tail]:
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line.strip()!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name, root):
    if name.startswith("g_lane["):
        return "lanes, core side" if root == "clk_core" else "lanes, lane side"
    for prefix, unit in (
        ("g_group[", "group select"), ("u_slot_alloc.", "slot allocation"), ("g_bank[", "bank ports"),
        ("u_drain.", "drain"), ("u_framer.", "framer"), ("u_regs.", "register block and port"),
        ("u_reg_port.", "register block and port"), ("u_time_sync.", "time synchronizer"),
    ):
        if name.startswith(prefix):
            return unit
    return "other"


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"_reg$", "", name)


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    run, netlist, out_units, out_groups = sys.argv[1:]
    power = read_power(f"{run}/power/instances.tsv")
    activity = read_activity(f"{run}/activity/activity.tcl")
    cells = read_netlist(netlist)

    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "Z"):
                drivers[net] = name

    # CLOCK PATHS
    sinks = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith(FLOP_PREFIXES):
            net = pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE")
        elif cell.startswith(SRAM_PREFIX):
            net = pins.get("A_CLK")
        else:
            continue
        if net is None:
            fail(f"no clock pin on {name} ({cell})")
        path = []
        while net in drivers:
            driver = drivers[net]
            pin = clock_input(cells[driver][0])
            if pin is None:
                break
            path.append(driver)
            net = cells[driver][1][pin]
        sinks[name] = (cell, net, path)

    below = collections.Counter()
    for _, _, path in sinks.values():
        below.update(path)
    unknown = [cell for cell in below if cell not in power]
    if unknown:
        fail(f"{len(unknown)} clock cells without power, such as {unknown[0]}")

    # SUMS
    period_rate = {root: activity[root][0] / 2 for root in {root for _, root, _ in sinks.values()}
                   if root in activity}
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, "", 0.0])
    for name, (cell, root, path) in sinks.items():
        if name not in power:
            fail(f"no power for {name}")
        unit = unit_of(name, root)
        key = (unit, group_of(name))
        entry = groups[key]
        entry[0] += 1
        entry[1] += power[name][1]
        entry[2] += sum(power[c][1] / below[c] for c in path)
        entry[6] += power[path[0]][1] / below[path[0]] if path else 0.0
        if f"{name}.Q" not in activity and not cell.startswith(SRAM_PREFIX):
            fail(f"no activity for {name}.Q")
        rate = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        frequency = period_rate.get(root)
        toggle = rate / frequency if frequency else 0.0
        entry[3] += toggle
        entry[4] = max(entry[4], toggle)
        entry[5] = "clk_lane*" if root.startswith("clk_lane") else root

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (unit, _), (count, flop, tree, toggles, _, _, leaf) in groups.items():
        units[unit][0] += count
        units[unit][1] += flop
        units[unit][2] += tree
        units[unit][3] += toggles
        units[unit][4] += leaf
    total = sum(p for _, p in power.values())

    with open(out_groups, "w") as out:
        out.write("# Generated by scripts/power_by_unit.py: register groups, power in mW\n")
        out.write("unit\tgroup\tclock\tsinks\tmean_toggle\tmax_toggle\tflop_mw\ttree_mw\tleaf_mw\n")
        for (unit, group), (count, flop, tree, toggles, peak, root, leaf) in sorted(groups.items()):
            out.write(f"{unit}\t{group}\t{root}\t{count}\t{toggles / count:.4f}\t{peak:.4f}\t"
                      f"{flop * 1e3:.3f}\t{tree * 1e3:.3f}\t{leaf * 1e3:.3f}\n")
    with open(out_units, "w") as out:
        out.write("# Generated by scripts/power_by_unit.py: units, power in mW\n")
        out.write("unit\tsinks\tmean_toggle\tflop_mw\ttree_mw\tleaf_mw\n")
        for unit, (count, flop, tree, toggles, leaf) in sorted(units.items(), key=lambda u: -u[1][1] - u[1][2]):
            out.write(f"{unit}\t{count}\t{toggles / count:.4f}\t{flop * 1e3:.2f}\t{tree * 1e3:.2f}\t{leaf * 1e3:.2f}\n")
        out.write(f"all\t{sum(u[0] for u in units.values())}\t\t"
                  f"{sum(u[1] for u in units.values()) * 1e3:.2f}\t{sum(u[2] for u in units.values()) * 1e3:.2f}\t"
                  f"{sum(u[4] for u in units.values()) * 1e3:.2f}\n")
        out.write(f"# total power of the run {total * 1e3:.2f} mW\n")


if __name__ == "__main__":
    main()
