#!/usr/bin/env python3
"""Write the netlist patch of a functional ECO as Tcl data.

The changed registers' fan-in cones, bounded by registers, macros and ports, are taken from the
resynthesised netlist. Cone cells are new cells with a name prefix; a cone input that a register of the
base drives is named by that register's pin, so that the layout script finds its net in the database.
Registers of the new netlist that the base lacks are new registers, whose clock, reset and scan enable
are named by base registers on the same signal.
"""

import argparse
import hashlib
import re
import sys

PREFIX = "crc_eco_"
SIBLINGS = 256
ISOLATION = "sg13g2_buf_4"


def read_liberty(path):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    state = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {}
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and pin is not None:
                cells[cell][pin] = found.group(1)
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or 'clock_gating_integrated_cell' in line:
                state.add(cell)
    return cells, state


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    identifier = r'(?:\\\S+|[A-Za-z_][\w$]*)'
    instance = re.compile(r'(' + identifier + r')\s+(' + identifier + r')\s*\((.*?)\)\s*;', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(' + identifier + r'(?:\s*\[\d+\])?)?\s*\)')
    instances = {}
    ports = set()
    for statement in body.split(';'):
        words = statement.split()
        if words and words[0] in ('input', 'output', 'inout'):
            for name in re.findall(identifier, ' '.join(w for w in words[1:] if not w.startswith('['))):
                ports.add(clean(name))
    for found in instance.finditer(body):
        master, name, pins = found.groups()
        if master in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        nets = {}
        for pin, net in connection.findall(pins):
            if net:
                nets[pin] = clean(net)
        instances[clean(name)] = (master, nets)
    if not instances:
        raise SystemExit(f"cones: no instances read from {path}")
    return instances, ports


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


def tcl(word):
    return '{' + word + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed netlist of the base layout')
    parser.add_argument('--new', required=True, help='netlist of the resynthesised RTL')
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--changes', required=True, help='changed registers, one pattern a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    pins, state = {}, set()
    for path in args.liberty:
        more_pins, more_state = read_liberty(path)
        pins.update(more_pins)
        state |= more_state
    base, _ = read_netlist(args.base)
    new, new_ports = read_netlist(args.new)
    patterns = []
    with open(args.changes) as handle:
        for line in handle:
            line = line.split('#')[0].strip()
            if line:
                patterns.append(line)

    def matches(name, pattern):
        return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), name) is not None

    def direction(master, pin):
        if master not in pins or pin not in pins[master]:
            raise SystemExit(f"cones: no direction for {master}/{pin}")
        return pins[master][pin]

    def holds_state(master):
        return master in state or master not in pins or master.startswith('RM_')

    drivers = {}
    for name, (master, nets) in new.items():
        for pin, net in nets.items():
            if direction(master, pin) == 'output':
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in new.items() if holds_state(master)}
    base_registers = {name for name, (master, _) in base.items() if holds_state(master)}
    added = sorted(registers - base_registers)
    changed = sorted(name for name in registers & base_registers
                     if any(matches(name, pattern) for pattern in patterns))
    unmatched = [pattern for pattern in patterns
                 if not any(matches(name, pattern) for name in changed)]
    if unmatched:
        raise SystemExit(f"cones: no register matches {' '.join(unmatched)}")
    # Scan input stages and lockup latches come from the layout flow, not from synthesis.
    removed = sorted(name for name in base_registers - registers if not name.startswith('scan_'))
    if removed:
        raise SystemExit(f"cones: registers of the base missing from the new netlist: {' '.join(removed[:10])}")

    # CONES
    def fan_in(start):
        """Cells of the cone behind a register's data input, and the base registers that launch into it."""
        cells = set()
        launch = set()
        front = [start]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                if net in new_ports:
                    raise SystemExit(f"cones: a cone reaches port {net}; map it by hand")
                raise SystemExit(f"cones: net {net} has no driver")
            name, pin = drivers[net]
            master, nets = new[name]
            if name in registers:
                if name in base_registers:
                    launch.add((net, name, pin))
                continue
            cells.add(name)
            for other_pin, other_net in nets.items():
                if direction(master, other_pin) == 'input':
                    front.append(other_net)
        return cells, launch

    cone = set()
    inputs = {}
    launches = {}
    for name in changed + added:
        cells, launch = fan_in(new[name][1]['D'])
        cone |= cells
        for net, register, pin in launch:
            inputs[net] = (register, pin)
        launches[name] = {register for _, register, _ in launch}

    # Each cone input from the base gets a buffer of its own, so that a base net gains one load only and
    # the cone's own fanout stays on new nets.
    isolation = {net: f'{PREFIX}input_{index}' for index, net in enumerate(sorted(inputs))}

    def net_name(net):
        if net in inputs:
            return isolation[net]
        driver = drivers[net][0]
        if driver in added:
            return net
        return PREFIX + net.strip('_')

    # PATCH
    lines = []
    lines.append('# Netlist patch of the ECO, written by eco/cones.py; not to be edited.')
    for label, path in (('base', args.base), ('new', args.new)):
        with open(path, 'rb') as handle:
            lines.append(f'# {label} netlist sha256 {hashlib.sha256(handle.read()).hexdigest()}')
    lines.append(f'set patch_prefix {PREFIX}')

    lines.append('set patch_cells {')
    for net, buffer in sorted(isolation.items(), key=lambda item: item[1]):
        name, pin = inputs[net]
        lines.append(f'    {{{tcl(buffer)} {ISOLATION} {{A {tcl("@" + name + "/" + pin)} X {tcl(buffer)}}}}}')
    for name in sorted(cone):
        master, nets = new[name]
        connections = ' '.join(f'{pin} {tcl(net_name(net))}' for pin, net in sorted(nets.items()))
        lines.append(f'    {{{tcl(PREFIX + name.strip("_"))} {master} {{{connections}}}}}')
    lines.append('}')

    lines.append('set patch_rewired {')
    for name in changed:
        lines.append(f'    {{{tcl(name)} D {tcl(net_name(new[name][1]["D"]))}}}')
    lines.append('}')

    # New registers: data pins by net, the rest by base registers on the same signal.
    lines.append('set patch_registers {')
    for name in added:
        master, nets = new[name]
        data = []
        shared = []
        for pin, net in sorted(nets.items()):
            if pin == 'D':
                data.append(f'{pin} {tcl(net_name(net))}')
            elif direction(master, pin) == 'output':
                data.append(f'{pin} {tcl(net)}')
            else:
                scope = name.split('.')[0]
                siblings = sorted((other.split('.')[0] != scope, other) for other in base_registers & registers
                                  if new[other][1].get(pin) == net and not base[other][0].startswith('sg13g2_dllrq'))
                siblings = [other for _, other in siblings]
                if not siblings:
                    raise SystemExit(f"cones: no base register shares {name}/{pin}")
                shared.append(f'{pin} {{{" ".join(tcl(s) for s in siblings[:SIBLINGS])}}}')
        launch = ' '.join(tcl(other) for other in sorted(launches.get(name, ())))
        lines.append(f'    {{{tcl(name)} {master} {{{" ".join(data)}}} {{{" ".join(shared)}}} {{{launch}}}}}')
    lines.append('}')

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f"cones: {len(changed)} changed registers, {len(added)} new registers, {len(cone)} cone cells, "
          f"{len(inputs)} cone inputs from base registers")


if __name__ == '__main__':
    main()
