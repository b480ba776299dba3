set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/schedule.tcl
source $flow_dir/modes.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

read_libraries
read_db $build_dir/5_route.odb
read_modes
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ECO ROUNDS
# Each round extracts the routed layout and mends one kind of fault. Scheduled
# pins come first, since their chains are rebuilt on the placement estimate,
# which also undoes hold repair near them. The first two rounds take pins that
# have drifted well into their tolerance, later rounds only those about to
# leave it. Setup, hold and slew misses are repaired on the extracted wires
# once the pins stand, padding only the endpoints that miss. The nets whose
# pins change lose their wires and are routed again.
set schedule [read_schedule $schedule_file]

# Sign-off read hold at FF up to 2.4 ps below the router's own figure on run
# 11, so hold is mended up to this margin on the router's figures.
set eco_hold_margin 4.0
set tolerance [tcl::mathfunc::min {*}[lmap entry $schedule {dict get $entry tolerance}]]
set schedule_limit [expr {$tolerance - 2.0 * $build_tolerance / 3.0}]
set last_limit [expr {$tolerance - 1.0}]
for {set round 1} {$round <= 6} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  report_scenes
  set errors [schedule_errors $schedule]
  dict for {group error} $errors {
    puts [format "%-16s %+6.1f ps from the schedule" $group $error]
  }
  set limit [expr {$round <= 2 ? $schedule_limit : $last_limit}]
  set off_schedule [llength [lmap {group error} $errors {if {abs($error) > $limit} {set group} else continue}]]
  set leaves [early_leaves $schedule $balanced_groups $limit]
  set timing_misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $eco_hold_margin || [sta::max_slew_violation_count] > 0}]
  puts [format "round %d: %d macro clock pins more than %.1f ps off the schedule, %d early group leaves, timing misses %d" \
    $round $off_schedule $limit [llength $leaves] $timing_misses]
  if {($off_schedule == 0 && $leaves eq {} && !$timing_misses) || $round == 6} {
    break
  }

  global_route -start_incremental
  if {$off_schedule > 0 || $leaves ne {}} {
    if {$off_schedule > 0} {
      correct_schedule $schedule $errors $limit
    }
    delay_leaves $leaves $group_delay_cell
  } else {
    repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$::env(REPAIR_TIMING_ARGS) {*}$::env(ECO_HOLD_ARGS)
    repair_design -slew_margin 10
    restore_port_buffers $port_buffer_cell {scan_en test_mode}
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_eco_drc.rpt -verbose 1
}

# HOLD PADS FROM SIGN-OFF
# Sign-off times the request inputs against its own reference register, whose
# clock comes about 40 ps before that of lane 2's skid register, and found the
# path from req_hdr[282] 0.5 ps short of hold in shift mode at SS and 2.8 ps
# above it at FF (run 11), where the router counts 14 ps to spare. A delay cell
# goes in front of each listed pin, and only its nets are routed again.
# A grade of the block lists its own pins in its settings.
if {![info exists hold_pads]} {
  set hold_pads [list {u_lane\[2\].skid_header\[26\]$_DFF_P_/D}]
}
set hold_pad_cell BUFx2_ASAP7_75t_R
if {$hold_pads ne {}} {
  global_route -start_incremental
  set index 0
  foreach name $hold_pads {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "hold pad pin $name not found"
    }
    insert_buffer -buffer_cell $hold_pad_cell -load_pins $pin -buffer_name hold_pad_$index -net_name hold_pad_net_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_eco_drc.rpt -verbose 1
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
report_scenes

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
