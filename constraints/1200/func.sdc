# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: both clock muxes pass their own clock, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only SI pins, which scan_en at 0 deselects. Holding it keeps the
# functional clocks from timing the first flop of each chain against the pin.
set_case_analysis 0 [get_ports scan_in*]

# scan_clk runs only while shifting, and test_mode at 0 shuts it out of both
# clock muxes. Holding it leaves no clock pin without a clock or a delay.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# REQUEST INGRESS, WEST
set request_inputs [get_ports {req_valid* req_hdr* req_tag*}]
set_input_delay {*}$core_outside -max 333.2 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs

set request_ready [get_ports {req_ready*}]
set_output_delay {*}$core_outside -max 333.2 $request_ready
set_output_delay {*}$core_outside -min 0 $request_ready

# CROSSBAR, EAST
set crossbar_outputs [get_ports {xbar_valid* xbar_hdr* xbar_tag*}]
set_output_delay {*}$core_outside -max 541.5 $crossbar_outputs
set_output_delay {*}$core_outside -min 0 $crossbar_outputs

set crossbar_ready [get_ports {xbar_ready*}]
set_input_delay {*}$core_outside -max 541.5 $crossbar_ready
set_input_delay {*}$core_outside -min 0 $crossbar_ready

# COMPLETIONS, NORTH
set completion_inputs [get_ports {cpl_in_valid* cpl_in_hdr* cpl_in_tag* cpl_out_ready*}]
set_input_delay {*}$core_outside -max 375 $completion_inputs
set_input_delay {*}$core_outside -min 0 $completion_inputs

set completion_outputs [get_ports {cpl_in_ready* cpl_out_valid* cpl_out_hdr* cpl_out_tag*}]
set_output_delay {*}$core_outside -max 375 $completion_outputs
set_output_delay {*}$core_outside -min 0 $completion_outputs

# AHB-LITE, SOUTH
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_outside -max 1800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_outside -max 1800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN OUTPUTS
# In functional mode scan_out still shows the last flop of its chain. We time it
# against that chain's own clock at the 40% share used while shifting. Chain 15
# holds the fabric_clk flops and chains 0 to 14 the core_clk flops.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 333.2 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set fabric_scan_out [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -max 1600 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# CROSSINGS
# The configuration handshake moves held address and data between the clocks
# behind a two-flop synchronized toggle. A bound of one core period lets the held
# words settle before the synchronized flag can be seen on the other side.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold between unrelated clocks means nothing, and the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESETS
# The raw resets are asynchronous and reach only the first stage of their own
# two-flop synchronizers. Each gets a zero delay on its own clock so that the
# path has a start, and one core period bounds it, which keeps those wires short.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
