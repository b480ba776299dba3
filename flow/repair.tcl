set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/schedule.tcl
source $flow_dir/modes.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

read_libraries
read_db $build_dir/4_cts.odb

read_modes
set_wire_rc -clock -layer M5
set_dont_use $dont_use
estimate_parasitics -placement

# SETUP
repair_design
repair_timing -setup -setup_margin 10 {*}$::env(REPAIR_TIMING_ARGS)

# HOLD
# The fast corner sets hold, and the SRAM inputs ask for about 50 ps there.
repair_timing -hold -hold_margin 5 {*}$::env(REPAIR_TIMING_ARGS)
repair_design

# SCAN ENABLE TREE
# scan_en is constant in both modes, so repair sees no slew on its tree and has
# left unit-drive inverters on long nets there, which sign-off then finds over
# the slew limit. Every buffer and inverter of the tree is raised to at least
# four times the unit drive, and the tree is kept out of later repair.
set block [ord::get_db_block]
set tree_nets [list [$block findNet scan_en]]
if {![info exists scan_en_min_drive]} {
  set scan_en_min_drive 4
}
set raised 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind drive flavour]} {
      continue
    }
    if {$drive < $scan_en_min_drive} {
      replace_cell [$inst getName] ${kind}x${scan_en_min_drive}_ASAP7_75t_$flavour
      incr raised
    }
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
puts "scan enable tree: [llength $tree_nets] nets, $raised cells raised to x$scan_en_min_drive"

detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_repair.odb
write_def $build_dir/4_repair.def

# REPORTS
estimate_parasitics -placement
report_scenes
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
