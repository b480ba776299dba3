set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/modes.tcl
set base_dir $::env(BASE_DIR)
set build_dir $::env(BUILD_DIR)
set edit_file $::env(EDIT_FILE)
set chain_file $::env(CHAIN_FILE)
set_thread_count $threads

read_libraries
read_db $base_dir/6_final.odb
read_modes
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RELEASE 1.0 CELLS
# Every cell of the routed layout keeps its place. Fill goes first and comes
# back after routing.
remove_fillers
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
puts "release 1.0 cells without fill: [dict size $base_status]"

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "pin $pin not found on [$inst getName]"
  }
  return $iterm
}

proc find_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "master $name not found"
  }
  return $master
}

# The scan-enable tree of release 1.0 is dont-touch, so that repair leaves it
# alone. A new pin joins such a net with the mark lifted for the moment.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Names keep the escaped brackets of the netlist that the layout was read from.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# New registers are scan flops of the same drive and flavour.
proc scan_master {name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    error "register master $name has no scan twin"
  }
  return SDFHx${drive}_ASAP7_75t_$flavour
}

# EDITS
# The edit list comes from the functional comparison of the patched netlist
# with this layout's netlist. It names the release 1.0 nets that the new
# logic reads, the cells to add and the cells that the patch leaves dead.
set new_insts {}
set new_registers {}
set new_gates {}
set touched_nets {}
set removed {}
set edits [open $edit_file]
while {[gets $edits line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      set inst [odb::dbInst_create $block [find_master [lindex $fields 2]] [layout_name [lindex $fields 1]]]
      lappend new_insts $inst
    }
    register {
      set inst [odb::dbInst_create $block [find_master [scan_master [lindex $fields 2]]] [layout_name [lindex $fields 1]]]
      lappend new_insts $inst
      lappend new_registers $inst
    }
    gate {
      set inst [odb::dbInst_create $block [find_master [lindex $fields 2]] [layout_name [lindex $fields 1]]]
      lappend new_insts $inst
      lappend new_gates $inst
    }
    connect {
      lassign [lrange $fields 1 3] inst_name pin net_name
      if {$net_name eq "scan_en"} {
        continue
      }
      set net [find_net $net_name]
      connect_pin [find_iterm [find_inst $inst_name] $pin] $net
      dict set touched_nets $net_name 1
    }
    disconnect {
      set iterm [find_iterm [find_inst [lindex $fields 1]] [lindex $fields 2]]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
      }
      disconnect_pin $iterm
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched_nets [$net getName] 1
        }
      }
      lappend removed [lindex $fields 1]
      odb::dbInst_destroy $inst
    }
    clock {
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits
puts "edits: [llength $new_insts] cells added ([llength $new_registers] registers, [llength $new_gates] clock gates), [llength $removed] removed"

# Nets that lost every pin go too.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# INITIAL PLACES
# Each new cell starts at the mean of the cells that it connects to, and
# cells that only meet other new cells follow over a few passes. Nets with
# many pins pull nothing.
proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [centre_of $inst]
  }
}

# A new cell that drives the D pin of a release 1.0 register, such as the
# gate that adds a term to the register's 1.0 cone, stands beside that
# register, so that the 1.0 path into it keeps its short last wire. The
# longer wire falls on the new term, which has the slack.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set beside_register {}
foreach inst $new_insts {
  if {[lsearch -exact $new_registers $inst] >= 0 || [lsearch -exact $new_gates $inst] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_names [$other_inst getName]] || [[$other getMTerm] getName] ne "D"} {
        continue
      }
      if {[[$other_inst getMaster] isSequential] && [$other_inst isPlaced]} {
        dict set placed [$inst getName] [centre_of $other_inst]
        dict set beside_register [$inst getName] [$other_inst getName]
      }
    }
  }
}
puts "new cells beside the release 1.0 register that they drive: [dict size $beside_register]"

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $beside_register [$inst getName]]} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    set is_register [expr {[lsearch -exact $new_registers $inst] >= 0}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      if {$is_register && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $placed $other_name]} {
          lassign [dict get $placed $other_name] other_x other_y
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set placed [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
# TAPS ON RELEASE 1.0 NETS
# A release 1.0 net that the new logic reads would carry the new wire on its
# own driver, which slows the 1.0 paths through it. Where a new load starts
# further than tap_distance from the net's driver, a buffer beside the driver
# takes every new load of the net, so the 1.0 net gains one short branch.
set tap_distance [expr {10.0 * $dbu}]
set tap_master [find_master BUFx2_ASAP7_75t_L]
set tap_count 0
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $new_names [$inst getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || [dict exists $new_names [$driver getName]] || [llength $new_loads] == 0} {
    continue
  }
  lassign [centre_of $driver] driver_x driver_y
  set far 0
  foreach iterm $new_loads {
    lassign [dict get $placed [[$iterm getInst] getName]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  incr tap_count
  set tap [odb::dbInst_create $block $tap_master eco1_tap_$tap_count]
  set tap_net [odb::dbNet_create $block eco1_tap_net_$tap_count]
  connect_pin [find_iterm $tap A] $net
  connect_pin [find_iterm $tap Y] $tap_net
  foreach iterm $new_loads {
    disconnect_pin $iterm
    connect_pin $iterm $tap_net
  }
  lappend new_insts $tap
  dict set new_names [$tap getName] 1
  dict set placed [$tap getName] [list $driver_x $driver_y]
}
puts "taps on release 1.0 nets: $tap_count"

foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# ROOM FOR THE NEW WIRES
# Every wire of release 1.0 stays where it is, so a new cell is worth more
# where no M2 wire crosses its pins. Each new cell takes the free sites
# nearby with the fewest M2 wires over it and around it, charged per micron
# of the move from its start.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_count [expr {([$core xMax] - $core_x) / $site_width}]
set row_count [expr {([$core yMax] - $core_y) / $row_height}]
set search_rows 16
set search_sites 80
set margin_sites 2
set area_rows 2
set area_sites 20
set density_cost 5.0
set distance_cost 1.0

# Sites outside every row count as taken.
set taken {}
set row_orient {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend taken [lrepeat [expr {$site_count + 1}] 0]
}
set row_open [lrepeat $row_count {}]
foreach row_object [$block getRows] {
  set row [expr {([lindex [$row_object getOrigin] 1] - $core_y) / $row_height}]
  set first [expr {([lindex [$row_object getOrigin] 0] - $core_x) / $site_width}]
  lset row_open $row [concat [lindex $row_open $row] [list $first [expr {$first + [$row_object getSiteCount]}]]]
  dict set row_orient $row [$row_object getOrient]
}

proc mark {table_name row first last amount} {
  upvar #0 $table_name table
  global site_count row_count
  if {$row < 0 || $row >= $row_count} {
    return
  }
  set first [expr {max(0, $first)}]
  set last [expr {min($site_count, $last)}]
  if {$first >= $last} {
    return
  }
  set line [lindex $table $row]
  lset table $row {}
  lset line $first [expr {[lindex $line $first] + $amount}]
  lset line $last [expr {[lindex $line $last] - $amount}]
  lset table $row $line
}

for {set row 0} {$row < $row_count} {incr row} {
  mark taken $row 0 $site_count 1
  foreach {first last} [lindex $row_open $row] {
    mark taken $row $first $last -1
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box xMin] - $core_x) / $site_width}]
  set last [expr {([$box xMax] - $core_x + $site_width - 1) / $site_width}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    mark taken [expr {($y - $core_y) / $row_height}] $first $last 1
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set first [expr {([$box xMin] - $core_x) / $site_width}]
  set last [expr {([$box xMax] - $core_x + $site_width - 1) / $site_width}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    mark taken [expr {($y - $core_y) / $row_height}] $first $last 1
  }
}

# M2 wires of the nets that keep their routes, counted per track and site
set covered {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend covered [lrepeat [expr {$site_count + 1}] 0]
}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set box [$shape getBox]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $row_height}]
    mark covered $row [expr {([$box xMin] - $core_x) / $site_width}] [expr {([$box xMax] - $core_x + $site_width - 1) / $site_width}] 1
  }
}

# Running sums turn the marks into counts and the counts into prefix sums.
proc prefix {line} {
  set level 0
  set sum 0
  set result [list 0]
  foreach step [lrange $line 0 end-1] {
    incr level $step
    incr sum $level
    lappend result $sum
  }
  return $result
}
set taken_sum [lmap line $taken {prefix $line}]
set covered_sum [lmap line $covered {prefix $line}]

proc range_sum {table row first last} {
  set line [lindex $table $row]
  return [expr {[lindex $line $last] - [lindex $line $first]}]
}

set room_moves {}
foreach inst $new_insts {
  if {[lsearch -exact $new_gates $inst] >= 0} {
    continue
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $site_width}]
  lassign [dict get $placed [$inst getName]] x y
  set home_site [expr {int(($x - $core_x) / $site_width - $width / 2.0)}]
  set home_row [expr {int(($y - $core_y) / $row_height)}]
  set best_cost 1e30
  set best {}
  set reach 1
  # The window doubles until it holds free sites.
  while {$best eq {} && $reach <= 8} {
    for {set row [expr {max(0, $home_row - $reach * $search_rows)}]} {$row <= min($row_count - 1, $home_row + $reach * $search_rows)} {incr row} {
      set area_first_row [expr {max(0, $row - $area_rows)}]
      set area_last_row [expr {min($row_count - 1, $row + $area_rows)}]
      set row_distance [expr {abs($row - $home_row) * $row_height / double($dbu)}]
      for {set site [expr {max(0, $home_site - $reach * $search_sites)}]} {$site <= min($site_count - $width, $home_site + $reach * $search_sites)} {incr site} {
        if {[range_sum $taken_sum $row $site [expr {$site + $width}]] > 0} {
          continue
        }
        set distance [expr {$row_distance + abs($site - $home_site) * $site_width / double($dbu)}]
        if {$distance * $distance_cost >= $best_cost} {
          continue
        }
        set blocked [range_sum $covered_sum $row [expr {max(0, $site - $margin_sites)}] [expr {min($site_count, $site + $width + $margin_sites)}]]
        set first [expr {max(0, $site - $area_sites)}]
        set last [expr {min($site_count, $site + $width + $area_sites)}]
        set crowd 0
        for {set area_row $area_first_row} {$area_row <= $area_last_row} {incr area_row} {
          incr crowd [range_sum $covered_sum $area_row $first $last]
        }
        set crowd [expr {double($crowd) / (($last - $first) * ($area_last_row - $area_first_row + 1))}]
        set cost [expr {$blocked + $density_cost * $crowd + $distance_cost * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $site $distance]
        }
      }
    }
    set reach [expr {$reach * 2}]
  }
  if {$best eq {}} {
    error "no free sites near the start of [$inst getName]"
  }
  lassign $best row site distance
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation [expr {$core_x + $site * $site_width}] [expr {$core_y + $row * $row_height}]
  set box [$inst getBBox]
  dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  mark taken $row $site [expr {$site + $width}] 1
  lset taken_sum $row [prefix [lindex $taken $row]]
  lappend room_moves $distance
}
puts [format "room: %d cells moved %.2f um on average" [llength $room_moves] [expr {[tcl::mathop::+ 0.0 {*}$room_moves] / max(1, [llength $room_moves])}]]

# CLOCK
# The new clock gate takes the leaf clock net of the completion path's match
# stage gate, so it stands at the same depth of the tree as every other gate.
# Behind it the same two buffer levels as behind that gate bring the new
# registers' clock to the arrival of the registers around them.
set reference_gate [find_inst {u_cpl.u_c2_gate.u_icg}]
set leaf_net [[find_iterm $reference_gate CLK] getNet]
set reference_gclk [[find_iterm $reference_gate GCLK] getNet]
set clock_buffers {}
set net $reference_gclk
for {set level 0} {$level < 2} {incr level} {
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {$buffer eq "NULL"} {
    error "no clock buffer at level $level behind [$reference_gate getName]"
  }
  lappend clock_buffers [[$buffer getMaster] getName]
  set net [[find_iterm $buffer Y] getNet]
}
puts "reference gate clock: [$leaf_net getName], buffers behind it: $clock_buffers"

foreach gate $new_gates {
  connect_pin [find_iterm $gate CLK] $leaf_net
  dict set touched_nets [$leaf_net getName] 1
  set gclk [[find_iterm $gate GCLK] getNet]
  $gclk setSigType CLOCK
  set sinks [lmap iterm [$gclk getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set level_net $gclk
  set index 0
  foreach master $clock_buffers {
    set buffer [odb::dbInst_create $block [find_master $master] "[$gate getName]_clock_$index"]
    set output [odb::dbNet_create $block "[$gate getName]_clock_net_$index"]
    $output setSigType CLOCK
    [find_iterm $buffer A] connect $level_net
    [find_iterm $buffer Y] connect $output
    lappend new_insts $buffer
    set level_net $output
    incr index
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $level_net
  }
  # The gate and its first buffer stand beside the leaf buffer that drives
  # their clock, so the leaf net and the release 1.0 gates on it see only a
  # short stub. The first buffer drives the wire to the last one, which stands
  # at the centre of the registers that it clocks.
  set leaf_driver NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "NULL"} {
    error "clock net [$leaf_net getName] has no driver"
  }
  lassign [centre_of $leaf_driver] driver_x driver_y
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [centre_of [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {int($x / [llength $sinks])}]
  set y [expr {int($y / [llength $sinks])}]
  set last [expr {[llength $clock_buffers] - 1}]
  set cells [list $gate]
  for {set level 0} {$level <= $last} {incr level} {
    lappend cells [find_inst "[$gate getName]_clock_$level"]
  }
  foreach cell $cells {
    if {$cell eq [lindex $cells end]} {
      set cell_x $x
      set cell_y $y
    } else {
      set cell_x [expr {int($driver_x)}]
      set cell_y [expr {int($driver_y)}]
    }
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    dict set placed [$cell getName] [list $cell_x $cell_y]
  }
  puts [format "clock: [$gate getName] beside [$leaf_driver getName], last buffer %.1f um away" [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}

# SCAN
# Scan enable comes from the leaf of the scan-enable tree at the nearest
# release 1.0 scan flop. The new registers go into the chain of that flop,
# after it, in the order of their distance from it.
proc feeds_scan_input {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

# An anchor must drive the next scan input itself, not through a hold buffer.
proc nearest_register {x y {anchor 0}} {
  global block base_status
  set best NULL
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $base_status [$inst getName]]} {
      continue
    }
    if {$anchor && ![feeds_scan_input $inst]} {
      continue
    }
    lassign [centre_of $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach inst [concat $new_registers $new_gates] {
  lassign [centre_of $inst] x y
  set neighbour [nearest_register $x $y]
  set enable_net [[find_iterm $neighbour SE] getNet]
  connect_pin [find_iterm $inst SE] $enable_net
  dict set touched_nets [$enable_net getName] 1
}

if {[llength $new_registers] > 0} {
  set x 0.0
  set y 0.0
  foreach inst $new_registers {
    lassign [centre_of $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set anchor [nearest_register [expr {$x / [llength $new_registers]}] [expr {$y / [llength $new_registers]}] 1]
  lassign [centre_of $anchor] anchor_x anchor_y
  set order [lsort -real -index 1 [lmap inst $new_registers {
    lassign [centre_of $inst] inst_x inst_y
    list $inst [expr {abs($inst_x - $anchor_x) + abs($inst_y - $anchor_y)}]
  }]]
  set order [lmap entry $order {lindex $entry 0}]

  # The scan input that the anchor fed now comes from the last new register.
  set anchor_output [[find_iterm $anchor QN] getNet]
  set next_input NULL
  foreach iterm [$anchor_output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_input $iterm
    }
  }
  set next_port [lmap bterm [$anchor_output getBTerms] {$bterm getName}]
  set previous $anchor_output
  foreach inst $order {
    connect_pin [find_iterm $inst SI] $previous
    dict set touched_nets [$previous getName] 1
    set previous [[find_iterm $inst QN] getNet]
  }
  if {$next_input ne "NULL"} {
    disconnect_pin $next_input
    connect_pin $next_input $previous
    dict set touched_nets [$previous getName] 1
  } elseif {[llength $next_port] > 0} {
    error "the anchor register [$anchor getName] ends its chain at $next_port; choose another"
  } else {
    error "the anchor register [$anchor getName] feeds no scan input"
  }

  # Chain list with the new registers after the anchor.
  set escaped [$anchor getName]
  set input [open $base_dir/scan_chains.txt]
  set output [open $chain_file w]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set chain_of_anchor -1
  set chain -1
  foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      continue
    }
    if {[string trim $line] eq $escaped} {
      set chain_of_anchor $chain
    }
  }
  if {$chain_of_anchor < 0} {
    error "anchor register [$anchor getName] is in no scan chain"
  }
  foreach line $lines {
    if {[regexp {^chain (\d+) domain (\S+) length (\d+) (.*)$} $line -> chain domain length rest]} {
      if {$chain == $chain_of_anchor} {
        set length [expr {$length + [llength $order]}]
      }
      puts $output "chain $chain domain $domain length $length $rest"
      continue
    }
    puts $output $line
    if {[string trim $line] eq $escaped} {
      foreach inst $order {
        puts $output "  [$inst getName]"
      }
    }
  }
  close $output
  puts "scan: [llength $order] registers into chain $chain_of_anchor after [$anchor getName]"
}

# LEGALIZATION
# Release 1.0 cells are locked, so only the new cells move into free sites.
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name] && [$inst getPlacementStatus] eq "LOCKED" && [dict get $base_status $name] ne "LOCKED"} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}
check_placement -verbose

set moved 0
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] x y
    lassign [centre_of $inst] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    if {$distance > 10.0} {
      puts [format "legalized %s %.1f um from its start" $name $distance]
    }
  }
}

set touched [open $build_dir/eco1_touched_nets.txt w]
puts $touched [join [lsort [dict keys $touched_nets]] "\n"]
close $touched

set created [open $build_dir/eco1_new_cells.txt w]
puts $created [join [lmap inst $new_insts {$inst getName}] "\n"]
close $created

estimate_parasitics -placement
report_scenes

write_db $build_dir/1_place.odb
write_def $build_dir/1_place.def
