include = ["signoff/solapur_eoc.limits.toml", "signoff/solapur_eoc.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/solapur_eoc.v"
def = "build/flow/final/solapur_eoc.def"
gds = "build/flow/final/solapur_eoc.gds"
