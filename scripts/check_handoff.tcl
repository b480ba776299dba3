proc give_up {reason} {
  global result_file
  puts "handoff: $reason"
  puts FAIL
  if {[info exists result_file]} {
    set file [open $result_file w]
    puts $file "error $reason"
    puts $file FAIL
    close $file
  }
  exit 2
}

foreach name {HANDOFF_DIR FLAT_FILE CORNER OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set out_dir $::env(OUT_DIR)
set result_file $out_dir/handoff_$::env(CORNER).txt
file mkdir $out_dir
file delete -force $result_file

set root [file dirname [file dirname [file normalize [info script]]]]
set handoff_dir $::env(HANDOFF_DIR)
set lef_file [expr {[info exists ::env(LEF_FILE)] ? $::env(LEF_FILE) : "$handoff_dir/diuca_ntb.lef"}]
set liberty_file $handoff_dir/diuca_ntb_$::env(CORNER).lib
set wrapper $root/tests/cases/handoff_wrapper.v
set wrapper_sdc [expr {[info exists ::env(WRAPPER_SDC)] ? $::env(WRAPPER_SDC) : "$root/tests/cases/handoff_wrapper.sdc"}]
foreach input [list $lef_file $liberty_file $::env(FLAT_FILE) $wrapper $wrapper_sdc] {
  if {![file isfile $input]} {
    give_up "$input is missing"
  }
}

# The model may stray from flat timing by the hold uncertainty, the smallest
# margin that the specification keeps on a path. A larger error could turn a
# hold miss inside the block into a pass at the chip.
set tolerance 10.0

# Clocks have no setup or hold arc, and the scan controls are held by case
# analysis in functional mode.
set untimed {core_clk fabric_clk scan_clk test_mode scan_en scan_in*}

source $root/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads
set corner $::env(CORNER)

# FLAT FIGURES
set netlist_ports {}
set arrivals {}
set reset_latencies {}
set flat_slacks {}
set file [open $::env(FLAT_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^netlist (\S+) (input|output|bidirect)$} $line -> port direction]} {
    dict set netlist_ports $port $direction
  } elseif {[regexp {^arrival (\S+) early (\S+) late (\S+) pin \S+$} $line -> clock early late]} {
    dict set arrivals $clock [dict create early $early late $late]
  } elseif {[regexp {^latency (\S+) (\S+) early (\S+) pin \S+$} $line -> reset clock early]} {
    dict set reset_latencies $reset $early
  } elseif {[regexp {^slack (\S+) setup (\S+) hold (\S+)$} $line -> port setup hold]} {
    dict set flat_slacks $port [dict create setup $setup hold $hold]
  } else {
    give_up "$::env(FLAT_FILE) line '$line' is not understood"
  }
}
close $file
foreach clock {core_clk fabric_clk} {
  if {![dict exists $arrivals $clock]} {
    give_up "$::env(FLAT_FILE) gives no arrival of $clock"
  }
}
foreach reset {core_rst_n fabric_rst_n} {
  if {![dict exists $reset_latencies $reset]} {
    give_up "$::env(FLAT_FILE) gives no clock latency at the synchronizer of $reset"
  }
}
if {[dict size $netlist_ports] == 0} {
  give_up "$::env(FLAT_FILE) lists no port"
}

# VIEWS
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $lef_file
  read_liberty $liberty_file

  # The wrapper constraints need the library of the driving cell only.
  foreach lib [dict get $corner_libs $corner] {
    if {[string match *INVBUF_LVT* $lib]} {
      read_liberty $lib
    }
  }
} message]} {
  give_up "the views did not load: $message"
}

set master [[ord::get_db] findMaster diuca_ntb]
if {$master eq "NULL"} {
  give_up "$lef_file has no macro diuca_ntb"
}
set lef_ports {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_ports [$term getName] [string map {INPUT input OUTPUT output INOUT bidirect} [$term getIoType]]
}

set liberty_cells [get_lib_cells */diuca_ntb]
if {[llength $liberty_cells] != 1} {
  give_up "$liberty_file gives [llength $liberty_cells] cells diuca_ntb"
}
set liberty_ports {}
foreach port [get_lib_pins -of_objects $liberty_cells] {
  if {![$port is_bus] && ![$port is_bundle]} {
    dict set liberty_ports [get_name $port] [get_property $port direction]
  }
}

set figures {}
set failed 0
lappend figures "handoff corner $corner lef [file tail $lef_file] liberty [file tail $liberty_file]"

# PORTS
set names [lsort -dictionary -unique [concat [dict keys $lef_ports] [dict keys $liberty_ports] [dict keys $netlist_ports]]]
set port_faults 0
foreach name $names {
  set seen {}
  foreach {view ports} [list lef $lef_ports liberty $liberty_ports netlist $netlist_ports] {
    lappend seen $view [expr {[dict exists $ports $name] ? [dict get $ports $name] : "missing"}]
  }
  if {[llength [lsort -unique [dict values $seen]]] > 1} {
    lappend figures "handoff port $name $seen fail"
    incr port_faults
  }
}
lappend figures "handoff ports lef [dict size $lef_ports] liberty [dict size $liberty_ports] netlist [dict size $netlist_ports] disagree $port_faults [expr {$port_faults ? "fail" : "pass"}]"

proc finish {} {
  global figures failed result_file
  lappend figures [expr {$failed ? "FAIL" : "PASS"}]
  set file [open $result_file w]
  puts $file [join $figures \n]
  close $file
  puts [join $figures \n]
  exit $failed
}

# A wrapper net that meets no pin of the macro is left open without an error,
# so placement and timing would judge a different block.
if {$port_faults} {
  set failed 1
  lappend figures "note: the views disagree on their ports, so the block was neither placed nor timed"
  finish
}

# PLACEMENT
set margin 10.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {[catch {
  read_verilog $wrapper
  link_design handoff_wrapper
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  initialize_floorplan -die_area $die -core_area $die -site $site
  source $platform_dir/openRoad/make_tracks.tcl
  place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
  place_pins -hor_layers M4 -ver_layers M5
  check_placement
} message]} {
  set failed 1
  lappend figures "handoff placement u_block error [string map {\n { }} $message] fail"
  finish
}
set block [ord::get_db_block]
set instance [$block findInst u_block]
set open_pins {}
foreach term [$instance getITerms] {
  if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
    lappend open_pins [[$term getMTerm] getName]
  }
}
set box [$instance getBBox]
set verdict [expr {[llength $open_pins] ? "fail" : "pass"}]
lappend figures [format "handoff placement u_block at %.3f %.3f size %.3f %.3f open_pins %d %s" \
                   [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $width $height [llength $open_pins] $verdict]
if {$verdict eq "fail"} {
  set failed 1
}

# TIMING AT THE CHIP
set ::block_arrival $arrivals
set ::block_reset_latency $reset_latencies
if {[catch {
  read_sdc $wrapper_sdc
  report_worst_slack -max
} message]} {
  give_up "the wrapper constraints did not load: $message"
}

with_output_to_variable report {
  report_checks -path_delay max -from [all_inputs] -group_path_count 5 -fields {slew cap} -digits 1
  report_checks -path_delay min -from [all_inputs] -group_path_count 5 -fields {slew cap} -digits 1
  report_checks -path_delay max -to [all_outputs] -group_path_count 5 -fields {slew cap} -digits 1
  report_checks -path_delay min -to [all_outputs] -group_path_count 5 -fields {slew cap} -digits 1
}
set file [open $out_dir/handoff_${corner}_paths.txt w]
puts $file $report
close $file

proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

# A macro pin without an arc still shows a slack property, made of the
# external delay alone, so the slacks are taken from the timed paths.
proc port_slack {port side} {
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $way $port -path_delay $side -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [picoseconds [get_property [lindex $ends 0] slack]]
}

# MODEL AGAINST FLAT
# Port classes follow the interfaces of the constraints.
proc port_class {port direction} {
  regexp {^([a-z]+)_} $port -> prefix
  if {[string match *_rst_n $port]} {
    set prefix reset
  }
  return ${prefix}_[string map {input in output out} $direction]
}

set worst {}
set detail [open $out_dir/handoff_${corner}_ports.txt w]
puts $detail "port class setup_flat setup_model hold_flat hold_model"
dict for {port direction} $netlist_ports {
  set skip 0
  foreach pattern $untimed {
    if {[string match $pattern $port]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set class [port_class $port $direction]
  set wrapper_port [get_ports $port]
  set row "$port $class"
  foreach check {setup hold} side {max min} {
    set flat [dict get $flat_slacks $port $check]
    set model [port_slack $wrapper_port $side]
    append row " $flat $model"
    if {$flat eq "none" && $model eq "none"} {
      continue
    }
    if {$flat eq "none" || $model eq "none"} {
      lappend figures "handoff arc $port $check flat $flat model $model fail"
      set failed 1
      continue
    }
    set difference [expr {$model - $flat}]
    if {![dict exists $worst $class $check] || abs($difference) > abs([lindex [dict get $worst $class $check] 0])} {
      dict set worst $class $check [list $difference $port $flat $model]
    }
    if {abs($difference) > $tolerance} {
      lappend figures [format "handoff arc %s %s flat %.2f model %.2f difference_ps %.2f tolerance %.0f fail" \
                         $port $check $flat $model $difference $tolerance]
      set failed 1
    }
  }
  puts $detail $row
}
close $detail

foreach class [lsort [dict keys $worst]] {
  foreach check {setup hold} {
    if {![dict exists $worst $class $check]} {
      continue
    }
    lassign [dict get $worst $class $check] difference port flat model
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "fail"}]
    lappend figures [format "handoff class %s %s worst_difference_ps %.2f at %s flat %.2f model %.2f tolerance %.0f %s" \
                       $class $check $difference $port $flat $model $tolerance $verdict]
  }
}
lappend figures [format "handoff chip worst_setup_ps %s worst_hold_ps %s" \
                   [picoseconds [worst_slack -max]] [picoseconds [worst_slack -min]]]
finish
