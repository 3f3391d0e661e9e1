#!/usr/bin/env python3
"""Derives every scan chain of a stitched netlist in shift mode, in order, with its exact shift count."""

import argparse
import os
import re
import sys
from fractions import Fraction

# CELL PINS
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate4sd")
INVERTER_CELLS = ("sg13g2_inv_",)
FLOP_CELLS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
LOCKUP_CELLS = ("sg13g2_dllrq_",)
CLOCK_MUX_CELLS = ("sg13g2_mux2_",)
CLOCK_GATE_CELLS = ("sg13g2_slgcp_",)

# Pin values of the shift mode.
SHIFT_PINS = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_bunch_n": 1, "rst_reg_n": 1}

# Times are in scan periods from the rising edge. Scan data is driven a quarter period after an edge
# and scan_out is sampled an eighth of a period before the next one.
DRIVE = Fraction(1, 4)
HALF = Fraction(1, 2)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[\w$]+)\s*;", re.M)


# Three-valued logic of the cells that may lie in a reset or select path (None is unknown).
def _and(*values):
    return 0 if 0 in values else (None if None in values else 1)


def _or(*values):
    return 1 if 1 in values else (None if None in values else 0)


def _not(value):
    return None if value is None else 1 - value


def _mux(low, high, select):
    if select is None:
        return low if low == high else None
    return high if select else low


GATES = {
    "sg13g2_and2": lambda v: _and(v("A"), v("B")),
    "sg13g2_and3": lambda v: _and(v("A"), v("B"), v("C")),
    "sg13g2_and4": lambda v: _and(v("A"), v("B"), v("C"), v("D")),
    "sg13g2_nand2": lambda v: _not(_and(v("A"), v("B"))),
    "sg13g2_nand3": lambda v: _not(_and(v("A"), v("B"), v("C"))),
    "sg13g2_nand2b": lambda v: _not(_and(_not(v("A_N")), v("B"))),
    "sg13g2_or2": lambda v: _or(v("A"), v("B")),
    "sg13g2_or3": lambda v: _or(v("A"), v("B"), v("C")),
    "sg13g2_nor2": lambda v: _not(_or(v("A"), v("B"))),
    "sg13g2_nor3": lambda v: _not(_or(v("A"), v("B"), v("C"))),
    "sg13g2_nor2b": lambda v: _not(_or(v("A"), _not(v("B_N")))),
    "sg13g2_a21o": lambda v: _or(_and(v("A1"), v("A2")), v("B1")),
    "sg13g2_a21oi": lambda v: _not(_or(_and(v("A1"), v("A2")), v("B1"))),
    "sg13g2_o21ai": lambda v: _not(_and(_or(v("A1"), v("A2")), v("B1"))),
    "sg13g2_mux2": lambda v: _mux(v("A0"), v("A1"), v("S")),
}


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def is_cell(cell, prefixes):
    return cell.startswith(prefixes)


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}

        # PORTS
        for direction, high, low, name in PORT.findall(text):
            name = net_name(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # ALIASES
        alias = {}
        for left, right in ASSIGN.findall(text):
            alias[net_name(left)] = net_name(right)

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.alias = {left: resolve(left) for left in alias}

        # INSTANCES
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "assign"):
                continue
            name = net_name(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = resolve(net_name(net))
                if not net:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        if not self.cells:
            raise NetlistError(f"{path}: no cell instances found")

        # Output ports that an assign ties to a net are loads of that net.
        for port, direction in self.ports.items():
            if direction == "output" and port in self.alias:
                self.loads.setdefault(self.alias[port], []).append((None, port))
            elif direction == "input":
                self.driver[port] = (None, port)

    def source(self, net):
        """Port, tie value or cell behind a net, through buffers and inverters: (kind, name, inverted)."""
        inverted = 0
        for _ in range(256):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                if pin is None:
                    return ("open", net, inverted)
                return ("port", pin, inverted)
            cell = self.cells[instance]
            if cell.startswith("sg13g2_tiehi"):
                return ("tie", 1, inverted)
            if cell.startswith("sg13g2_tielo"):
                return ("tie", 0, inverted)
            if is_cell(cell, PASS_CELLS):
                net = self.pins[instance]["A"]
            elif is_cell(cell, INVERTER_CELLS):
                net = self.pins[instance]["A"]
                inverted ^= 1
            else:
                return ("cell", instance, inverted)
        raise NetlistError(f"loop behind net {net}")

    def shift_value(self, net, depth=0):
        """Value of a net in shift mode where the shift pins and tie cells decide it, else None."""
        kind, name, inverted = self.source(net)
        if kind == "tie":
            return name ^ inverted
        if kind == "port":
            return SHIFT_PINS[name] ^ inverted if name in SHIFT_PINS else None
        if kind != "cell" or depth > 16:
            return None
        family = re.sub(r"_\d+$", "", self.cells[name])
        if family not in GATES:
            return None
        pins = self.pins[name]
        value = GATES[family](lambda pin: self.shift_value(pins[pin], depth + 1) if pin in pins else None)
        return None if value is None else value ^ inverted

    def clock(self, net):
        """Clock of a net in shift mode: (root, root name, inverted, delayed), where the root is the
        clock mux nearest to clk_scan and its name the functional port behind that mux."""
        inverted = 0
        delayed = False
        root = None
        name = "clk_scan"
        for _ in range(256):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                if pin != "clk_scan":
                    raise NetlistError(f"clock net {net} comes from {pin or 'nothing'} in shift mode")
                return (root or "clk_scan", name, inverted, delayed)
            cell = self.cells[instance]
            pins = self.pins[instance]
            if is_cell(cell, PASS_CELLS):
                delayed |= cell.startswith("sg13g2_dlygate")
                net = pins["A"]
            elif is_cell(cell, INVERTER_CELLS):
                inverted ^= 1
                net = pins["A"]
            elif is_cell(cell, CLOCK_GATE_CELLS):
                if 1 not in (self.shift_value(pins.get("SCE", "")), self.shift_value(pins.get("GATE", ""))):
                    raise NetlistError(f"clock gate {instance} is not forced on in shift mode")
                net = pins["CLK"]
            elif is_cell(cell, CLOCK_MUX_CELLS):
                select = self.shift_value(pins["S"])
                if select is None:
                    raise NetlistError(f"clock mux {instance} has no constant select in shift mode")
                kind, functional, _ = self.source(pins["A0"])
                root = instance
                name = functional if kind == "port" else instance
                net = pins["A1" if select else "A0"]
            else:
                raise NetlistError(f"clock net {net} is driven by {cell} {instance}")
        raise NetlistError(f"clock loop behind net {net}")

    def next_links(self, starts):
        """Scan pins fed by (net, inverted) starts through buffers and inverters: (instance, pin, inverted)."""
        found = []
        stack = list(starts)
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out[") and self.ports.get(net) == "output":
                found.append((None, net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, inverted))
                    continue
                cell = self.cells[instance]
                if is_cell(cell, FLOP_CELLS) and pin == "SCD":
                    found.append((instance, pin, inverted))
                elif is_cell(cell, LOCKUP_CELLS) and pin == "D":
                    found.append((instance, pin, inverted))
                elif is_cell(cell, PASS_CELLS) and pin == "A":
                    stack.append((self.pins[instance]["X"], inverted))
                elif is_cell(cell, INVERTER_CELLS) and pin == "A":
                    stack.append((self.pins[instance]["Y"], inverted ^ 1))
        return found


def next_edge(arrival, phase):
    """First time after arrival at which a flop of this phase samples."""
    edge = Fraction(int(arrival - phase)) + phase
    while edge <= arrival:
        edge += 1
    return edge


def latch_output(arrival, open_phase):
    """Time at which a latch open during [open_phase, open_phase + 1/2) passes data that arrived at arrival."""
    start = Fraction(int(arrival - open_phase)) + open_phase
    if start > arrival:
        start -= 1
    if arrival < start + HALF:
        return arrival
    return start + 1


def first_stage(netlist, instance, root):
    """Whether a flop samples a flop of another clock tree straight away (a synchronizer's first stage)."""
    kind, source, _ = netlist.source(netlist.pins[instance].get("D", ""))
    if kind != "cell" or not is_cell(netlist.cells[source], FLOP_CELLS):
        return False
    return netlist.clock(netlist.pins[source]["CLK"])[0] != root


def trace(netlist, chain):
    """Chain elements from scan_in to scan_out with their sample times for a bit driven at time DRIVE."""
    elements = []
    faults = []
    notes = []
    starts = [(f"scan_in[{chain}]", 0)]
    arrival = DRIVE
    inverted = 0
    previous = None
    visited = set()
    while True:
        links = netlist.next_links(starts)
        if len(links) != 1:
            names = ", ".join(link[0] or link[1] for link in links) or "nothing"
            faults.append(f"chain {chain}: {previous['name'] if previous else f'scan_in[{chain}]'} feeds {names}")
            return elements, arrival, inverted, faults, notes
        instance, pin, link_inverted = links[0]
        inverted ^= link_inverted
        if instance is None:
            if pin != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends at {pin}")
            break
        if instance in visited:
            faults.append(f"chain {chain}: loops at {instance}")
            break
        visited.add(instance)
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]

        if is_cell(cell, LOCKUP_CELLS):
            if netlist.shift_value(pins.get("RESET_B", "")) != 1:
                faults.append(f"chain {chain}: lockup latch {instance} has no reset tied high")
            root, port, gate_inverted, delayed = netlist.clock(pins["GATE_N"])
            # GATE_N high closes the latch, so it is open while its clock is low.
            open_phase = HALF if gate_inverted == 0 else Fraction(0)
            if previous is None or previous["root"] != root or previous["inverted_clock"] != gate_inverted:
                faults.append(f"chain {chain}: lockup latch {instance} is not on the clock of the flop before it")
            arrival = latch_output(arrival, open_phase)
            element = {"name": instance, "kind": "latch", "root": root, "port": port,
                       "inverted_clock": gate_inverted, "delayed": delayed, "time": arrival,
                       "inverted": inverted}
            elements.append(element)
            previous = element
            starts = [(pins["Q"], 0)]
            continue

        if netlist.shift_value(pins.get("SCE", "")) != 1:
            faults.append(("flops that do not take SCD in shift mode", instance))
        if netlist.shift_value(pins.get("RESET_B", "")) != 1:
            faults.append(("flops not held out of reset in shift mode", instance))
        root, port, clock_inverted, delayed = netlist.clock(pins["CLK"])
        arrival = next_edge(arrival, HALF if clock_inverted else Fraction(0))
        element = {"name": instance, "kind": "flop", "root": root, "port": port,
                   "inverted_clock": clock_inverted, "delayed": delayed, "time": arrival,
                   "inverted": inverted, "reset_net": pins.get("RESET_B")}

        # CLOCK TREE CROSSINGS
        before = [item for item in elements if item["kind"] == "flop"]
        if before:
            last = before[-1]
            latch_between = elements[-1]["kind"] == "latch"
            if last["root"] != root and not latch_between:
                faults.append(f"chain {chain}: {last['name']} ({last['port']}) to {instance} ({port}) "
                              f"has no lockup latch")
            if last["root"] == root and not last["delayed"] and delayed:
                faults.append(f"chain {chain}: {last['name']} to {instance} goes from the undelayed clock "
                              f"to a capture clock of the same tree")
            if (last["root"] == root and last["delayed"] and delayed
                    and last["inverted_clock"] and not clock_inverted):
                notes.append(f"chain {chain}: {last['name']} (falling set) to {instance} (rising set)")
        elements.append(element)
        previous = element
        starts = [(pins[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in pins]

    flops = [item for item in elements if item["kind"] == "flop"]
    if flops and first_stage(netlist, flops[-1]["name"], flops[-1]["root"]):
        faults.append(f"chain {chain}: ends on the synchronizer first stage {flops[-1]['name']}")
    return elements, arrival, inverted, faults, notes


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for chains.txt and scan_chains.svh")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains = sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))
        if not chains:
            raise NetlistError("no scan_in port")
        results = []
        faults = []
        notes = []
        for chain in chains:
            elements, arrival, inverted, chain_faults, chain_notes = trace(netlist, chain)
            results.append((chain, elements, arrival, inverted))
            faults += chain_faults
            notes += chain_notes
    except (NetlistError, KeyError, OSError) as error:
        sys.exit(f"scan chains: {error}")

    # COVERAGE
    on_chain = {item["name"] for _, elements, _, _ in results for item in elements}
    flops = [name for name, cell in netlist.cells.items() if is_cell(cell, FLOP_CELLS)]
    latches = [name for name, cell in netlist.cells.items() if is_cell(cell, LOCKUP_CELLS)]
    for name in sorted(set(flops + latches) - on_chain):
        faults.append(("flops and latches on no chain", name))

    # CHAIN LIST
    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/chains.txt", "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write("chain flops latches cycles inverted\n")
        for chain, elements, arrival, inverted in results:
            count = sum(item["kind"] == "flop" for item in elements)
            report.write(f"{chain} {count} {len(elements) - count} {int(arrival)} {inverted}\n")
        report.write("\nchain position kind cycle inverted clock name\n")
        for chain, elements, _, _ in results:
            for position, item in enumerate(elements):
                clock = item["port"] + ("_capture" if item["delayed"] else "") + ("_fall" if item["inverted_clock"] else "")
                report.write(f"{chain} {position} {item['kind']} {float(item['time']):g} {item['inverted']} "
                             f"{clock} {item['name']}\n")
        for line in notes:
            report.write(f"note {line}\n")
        for line in faults:
            report.write(f"fault {line if isinstance(line, str) else ': '.join(line)}\n")

    # TESTBENCH INCLUDE
    flop_items = [(chain, item) for chain, elements, _, _ in results for item in elements if item["kind"] == "flop"]
    reset_nets = {}
    for _, item in flop_items:
        reset_nets.setdefault(item["reset_net"], item["name"])
    with open(f"{args.out}/scan_chains.svh", "w") as include:
        include.write(f"localparam int CHAINS = {len(results)};\n")
        include.write(f"localparam int FLOPS = {len(flop_items)};\n")
        include.write("localparam int CHAIN_CYCLES [CHAINS] = '{"
                      + ", ".join(str(int(arrival)) for _, _, arrival, _ in results) + "};\n")
        include.write(f"localparam int LONGEST = {max(int(arrival) for _, _, arrival, _ in results)};\n")
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                      + ", ".join(str(inverted) for _, _, _, inverted in results) + "};\n\n")
        include.write(f"wire [{len(reset_nets) - 1}:0] flop_resets = {{\n")
        include.write(",\n".join(f"  dut.{escaped(name)}.RESET_B" for name in reset_nets.values()))
        include.write("\n};\n\n")
        include.write("task automatic check_flops(input int cycle);\n")
        for chain, item in flop_items:
            text = item["name"].replace("\\", "\\\\").replace('"', '\\"')
            include.write(f"  check_flop(cycle, {chain}, {int(item['time'])}, {item['inverted']}, "
                          f"dut.{escaped(item['name'])}.Q, \"{text}\");\n")
        include.write("endtask\n")

    for chain, elements, arrival, inverted in results:
        count = sum(item["kind"] == "flop" for item in elements)
        print(f"chain {chain}: {count} flops, {len(elements) - count} lockup latches, "
              f"{int(arrival)} shift cycles{', inverted' if inverted else ''}")
    print(f"{len(flop_items)} flops on {len(results)} chains, {len(flops)} in the netlist, "
          f"{len(reset_nets)} reset nets")
    if notes:
        print(f"note: {len(notes)} steps from a falling capture set back to a rising one, listed in chains.txt")
    # Faults of single flops are counted, with the first few named.
    grouped = {}
    for line in faults:
        if isinstance(line, str):
            print(f"FAULT: {line}")
        else:
            grouped.setdefault(line[0], []).append(line[1])
    for reason, names in grouped.items():
        print(f"FAULT: {len(names)} {reason}: {', '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
    if faults:
        sys.exit(f"scan chains: {len(faults)} faults")


if __name__ == "__main__":
    main()
