# PINS
# The grade keeps the pins of the released block, copied from its floorplan.
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  set pin_def $::env(PIN_DEF)
}

# ECO
# The hold pads of the released layout came from its own sign-off.
set hold_pads {}

# SCAN ENABLE TREE
# The root drove all 41 branch buffers across the die and repair sized it
# down to x4, which left 0.68 ns of slew at the branches (run 21).
set scan_en_trunk_fanout 6

# PLACEMENT
# At 833 ps the timing-driven placement packs the window bank and the north
# band more tightly than at 889 ps, and the global route overflowed 69 gcell
# edges before detailed routing (run 21). The lowest density that the placer
# accepts and cells that swell more steeply where routes crowd leave 2, one
# track each (tries A, G and I of run 21, run 23).
set place_density 0.55
set place_args {-routability_inflation_ratio_coef 3 -routability_max_inflation_ratio 4}

# MACROS
# Bank 1 faces bank 2 across the bank channel, which leaves the band between
# bank 0 and bank 1 free for the completion input stage, the allocator and the
# free list. The first global route fell from 35 overflowing
# edges to 8 (tries A and C of run 21).
set bank_1_beside_2 1

# ROUTING
# At 833 ps most nets in the window bank and the north band are near-critical.
# Weighted by slack, the global route keeps them on their shortest gcells,
# and 2 edges stayed one track over the routing aim after repair (run 25).
# Routed by congestion alone, the same placement ends with none, for 5 ps of
# setup at global route (try N1).
set global_route_args {-critical_nets_percentage 0}
