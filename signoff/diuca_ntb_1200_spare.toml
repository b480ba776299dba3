include = ["signoff/diuca_ntb_1200_spare.limits.toml", "signoff/diuca_ntb.common.toml"]
name = "diuca_ntb_1200_spare"

# The base is synthesized from the patched copy with the revision cells, which
# changes no function, so the bench and the RTL proof take the design file of
# the patched copy itself.
design = "build/r14/design.json"

[files]
synth = "build/g1200_spare/synth/diuca_ntb.v"
def = "build/g1200_spare/flow/final.def"
gds = "build/g1200_spare/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200_spare/shift.sdc"]

# SCAN OUTPUTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3332]

# SLOT OF RELEASE 1.0
# The base drops into the slot that chip integration has floorplanned for
# release 1.0, so its pins, their order and the outline stay as they were.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.0 in its slot on the chip, with the same LEF"
