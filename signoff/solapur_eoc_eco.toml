include = ["signoff/solapur_eoc.limits.toml", "signoff/solapur_eoc.common.toml"]
name = "solapur_eoc-eco"
design = "build/eco/design.json"
patience = 3

# The ECO's own netlist, layout and patched sources; the design file leads into the patched copy.
[files]
synth = "build/eco/synth/solapur_eoc.v"
def = "build/eco/final/solapur_eoc.def"
gds = "build/eco/final/solapur_eoc.gds"

[frozen]
start = "build/flow/final/solapur_eoc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the release 1.1 layout: the drain and framer cones change, the block's ports, pins and outline stay"
