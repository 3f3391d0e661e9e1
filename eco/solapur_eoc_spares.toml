include = ["signoff/solapur_eoc.limits.toml", "signoff/solapur_eoc.common.toml"]
name = "solapur_eoc-spares"
design = "design.json"
patience = 3

# Release 1.3: the release 1.2 layout with spare cells in its filler space; the synthesis is release 1.2's.
[files]
synth = "build/flow/synth/solapur_eoc.v"
def = "build/eco/spares_final/solapur_eoc.def"
gds = "build/eco/spares_final/solapur_eoc.gds"

# The fillers under the spares are replaced; the frozen check does not count them as placed cells.
[frozen]
start = "build/flow/final/solapur_eoc.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "Via3", "Via4", "TopVia1"]
reason = "spare cells go into filler space of the release 1.2 layout: no other cell moves, and only their tie nets are routed, below Metal4"
