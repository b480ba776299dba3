include = ["signoff/diuca_ntb.limits.toml", "signoff/diuca_ntb.common.toml"]
design = "design.json"

[files]
synth = "build/synth/diuca_ntb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
