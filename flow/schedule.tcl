set schedule_file [file join [file dirname $flow_dir] signoff skew_schedule.csv]
if {[info exists ::env(SCHEDULE_FILE)] && $::env(SCHEDULE_FILE) ne ""} {
  set schedule_file $::env(SCHEDULE_FILE)
}

# CLOCK SETTINGS
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sink_cluster_size 32
set sink_cluster_diameter 50

# The late segment chains are RVT, whose delay falls to about half at FF
# against 0.57 for the SLVT tree. The segment offset then shrinks at FF and
# spares hold into the macro address pins. Chains on the mean keep the tree's
# own ratio.
set chain_cells [dict create \
  $segment_master {feed BUFx8_ASAP7_75t_R delay BUFx2_ASAP7_75t_R} \
  $reverse_master {feed BUFx8_ASAP7_75t_SL delay BUFx2_ASAP7_75t_L}]

set port_buffer_cell BUFx4_ASAP7_75t_L
set macro_clock_pins [dict create $segment_master {clk} $reverse_master {rclk wclk}]

# Offsets are built to half the allowed error, so routing can move them a little.
set build_tolerance 7.0
set move_reach 100.0

proc read_schedule {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [split [lindex $lines 0] ,]
  if {$header ne {group pins offset_slow_ps offset_fast_ps tolerance_ps reason}} {
    error "$file: unexpected header {$header}"
  }
  set entries {}
  # The chains are built at the slow corner, and the fast offset follows from
  # their cells. The reason is the last field and may hold commas of its own.
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields group pins offset offset_fast tolerance
    set reason [join [lrange $fields 5 end] ,]
    foreach value [list $offset $offset_fast $tolerance] {
      if {![string is double -strict $value]} {
        error "$file: bad line {$line}"
      }
    }
    if {$reason eq ""} {
      error "$file: bad line {$line}"
    }
    lappend entries [dict create group $group pins $pins offset $offset tolerance $tolerance]
  }
  return $entries
}

# Names in the schedule use plain brackets, and only * is a wildcard.
proc pin_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\] ? \\?} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc plain_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_pin {iterm} {
  set pin [get_pins -quiet [iterm_name $iterm]]
  if {$pin eq ""} {
    error "no timing pin for [iterm_name $iterm]"
  }
  return $pin
}

proc schedule_iterms {entry} {
  set block [ord::get_db_block]
  set pins [dict get $entry pins]
  set found {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [pin_matches [plain_name $iterm] $pins]} {
        lappend found $iterm
      }
    }
  }
  if {$found eq {}} {
    error "schedule group [dict get $entry group] matches no pin"
  }
  return $found
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The feeds, land buffers and delay cells of the schedule drive nets of the
# walk too, and are never offered to another chain.
proc is_schedule_cell {inst} {
  return [regexp {_(feed|land|delay)\d*$} [$inst getName]]
}

proc core_root_net {} {
  return [[[ord::get_db_block] findBTerm core_clk] getNet]
}

proc driver_iterm_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Walk the core tree from the pin through buffers, inverters and the clock mux
# (an AO22), and stop at any other cell, which takes the clock as data. Returns
# the ungated nets, each with the count of flop clock pins on it, and every
# register or macro clock pin, gated or not.
proc walk_core_tree {} {
  set nets {}
  set sinks {}
  set queue [list [list [core_root_net] 1]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net ungated
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 0]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV|AO22)} [[$inst getMaster] getName]]} {
        set next [[driver_iterm_of_inst $inst] getNet]
        lappend queue [list $next $ungated]
      }
    }
    if {$ungated} {
      lappend nets [list $net $flops]
    }
  }
  return [list $nets $sinks]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && $value == $value && abs($value) < 1e6}]
}

proc arrival {iterm} {
  set value [get_property [iterm_pin $iterm] arrival_max_rise]
  if {![finite $value]} {
    error "no clock arrival at [iterm_name $iterm]"
  }
  return $value
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pins whose nets are unscheduled core_clk flops: every flop of the walk that
# no schedule entry names.
proc unscheduled_flops {schedule} {
  lassign [walk_core_tree] nets sinks
  set patterns [concat {*}[lmap entry $schedule {dict get $entry pins}]]
  set flops {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock] || [pin_matches [plain_name $iterm] $patterns]} {
      continue
    }
    lappend flops $iterm
  }
  return $flops
}

proc arrival_at_driver {net} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [iterm_pin $driver] arrival_max_rise]
}

# Tree nets that may feed a scheduled branch: ungated, and driven within reach
# of the branch.
proc feed_candidates {point} {
  global move_reach
  lassign [walk_core_tree] nets
  set candidates {}
  foreach item $nets {
    set net [lindex $item 0]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [is_schedule_cell [$driver getInst]] || [distance [iterm_location $driver] $point] > $move_reach} {
      continue
    }
    set value [arrival_at_driver $net]
    if {[finite $value]} {
      lappend candidates [list $net $value]
    }
  }
  return $candidates
}

proc nearest_tree_net {point} {
  lassign [walk_core_tree] nets
  set best NULL
  set best_distance 1e9
  foreach item $nets {
    lassign $item net flops
    set driver [driver_iterm $net]
    if {$flops == 0 || $driver eq "NULL" || [is_schedule_cell [$driver getInst]]} {
      continue
    }
    set d [distance [iterm_location $driver] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no register net of the core tree near $point"
  }
  return $best
}

proc chain_cell {iterm kind} {
  global chain_cells
  return [dict get $chain_cells [[[$iterm getInst] getMaster] getName] $kind]
}

# Every macro clock pin gets a land buffer at the pin and a feed buffer in
# front of it. The macro clock pin loads 25 fF, and at the end of a long wire
# that load gave up to 40 ps of wire delay, which does not shrink at the fast
# corner as the cells do. The land buffer drives the pin over a short wire,
# and the feed drives the long wire into the land buffer's small input.
proc feed_macro_pin {iterm name} {
  set cell [chain_cell $iterm feed]
  set point [iterm_location $iterm]
  set land [insert_buffer -buffer_cell $cell -load_pins [iterm_pin $iterm] \
    -location $point -buffer_name ${name}_land -net_name ${name}_land_net]
  set land_input [[sta::sta_to_db_inst $land] findITerm A]
  set feed [insert_buffer -buffer_cell $cell -load_pins [iterm_pin $land_input] \
    -location $point -buffer_name ${name}_feed -net_name ${name}_feed_net]
  return [[sta::sta_to_db_inst $feed] findITerm A]
}

# The feed and the delay cells in front of it stand beside the driver of
# their tree net, so that the tree sees one short stub and the feed drives
# the long wire to the land buffer.
proc move_beside_driver {handle} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_location [driver_iterm [$handle getNet]]] x y
  set inst [$handle getInst]
  while {[regexp {_(feed|delay)\d*$} [$inst getName]]} {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set next NULL
    foreach iterm [[[driver_iterm_of_inst $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set inst $next
  }
}

# The head is the input of the first cell of the macro's own chain. It moves
# to the tree net that lands the pin nearest its target, and the chain grows
# at the head with delay cells while the pin is still early.
proc build_entry {entry head target} {
  global build_tolerance
  set name [dict get $entry group]
  set pin [dict get $entry pin]
  set delay_cell [chain_cell $pin delay]
  set candidates [feed_candidates [iterm_location $head]]
  for {set round 0} {$round < 6} {incr round} {
    set error [expr {[arrival $pin] - $target}]
    if {abs($error) <= $build_tolerance} {
      return $error
    }
    if {$error > 0 && [string match ${name}_delay* [[$head getInst] getName]]} {
      set head [drop_head $head]
      continue
    }
    set branch [expr {[arrival $pin] - [arrival_at_driver [$head getNet]]}]
    set best NULL
    set best_gap 1e9
    foreach candidate $candidates {
      lassign $candidate net value
      set gap [expr {$target - $value - $branch}]
      if {$gap >= -$build_tolerance && $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq "NULL"} {
      set earliest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
      puts [format "no tree net within reach lands %s early enough: branch %.1f ps, earliest of %d nets %.1f ps" \
        $name $branch [llength $candidates] $earliest]
      break
    }
    if {$best ne [$head getNet]} {
      set previous [$head getNet]
      $head disconnect
      $head connect $best
      estimate_parasitics -placement
      if {![finite [get_property [iterm_pin $pin] arrival_max_rise]]} {
        $head disconnect
        $head connect $previous
        estimate_parasitics -placement
        set candidates [lsearch -all -inline -not -index 0 $candidates $best]
        continue
      }
      move_beside_driver $head
      estimate_parasitics -placement
    } elseif {$error > 0} {
      break
    }
    set error [expr {[arrival $pin] - $target}]
    for {set k 0} {$error < -$build_tolerance && $k < 8} {incr k} {
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [iterm_pin $head] \
        -location [iterm_location $head] -buffer_name ${name}_delay -net_name ${name}_delay]
      set head [[sta::sta_to_db_inst $buffer] findITerm A]
      estimate_parasitics -placement
      set error [expr {[arrival $pin] - $target}]
    }
  }
  return [expr {[arrival $pin] - $target}]
}

# Take the first delay cell out of a chain that has become too late.
proc drop_head {head} {
  set inst [$head getInst]
  set tree_net [$head getNet]
  set output [[driver_iterm_of_inst $inst] getNet]
  set loads [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $tree_net
  }
  estimate_parasitics -placement
  return [lindex $loads 0]
}

# Walk back from a macro pin over the cells of its own chain.
proc chain_head {pin name} {
  set head $pin
  while {1} {
    set driver [driver_iterm [$head getNet]]
    if {$driver eq "NULL" || ![string match ${name}_* [[$driver getInst] getName]]} {
      return $head
    }
    set head [[$driver getInst] findITerm A]
  }
}

proc build_schedule {schedule} {
  set mean [mean_arrival [unscheduled_flops $schedule]]
  puts [format "mean arrival of the unscheduled flops %.1f ps" $mean]
  foreach entry $schedule {
    set target [expr {$mean + [dict get $entry offset]}]
    set name [dict get $entry group]
    set iterms [schedule_iterms $entry]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      continue
    }
    set pin [lindex $iterms 0]
    dict set entry pin $pin
    set handle [feed_macro_pin $pin $name]
    set error [build_entry $entry $handle $target]
    puts [format "%-16s target %6.1f ps, built %+6.1f ps from it" $name $target $error]
  }
}

# A second pass, once the placement is legal, takes up the drift of the mean
# and of the feeds. The cells that carry the schedule are then kept from
# later repair.
proc trim_schedule {schedule} {
  set mean [mean_arrival [unscheduled_flops $schedule]]
  puts [format "mean arrival of the unscheduled flops %.1f ps" $mean]
  foreach entry $schedule {
    set iterms [schedule_iterms $entry]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      continue
    }
    set pin [lindex $iterms 0]
    dict set entry pin $pin
    set handle [chain_head $pin [dict get $entry group]]
    set target [expr {$mean + [dict get $entry offset]}]
    set error [build_entry $entry $handle $target]
    puts [format "%-16s target %6.1f ps, built %+6.1f ps from it" [dict get $entry group] $target $error]
  }
  set groups [lmap entry $schedule {dict get $entry group}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_(feed|land|delay)\d*$} [$inst getName] -> group] && $group in $groups} {
      $inst setDoNotTouch 1
    }
  }
}

# A macro pin is judged alone, a group of flops by its mean.
# Errors of the macro pins against the schedule, on whatever parasitics the
# timer holds.
proc schedule_errors {schedule} {
  set mean [mean_arrival [unscheduled_flops $schedule]]
  set errors {}
  foreach entry $schedule {
    set iterms [schedule_iterms $entry]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      dict set errors [dict get $entry group] [expr {[arrival [lindex $iterms 0]] - $mean - [dict get $entry offset]}]
    }
  }
  return $errors
}

# On a routed layout the chains of the pins beyond the limit are rebuilt on
# the placement estimate, each aimed off by the error that extraction found, since the estimate and the
# extracted wires disagree by up to 50 ps on the long feeds.
proc correct_schedule {schedule errors limit} {
  set groups [lmap entry $schedule {dict get $entry group}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_(feed|land|delay)\d*$} [$inst getName] -> group] && $group in $groups} {
      $inst setDoNotTouch 0
    }
  }
  estimate_parasitics -placement
  foreach entry $schedule {
    set name [dict get $entry group]
    if {![dict exists $errors $name] || abs([dict get $errors $name]) <= $limit} {
      continue
    }
    set pin [lindex [schedule_iterms $entry] 0]
    dict set entry pin $pin
    set target [expr {[arrival $pin] - [dict get $errors $name]}]
    set error [build_entry $entry [chain_head $pin $name] $target]
    puts [format "%-16s moved by %+6.1f ps, %+6.1f ps from the aim" $name [expr {-[dict get $errors $name]}] $error]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_(feed|land|delay)\d*$} [$inst getName] -> group] && $group in $groups} {
      $inst setDoNotTouch 1
    }
  }
}

# A group of flops is judged pin by pin. Leaves of the groups that the
# settings name whose pins have come early on the extracted wires get a delay
# cell in front of their buffer, which moves every pin of the leaf later.
# Returns the names of those leaf buffers.
proc early_leaves {schedule groups limit} {
  if {$groups eq {}} {
    return {}
  }
  set mean [mean_arrival [unscheduled_flops $schedule]]
  set leaves {}
  foreach entry $schedule {
    if {[dict get $entry group] ni $groups} {
      continue
    }
    foreach iterm [schedule_iterms $entry] {
      set error [expr {[arrival $iterm] - $mean - [dict get $entry offset]}]
      if {$error >= -$limit} {
        continue
      }
      set leaf [[driver_iterm [$iterm getNet]] getInst]
      if {[string match BUF* [[$leaf getMaster] getName]] && [$leaf getName] ni $leaves} {
        lappend leaves [$leaf getName]
      }
    }
  }
  return $leaves
}

# The router makes each name unique with a number of its own.
proc delay_leaves {leaves cell} {
  set block [ord::get_db_block]
  foreach name $leaves {
    set leaf [$block findInst $name]
    set input [lindex [lmap iterm [$leaf getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [iterm_pin $input] -buffer_name "${name}_delay" \
      -net_name "${name}_delay_net"]
    set_dont_touch $buffer
    puts "leaf $name delayed by [get_full_name $buffer]"
  }
}

proc report_schedule {schedule} {
  set mean [mean_arrival [unscheduled_flops $schedule]]
  puts [format "%-16s %8s %8s %8s %8s" group offset built worst pins]
  foreach entry $schedule {
    set iterms [schedule_iterms $entry]
    set built [expr {[mean_arrival $iterms] - $mean}]
    set worst 0.0
    foreach iterm $iterms {
      set error [expr {[arrival $iterm] - $mean - [dict get $entry offset]}]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
    }
    set verdict [expr {abs($worst) <= [dict get $entry tolerance] ? "" : "over tolerance"}]
    puts [format "%-16s %8.1f %8.1f %8.1f %8d %s" [dict get $entry group] [dict get $entry offset] $built $worst [llength $iterms] $verdict]
  }
  puts [format "mean arrival of the unscheduled flops %.1f ps" $mean]
}
