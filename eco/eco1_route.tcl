set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/modes.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

read_libraries
read_db $build_dir/1_place.odb
read_modes
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

proc read_list {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set new_cells [read_list $build_dir/eco1_new_cells.txt]
set touched_nets [read_list $build_dir/eco1_touched_nets.txt]
set new_set {}
foreach name $new_cells {
  dict set new_set $name 1
}

# RELEASE 1.0 CELLS AND NETS
# Repair may size and buffer only what the patch added, and buffer the nets
# that it touched. Every other cell and net of release 1.0 is left alone.
set changed_nets {}
foreach inst [lmap name $new_cells {$block findInst $name}] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed_nets $name 1
  }
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]]} {
    lappend fixed_cells [$inst getName]
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
    lappend fixed_nets [$net getName]
  }
}
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets $fixed_nets]
puts "nets to route: [dict size $changed_nets], release 1.0 cells held: [llength $fixed_cells]"

# Old cells stay locked through every legalization of this stage.
set base_status {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && ![$inst isFixed]} {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# INCREMENTAL ROUTE
# The changed nets lose their wires inside the incremental window, so that the
# global router takes them up, and nothing else is routed again.
global_route -start_incremental
dict for {name _} $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes

detailed_route -output_drc $build_dir/2_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
report_scenes
# TIMING ECO
# Setup, hold and slew misses on the new logic are repaired on the extracted
# wires, padding only the endpoints that miss hold, and the touched nets are
# routed again.
set eco_hold_margin 4.0
for {set round 1} {$round <= 3} {incr round} {
  set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $eco_hold_margin || [sta::max_slew_violation_count] > 0}]
  puts "timing round $round: misses $misses"
  if {!$misses} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$::env(REPAIR_TIMING_ARGS) {*}$::env(ECO_HOLD_ARGS)
  repair_design -slew_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/2_route_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  report_scenes
}

dict for {name status} $base_status {
  [$block findInst $name] setPlacementStatus $status
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -through [get_nets [dict keys $changed_nets]]
report_checks -path_delay min -group_path_count 3 -digits 1 -through [get_nets [dict keys $changed_nets]]

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
