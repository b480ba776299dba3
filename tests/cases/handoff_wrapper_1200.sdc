# CLOCKS
# The clocks reach the block pins through the chip's own tree, which this
# wrapper leaves out, so each clock starts at its wrapper port.
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports {test_mode scan_en scan_in* scan_clk}]

# DRIVERS AND LOADS
# No derate is set. The block's Liberty arcs already carry the block's own
# derates, and a chip derate on the macro would count them twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# BLOCK BUDGETS AT THE CHIP
# The block's budgets count from the clock arrival at its reference register,
# late for setup and early for hold. Seen from the chip they count from the
# block's clock pin, so an input delay grows by that arrival and an output
# delay shrinks by it.
set core_early [dict get $::block_arrival core_clk early]
set core_late [dict get $::block_arrival core_clk late]
set fabric_early [dict get $::block_arrival fabric_clk early]
set fabric_late [dict get $::block_arrival fabric_clk late]

proc input_budget {clock early late budget ports} {
  set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
  set_input_delay -clock $clock -min $early $ports
}

proc output_budget {clock early late budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
  set_output_delay -clock $clock -min [expr {-$early}] $ports
}

# REQUEST INGRESS, WEST
input_budget core_clk $core_early $core_late 333.2 [get_ports {req_valid* req_hdr* req_tag*}]
output_budget core_clk $core_early $core_late 333.2 [get_ports {req_ready*}]

# CROSSBAR, EAST
output_budget core_clk $core_early $core_late 541.5 [get_ports {xbar_valid* xbar_hdr* xbar_tag*}]
input_budget core_clk $core_early $core_late 541.5 [get_ports {xbar_ready*}]

# COMPLETIONS, NORTH
input_budget core_clk $core_early $core_late 375 [get_ports {cpl_in_valid* cpl_in_hdr* cpl_in_tag* cpl_out_ready*}]
output_budget core_clk $core_early $core_late 375 [get_ports {cpl_in_ready* cpl_out_valid* cpl_out_hdr* cpl_out_tag*}]

# AHB-LITE, SOUTH
input_budget fabric_clk $fabric_early $fabric_late 1800 [get_ports ahb_* -filter "direction == input"]
output_budget fabric_clk $fabric_early $fabric_late 1800 [get_ports ahb_* -filter "direction == output"]

# SCAN OUTPUTS
output_budget core_clk $core_early $core_late 333.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
output_budget fabric_clk $fabric_early $fabric_late 1600 [get_ports {scan_out[15]}]

# RESETS
# The block bounds each reset path by one core period without clock latency,
# but the model has taken the clock latency of the first synchronizer stage off
# the reset setup arc. The bound is shortened by that latency, counted from the
# block's clock pin, to put it back.
set core_reset_latency [dict get $::block_reset_latency core_rst_n]
set fabric_reset_latency [dict get $::block_reset_latency fabric_rst_n]
input_budget core_clk $core_early $core_late 0 [get_ports core_rst_n]
input_budget fabric_clk $fabric_early $fabric_late 0 [get_ports fabric_rst_n]
set_max_delay [expr {833 - $core_reset_latency}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {833 - $fabric_reset_latency}] -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
