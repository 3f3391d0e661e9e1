include = "signoff/solapur_eoc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/solapur_eoc.v"
def = "build/flow/final/solapur_eoc.def"
gds = "build/flow/final/solapur_eoc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[sim]
models = ["tb/models/sg13g2_dlygate4sd3_1.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# Scan data inputs carry no functional data; they are timed in the shift mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]
