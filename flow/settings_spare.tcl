# The base keeps every setting of the 1200 MHz grade.
source [file join [file dirname [file normalize [info script]]] settings_1200.tcl]

# REVISION CELLS
# Kept from tie repair, and placed as pairs near the configuration port's
# read data register, where run 27 placed it.
set revision_pattern {u_regs.u_revision.*}
set revision_origin {69.0 146.0}

# SPARE CELLS
# RVT is the block's main flavor. The clock gate is the block's own LVT gate,
# so that flops behind it keep the timing of the others. The fast RVT Liberty
# has no A to Y arc on XOR2x2 and XNOR2x2, so those two are LVT as well.
set spare_flavor R
set spare_mix {
  NAND2x1 3  NOR2x1 3  NAND3x1 1  NOR3x1 1
  AOI21x1 2  OAI21x1 2  AOI22x1 1  OAI22x1 1
  XOR2x2_ASAP7_75t_L 1  XNOR2x2_ASAP7_75t_L 1
  INVx1 1  INVx4 1  BUFx2 1  BUFx4 1
  SDFHx1 4  ICGx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_R
# Spare flops are sinks of the core clock tree, since a flop without a clock
# leaves its pins untimed. The spare clock gate keeps its clock tied.
set spare_clock_source u_core_clock_mux.u_select
set spare_tie_fanout 16
set spare_cluster_rows 4
set spare_columns 8
set spare_rows 11
set spare_edge_inset 2.2
set spare_max_move 12.0            ;# a cluster that cannot stand within this of its point is left out
set spare_reach 22.5               ;# 25 um less the 2.4 um spread of a cluster's cells
set spare_sample_step 1.0
set spare_fill_move 12.0
set spare_fill_limit 40

# PLACEMENT
# Routability-driven placement swells cells until the routes that it estimates
# fill their capacity, which left the global route no room to detour round the
# window bank and the north band. Aimed at nine tenths of the capacity, the
# route after repair kept 10, 11 and 14 edges over on three placement seeds,
# against 22, 29 and 39 (run 36).
lappend place_args -routability_target_rc_metric 0.9

# CLOCK TREE
# The tree builder may copy a gate of the clock network. In run 33 it copied
# the core clock mux, and the copy drove 469 of the 512 free-list flops and
# 204 spare flops. The hand-off Liberty then timed lane 2's header inputs up
# to 29 ps off flat timing, and the spare flops left the one core root that
# the spare check follows. The base keeps one root.
set clock_tree_args {-no_gate_clones}

# The free list is a plain branch of the balanced tree. Without the copied
# mux (try S3 of run 33), routing left it 8 ps before the mean, and 124 of its 1,024
# pins more than 15 ps before it. Its early leaves are delayed in the ECO rounds.
set balanced_groups {free_list}


# ECO
# Sign-off read the scan hop from lane 3's output buffer into the crossing's
# response register 0.5 ps short of hold at FF in both modes (run 34), where
# the router counts more than 4 ps to spare.
set hold_pads [list {u_cdc.response_data\[11\]$_DFF_P_/SI}]
