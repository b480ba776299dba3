# PINS FROM THE SLOT
# The grade drops into the slot of the released block, so each pin takes the
# layer, shape and place that it has in that block's floorplan.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set file [open $pin_def]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu] || $def_dbu != $dbu} {
  error "$pin_def is not in $dbu units a micron"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count section]} {
  error "$pin_def has no PINS section"
}

set copied 0
foreach record [regexp -all -inline {\- [^;]+;} $section] {
  regsub -all {\s+} $record " " record
  if {![regexp {^- (\S+) } $record -> name]} {
    error "unreadable pin record: $record"
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} \
      $record -> layer_name x1 y1 x2 y2 x y]} {
    error "pin $name has no single placed shape in $pin_def"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $pin_def is not a port of the netlist"
  }
  set layer [$tech findLayer $layer_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr copied
}
if {$copied != $pin_count} {
  error "$copied of the $pin_count pins of $pin_def copied"
}

# UNPLACED PORTS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: [lrange $unplaced 0 20]"
}
puts "$copied pins copied from $pin_def"
