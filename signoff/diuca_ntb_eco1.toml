include = ["signoff/diuca_ntb.limits.toml", "signoff/diuca_ntb.common.toml"]
name = "diuca_ntb-eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/diuca_ntb.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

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

# RELEASE 1.0 LAYOUT
# The drop log goes into the routed layout of release 1.0, which is handed
# off and timed at the chip, so its pins, their order, the outline and the
# place of every cell stay as they were.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the handed-off layout of release 1.0; the patch keeps every 1.0 cell, so no cell is excepted"
# Generated: the removed_cell lines of build/eco1/patch/report.txt, written by
# scripts/eco_patch.py for eco/eco1.patch, of which there are none since the
# read data register keeps its 1.0 cone. Make them again if the patch changes.
except = []

# ECO SIZE
# From the functional patch (build/eco1/patch/report.txt): 297 logic cells,
# 28 registers and a clock gate added, 230 gates left dead and removed, 326
# nets added and 472 nets of release 1.0 read by the new logic. Added cells
# allow two clock buffers and about a quarter more for repair; rerouted nets
# allow the nets of the removed gates and about half as many again for wires
# that the router must move.
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
