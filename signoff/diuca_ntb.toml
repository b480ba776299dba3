include = ["signoff/diuca_ntb.limits.toml", "signoff/diuca_ntb.common.toml"]
design = "design.json"

[files]
synth = "build/synth/diuca_ntb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN OUTPUTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.356]
