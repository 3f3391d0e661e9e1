include = ["signoff/solapur_eoc.limits.toml", "signoff/solapur_eoc.common.toml"]
name = "solapur_eoc-metal"
design = "design.json"
patience = 3

# Release 1.3.1: release 1.3's layout with spares and wires changed only; the synthesis is release 1.2's.
[files]
synth = "build/flow/synth/solapur_eoc.v"
def = "build/eco/metal_final/solapur_eoc.def"
gds = "build/eco/metal_final/solapur_eoc.gds"

# The changed nets are routed on Metal2 and Metal3; the layers above stay as they are.
[frozen]
start = "build/eco/spares_final/solapur_eoc.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only ECO on release 1.3: spares take over weak or far loads and a few nets are routed again, below Metal4"

# The aims of release 1.2's sign-off, which this ECO mends.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.02
