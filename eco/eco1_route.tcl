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

# HELD WIRES
# The router moves any wire that stands in its way, so every net that keeps
# its wires is turned into special wiring while the changed nets are routed,
# and gets its own wires back afterwards. Only the nets named below may move.
proc wire_shapes {wire} {
  set shapes {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [$shape getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via $via $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $rect]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list segment $layer [$layer getName] $rect]
    }
  }
  return $shapes
}

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Wires on M2 within reach of a new pin's centre, on the tracks that cross
# the pin, would leave it without a way in.
proc pin_blockers {block to_route} {
  set tech [[$block getDataBase] getTech]
  set track_ys [[$block findTrackGrid [$tech findLayer M2]] getGridY]
  set reach 40
  set on_track {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $to_route [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach item [wire_shapes [$net getWire]] {
      if {[lindex $item 0] eq "via"} {
        if {"M2" ni [lrange $item 4 5]} {
          continue
        }
        lassign [lindex $item 6] x0 y0 x1 y1
      } else {
        if {[lindex $item 2] ne "M2"} {
          continue
        }
        lassign [lindex $item 3] x0 y0 x1 y1
      }
      dict lappend on_track [expr {($y0 + $y1) / 2}] [list $x0 $x1 [$net getName]]
    }
  }
  set blockers {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" || [$inst isFixed]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $to_route [$net getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach y $track_ys {
        if {$y < [$box yMin] || $y > [$box yMax] || ![dict exists $on_track $y]} {
          continue
        }
        foreach segment [dict get $on_track $y] {
          lassign $segment x0 x1 name
          if {$x0 < $centre + $reach && $x1 > $centre - $reach} {
            dict set blockers $name 1
          }
        }
      }
    }
  }
  return $blockers
}

proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach item [wire_shapes $wire] {
    if {[lindex $item 0] eq "via"} {
      lassign $item _ via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign [lindex $item 3] x0 y0 x1 y1
      odb::dbSBox_create $special [lindex $item 1] $x0 $y0 $x1 $y1 NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc free_net {net wire} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

# The router's markers, each as its list of net names and its box in
# database units. A marker that names only held nets and supplies is left by
# the widened trunk wires, since the held wires are release 1.0's and were
# clean together: a widened wire's width and shape are not the layer's, and
# as a wide wire it asks more spacing of its held neighbours and straps. The
# widening goes when the held nets get their own wires back, so such a marker
# is not counted and frees nothing. Markers that name a net being routed
# count.
proc read_markers {block report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {_ sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set names {}
    set guard_only 1
    foreach source $sources {
      if {![string match net:* $source]} {
        set guard_only 0
        continue
      }
      set name [string range $source 4 end]
      lappend names $name
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        set guard_only 0
      }
    }
    if {$guard_only} {
      continue
    }
    lappend markers [list $names [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]]
  }
  return $markers
}

# Held nets named by a marker, or with a shape within margin of one, are
# freed. A clock net is freed only where a marker names no other held net,
# so that the tree keeps its 1.0 wires and the other net moves.
proc free_at_markers {block held markers margin} {
  upvar $held held_wires
  set names {}
  set boxes {}
  set margin_dbu [expr {round($margin * 1000)}]
  foreach marker $markers {
    lassign $marker named box
    set signal_nets {}
    set clock_nets {}
    foreach name $named {
      set net [$block findNet $name]
      if {![dict exists $held_wires $name] || $net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $name
      } else {
        lappend signal_nets $name
      }
    }
    foreach name [expr {[llength $signal_nets] > 0 ? $signal_nets : $clock_nets}] {
      dict set names $name 1
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin_dbu}] [expr {$y0 - $margin_dbu}] [expr {$x1 + $margin_dbu}] [expr {$y1 + $margin_dbu}]]
  }
  set freed {}
  dict for {name wire} $held_wires {
    set net [$block findNet $name]
    set hit [dict exists $names $name]
    if {!$hit && $margin > 0 && [$net getSigType] ne "CLOCK"} {
      foreach special [$net getSWires] {
        foreach box [$special getWires] {
          foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      free_net $net $wire
      lappend freed $name
    }
  }
  foreach name $freed {
    dict unset held_wires $name
  }
  return $freed
}

# Held wires lose the clock tree's routing rule, and new wires packed beside
# the trunk slowed the tree by 10 ps. Long trunk wires on M4 to M7 of a net
# with the rule are therefore widened on both sides by the rule's extra
# spacing while the other nets are routed.
proc guard_clock_wires {block} {
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial] || $rule eq "NULL"} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M4 M5 M6 M7}} {
          continue
        }
        set bloat [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        if {$bloat <= 0 || max([$box getDX], [$box getDY]) < 4 * [$layer getPitch]} {
          continue
        }
        if {[$box getDX] > [$box getDY]} {
          odb::dbSBox_create $special $layer [$box xMin] [expr {[$box yMin] - $bloat}] [$box xMax] [expr {[$box yMax] + $bloat}] NONE
        } else {
          odb::dbSBox_create $special $layer [expr {[$box xMin] - $bloat}] [$box yMin] [expr {[$box xMax] + $bloat}] [$box yMax] NONE
        }
        incr count
      }
    }
  }
  return $count
}

# Nets without wires are routed with all other wires held. Rounds of a few
# router iterations free the held nets at the markers that are left, the
# named ones first and then those beside the markers.
proc route_held {block report} {
  set to_route [unrouted_nets $block]
  set free [pin_blockers $block $to_route]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $free [$net getName]]} {
      dict set held [$net getName] [hold_net $net]
    }
  }
  set guards [guard_clock_wires $block]
  puts "held route: [dict size $to_route] nets to route, [dict size $free] free by new pins, [dict size $held] held, $guards clock wires widened"
  set moved [dict keys $free]

  # The held wires block the grid themselves, so no layer is derated.
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -allow_congestion

  set margins {0.0 0.0 0.3 0.3 1.0}
  for {set round 0} {$round <= [llength $margins]} {incr round} {
    set last [expr {$round == [llength $margins]}]
    detailed_route -output_drc $report -verbose 1 -droute_end_iter [expr {$last ? 64 : 6}] -first_nets $moved
    set markers [read_markers $block $report]
    set count [llength $markers]
    puts "held route round $round: $count markers beside those of the widened trunk alone"
    if {$count == 0 || $last} {
      break
    }
    set freed [free_at_markers $block held $markers [lindex $margins $round]]
    puts "held route round $round: freed [llength $freed] nets"
    lappend moved {*}$freed
  }

  dict for {name wire} $held {
    free_net [$block findNet $name] $wire
  }
  return $moved
}

# ROUTE
# Repair sizes and buffers the changed nets on placement estimates, and the
# router then takes them up with every other wire held. A clock net of
# release 1.0 that the patch touches is routed again with the tree's spacing
# rule, so that its new wire has no more coupling than its 1.0 wire had.
set tree_rule [$block findNonDefaultRule CTS_NDR_0]
if {$tree_rule eq "NULL"} {
  error "the clock tree's routing rule CTS_NDR_0 is missing"
}
dict for {name _} $changed_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $tree_rule
    puts "touched clock net $name takes the rule [$tree_rule getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
set movable_nets [route_held $block $build_dir/2_route_drc.rpt]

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
  lappend movable_nets {*}[route_held $block $build_dir/2_route_drc.rpt]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  report_scenes
}

dict for {name status} $base_status {
  [$block findInst $name] setPlacementStatus $status
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -through [get_nets [dict keys $changed_nets]]
report_checks -path_delay min -group_path_count 3 -digits 1 -through [get_nets [dict keys $changed_nets]]

set handle [open $build_dir/eco1_freed_nets.txt w]
puts $handle [join [lsort -unique $movable_nets] "\n"]
close $handle
puts "release 1.0 nets that the router was free to move: [llength [lsort -unique $movable_nets]]"

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
