import re
import sys


# USAGE: equiv_ports.py NETLIST_IN NETLIST_OUT TOP PORT..
# The ports named become plain wires of the top, so that whatever drove them is kept but read by nothing.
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
text = text[:header.start()] + body + text[end:]

open(target, "w").write(text)
