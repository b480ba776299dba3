set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

# LIBRARIES AND DATABASE
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/2_floorplan.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density {*}$place_args

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
write_verilog $build_dir/3_1_global_place.v

# CHECKS
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
