# Read an SDC and fail on any message from the timer, so a name that matches
# nothing or a command that does not apply stops the stage.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {$problems ne {}} {
    error "[llength $problems] problems in [file tail $sdc]:\n[join [lrange $problems 0 20] \n]"
  }
}

# check_setup prints nothing when every endpoint is constrained, every input
# and output has its delay, and there is no loop or unclocked register.
proc check_constrained {} {
  tee -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    error "check_setup is not clean:\n[string range $messages 0 4000]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    foreach other $macros {
      if {[$other getId] <= [$inst getId]} {
        continue
      }
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "[llength $macros] macros fixed, on grid and inside the core"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "[llength $open] supply pins are not on a supply net: [lrange $open 0 20]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
}

# Setup repair may rebuild the logic behind an input together with its port
# buffer, so that the port meets a gate. Each such input gets a buffer back.
proc restore_port_buffers {buffer_cell held} {
  set block [ord::get_db_block]
  set restored {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $held} {
      continue
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {$loads eq {} || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    set plain [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -quiet [$net getName]] \
      -buffer_name ${plain}_port_restored -net_name ${plain}_port_restored
    lappend restored $name
  }
  puts "port buffers restored: [llength $restored] [lrange $restored 0 20]"
}
