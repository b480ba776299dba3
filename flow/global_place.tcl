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
# A seed file gives the places of the layout that this one replaces, one
# instance a line. Cells found there start at their old places and the placer
# goes on from them, so a small change of the netlist starts from the judged
# placement, and the new cells are put among the old ones.
set seed_file [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : ""}]
if {$seed_file eq ""} {
  global_placement -timing_driven -routability_driven -density $place_density {*}$place_args
} else {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seeded 0
  set seed [open $seed_file]
  zlib push gunzip $seed
  while {[gets $seed line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  close $seed
  set movable [llength [lsearch -all -not [lmap inst [$block getInsts] {$inst isFixed}] 1]]
  puts "placement seed: $seeded of $movable movable cells placed from [file tail $seed_file]"
  global_placement -incremental -timing_driven -routability_driven -density $place_density {*}$place_args
}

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
