import re
import sys


# USAGE: equiv_ports.py NETLIST_IN NETLIST_OUT TOP PORT..
# The ports named become plain wires of the top, so that whatever drove them is kept but read by nothing.
# Copies of clock gates that the layout made (NAME_copyN beside gate NAME) are merged back into their
# gate, since eqcheck finds no partner for them: each copy's enable, test enable and clock must come
# from the same nets as its gate's, through buffers and inverters of the same parity, and its registers
# are then clocked by the gate itself.
GATE_CELL = "sg13g2_slgcp_1"
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")

source, target, top = sys.argv[1:4]
ports = set(sys.argv[4:])
text = open(source).read()

header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
if not header:
    sys.exit(f"module {top} not found in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"ports not in {top}: {' '.join(sorted(missing))}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

end = text.find("endmodule", header.start())
body = text[header.start():end]
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body)
    if count != 1:
        sys.exit(f"{count} declarations of output {port} in {top}")

# CLOCK GATE COPIES
instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
cells = {}
drivers = {}
for match in instance.finditer(body):
    cell, name = match.group(1), match.group(2)
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    cells[name] = (cell, pins, match.start(), match.end())
    if BUFFER_CELL.match(cell) and "X" in pins and "A" in pins:
        drivers[pins["X"]] = (pins["A"], 0)
    elif INVERTER_CELL.match(cell) and "Y" in pins and "A" in pins:
        drivers[pins["Y"]] = (pins["A"], 1)


# The net behind buffers and inverters, and whether an odd number of inverters stands between.
def source_net(net):
    seen = set()
    inverted = 0
    while net in drivers:
        if net in seen:
            sys.exit(f"buffer loop at net {net}")
        seen.add(net)
        net, inversion = drivers[net]
        inverted ^= inversion
    return net, inverted


merged = {}
removed = []
for name, (cell, pins, start, stop) in cells.items():
    if cell != GATE_CELL or not re.search(r"_copy\d+$", name):
        continue
    original = re.sub(r"_copy\d+$", "", name)
    if original not in cells:
        sys.exit(f"copy {name} has no gate {original}")
    gate_cell, gate_pins, _, _ = cells[original]
    if gate_cell != GATE_CELL:
        sys.exit(f"copy {name} of {original}, which is a {gate_cell}")
    for pin in ("GATE", "SCE", "CLK"):
        copy_source, gate_source = source_net(pins[pin]), source_net(gate_pins[pin])
        if copy_source != gate_source:
            sys.exit(f"copy {name}: {pin} comes from {copy_source[0]}{' inverted' * copy_source[1]}, "
                     f"its gate's from {gate_source[0]}{' inverted' * gate_source[1]}")
    merged[pins["GCLK"]] = gate_pins["GCLK"]
    removed.append((start, stop))

# The copies go, then their clock nets' declarations, then every pin on those nets moves to the gate's.
for start, stop in sorted(removed, reverse=True):
    body = body[:start] + body[stop:]
declared = set()


def drop_declaration(found):
    if found.group(1) in merged:
        declared.add(found.group(1))
        return ""
    return found.group(0)


body = re.sub(r"^[ \t]*wire[ \t]+(\\\S+|[\w$]+)[ \t]*;[ \t]*\n", drop_declaration, body, flags=re.M)
if declared != set(merged):
    sys.exit(f"no declaration of the copies' clock nets {' '.join(sorted(set(merged) - declared))}")


def move_pin(found):
    net = found.group(1)
    if net not in merged:
        return found.group(0)
    gate_net = merged[net]
    return "(" + (gate_net + " " if gate_net.startswith("\\") else gate_net) + ")"


body = re.sub(r"\(\s*(\\\S+|[\w$]+)\s*\)", move_pin, body)
left = set(re.findall(r"\\\S+|[\w$]+", body)) & set(merged)
if left:
    sys.exit(f"the copies' clock nets are still used: {' '.join(sorted(left))}")
print(f"clock gate copies: {len(removed)} merged into their gates")

text = text[:header.start()] + body + text[end:]
open(target, "w").write(text)
