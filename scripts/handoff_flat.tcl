proc give_up {reason} {
  global result_file
  puts "flat: $reason"
  if {[info exists result_file]} {
    set file [open $result_file w]
    puts $file "error $reason"
    close $file
  }
  exit 2
}

foreach name {NETLIST SPEF_FILE CORNER OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set result_file $::env(OUT_DIR)/flat_$::env(CORNER).txt
file mkdir $::env(OUT_DIR)
file delete -force $result_file

set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/func.sdc"}]
foreach input [list $::env(NETLIST) $::env(SPEF_FILE) $sdc_file] {
  if {![file isfile $input]} {
    give_up "$input is missing"
  }
}

# FLAT LAYOUT
# As in sign-off, the parasitics come before the constraints, so that
# at_mean_arrival picks its reference register on the extracted tree. They are
# read again after the constraints, which set the port loads.
source $root/flow/settings.tcl
suppress_msg 1212
set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
  give_up "no corner $corner, the settings give [dict keys $corner_libs]"
}
if {[catch {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design diuca_ntb
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $::env(SPEF_FILE)
  report_worst_slack -max
} message]} {
  give_up "the flat layout did not load: $message"
}

proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

# An input that drives no cell still shows slacks, made of its external delay
# alone, so it is written without them.
proc port_slack {port property} {
  set net [get_nets -quiet [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects $net]] == 0} {
    return none
  }
  return [picoseconds [get_property $port $property]]
}

set lines {}

# PORTS OF THE NETLIST
foreach port [get_ports *] {
  lappend lines "netlist [get_full_name $port] [get_property $port direction]"
}

# REFERENCE ARRIVALS
# The port budgets count from the register that at_mean_arrival picks, whose
# late arrival times setup and early arrival times hold at every port.
foreach clock {core_clk fabric_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    give_up "$clock has no reference register, so its clock tree is not propagated"
  }
  set pin [lindex $words $index+1]
  lassign [$pin vertices] vertex
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      give_up "the reference register [get_full_name $pin] has no $side arrival of $clock"
    }
    lappend times [format %.2f [expr {[$path arrival] * 1e12}]]
  }
  lappend lines "arrival $clock early [lindex $times 0] late [lindex $times 1] pin [get_full_name $pin]"
}

# RESET SYNCHRONIZERS
# The block bounds each reset path without clock latency, while the model takes
# the clock latency of the first synchronizer stage off its reset setup arc. That
# latency is written for the wrapper, counted from the first pin behind the
# clock port, since the wrapper drives its clock pin with its own cell.
proc early_arrival {pin clock} {
  lassign [$pin vertices] vertex
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL"} {
    give_up "[get_full_name $pin] has no early arrival of $clock"
  }
  return [expr {[$path arrival] * 1e12}]
}

foreach {reset clock} {core_rst_n core_clk fabric_rst_n fabric_clk} {
  set ends [find_timing_paths -from [get_ports $reset] -path_delay max]
  if {[llength $ends] == 0} {
    give_up "$reset reaches no register"
  }
  set capture [get_property [lindex $ends 0] endpoint_clock_pin]
  set entries [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
  if {[llength $entries] != 1} {
    give_up "$clock drives [llength $entries] pins, where one was expected"
  }
  set latency [expr {[early_arrival $capture $clock] - [early_arrival [lindex $entries 0] $clock]}]
  lappend lines [format "latency %s %s early %.2f pin %s" $reset $clock $latency [get_full_name $capture]]
}

# PORT SLACKS
foreach port [get_ports *] {
  lappend lines "slack [get_full_name $port] setup [port_slack $port slack_max] hold [port_slack $port slack_min]"
}

set file [open $result_file w]
puts $file [join $lines \n]
close $file
puts "flat: [llength [get_ports *]] ports written to $result_file"
