set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/schedule.tcl
source $flow_dir/modes.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

read_libraries
read_db $build_dir/4_repair.odb
read_modes
set_dont_use $dont_use

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_congestion.rpt -verbose {*}$global_route_args

estimate_parasitics -global_routing
report_scenes
report_tns -max -digits 1

# REPAIR ON GLOBAL ROUTES
# Routed wires come out longer than the placement estimate, so setup and hold
# are repaired once more on the global routes, and only the touched nets are
# routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 5 {*}$::env(REPAIR_TIMING_ARGS)
repair_design -slew_margin 10
restore_port_buffers $port_buffer_cell {scan_en test_mode}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes
report_tns -max -digits 1

write_db $build_dir/5_1_global_route.odb
write_def $build_dir/5_1_global_route.def

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check must find
# nothing, and a count above zero stops the stage.
set antennas [check_antennas]
if {$antennas != 0} {
  error "$antennas antenna violations after global route"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
