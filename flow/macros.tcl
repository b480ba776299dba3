set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# MACROS BY MASTER
set segments {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $segment_master && [regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set segments $lane $inst
  } elseif {$master eq $reverse_master && [regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[lsort [dict keys $segments]] ne {0 1 2 3} || [lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "expected four $segment_master and four $reverse_master macros"
}

proc size_um {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc fix_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# REVERSE TABLE, NORTH BAND
# The banks sit flush with the north edge, bank 0 also flush with the west
# edge and bank 3 just inside the east edge. All pins face the middle, where
# the allocator and the completion path sit, and banks 0 and 3 reach it
# through the channel in front of them.
# The band is set on a row boundary below the core's top edge, because a
# location between rows is snapped upwards and would push the banks out.
lassign [size_um [dict get $banks 0]] bank_width bank_height
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set bank_rows [expr {floor(($core_top - $core_bottom - $bank_height) / $row_height + 1e-6)}]
set bank_y [expr {$core_bottom + $bank_rows * $row_height}]
if {$bank_channel < $channel_min + 2.0 * $macro_halo} {
  error "bank channel of $bank_channel um leaves rows too short for taps"
}
set nominal_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $bank_channel}] \
  [expr {$core_right - 2.0 * $bank_width - $bank_channel}] \
  [expr {$core_right - $bank_width}]]
set middle [expr {[lindex $nominal_x 2] - [lindex $nominal_x 1] - $bank_width}]
if {$middle < $channel_min + 2.0 * $macro_halo} {
  error [format "north band middle of %.1f um is too narrow for the allocator" $middle]
}

# The router reaches the M4 pins of a bank without touching the macro's own
# M4 supply bars only at some offsets against the site and track grids. Every
# bank that routed clean had its west edge on the site grid, and a bank flush
# with the east edge is 10 nm off it, because the macro is not a whole number
# of sites wide. Banks 0 and 2 keep their nominal places, which are on the
# grid, and banks 1 and 3 sit a whole number of steps from them. The step is
# the least common multiple of the site width and the x pitches of the track
# grids.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid_step [$row_site getWidth]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set grid_step [expr {$grid_step / [gcd $grid_step $pitch] * $pitch}]
}
set step_um [expr {$grid_step / double($dbu)}]
set bank_x [lreplace $nominal_x 1 1 \
  [expr {$core_left + ceil(([lindex $nominal_x 1] - $core_left) / $step_um - 1e-6) * $step_um}]]
set bank_x [lreplace $bank_x 3 3 \
  [expr {[lindex $nominal_x 2] + floor(([lindex $nominal_x 3] - [lindex $nominal_x 2]) / $step_um + 1e-6) * $step_um}]]

# A grade may move bank 1 east, to face bank 2 across the bank channel, a
# whole number of grid steps from bank 0.
if {[info exists bank_1_beside_2] && $bank_1_beside_2} {
  set reach [expr {[lindex $bank_x 2] - $bank_width - $bank_channel - $core_left}]
  set bank_x [lreplace $bank_x 1 1 [expr {$core_left + floor($reach / $step_um + 1e-6) * $step_um}]]
}
dict for {bank inst} $banks {
  fix_macro $inst [lindex $bank_x $bank] $bank_y [lindex $reverse_orient $bank]
}
foreach {first second} {0 1 2 3} {
  set distance [expr {[[[dict get $banks $second] getBBox] xMin] - [[[dict get $banks $first] getBBox] xMin]}]
  if {$distance % $grid_step != 0} {
    error "banks $first and $second are [expr {$distance % $grid_step}] dbu off a whole grid step"
  }
}

# SEGMENT TABLES, TWO STAGGERED COLUMNS
# Lanes 1 and 3 use the west column and lanes 0 and 2 the east one, so each
# lane band is crossed by one macro only. A macro is centred on its lane band
# but kept inside the core, clear of the north band, and clear of the window
# band by its keep-out. The window bank and CAM spread beyond their band and
# need its full width.
lassign [size_um [dict get $segments 0]] segment_width segment_height
set segment_top [expr {$bank_y - 2.0 * $macro_halo}]
set window_low [expr {[lindex [lane_band 1] 1] - $macro_halo}]
set window_high [expr {[lindex [lane_band 2] 0] + $macro_halo}]
dict for {lane inst} $segments {
  set column [expr {$lane % 2 == 1 ? 0 : 1}]
  set x [snap [expr {$core_left + [lindex $segment_columns $column] * $core_width}] $site_width]
  lassign [lane_band $lane] low high
  set y [expr {($low + $high - $segment_height) / 2.0}]
  if {$lane < 2} {
    set y [expr {min($y, floor(($window_low - $segment_height) / $row_height) * $row_height)}]
  } else {
    set y [expr {max($y, ceil($window_high / $row_height) * $row_height)}]
  }
  set y [expr {max($core_bottom, min($y, $segment_top - $segment_height))}]
  fix_macro $inst $x [snap $y $row_height] [lindex $segment_orient $column]
}

foreach inst [concat [dict values $banks] [dict values $segments]] {
  set box [$inst getBBox]
  puts [format "%-40s %-20s %5s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
