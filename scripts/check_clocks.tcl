package require csv

proc give_up {reason} {
  global result_file
  puts "clocks: $reason"
  puts FAIL
  if {[info exists result_file]} {
    set file [open $result_file w]
    puts $file "error $reason"
    puts $file FAIL
    close $file
  }
  exit 2
}

foreach name {DEF_FILE SPEF_FILE CORNER SCHEDULE OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set out_dir $::env(OUT_DIR)
set result_file $out_dir/clocks_$::env(CORNER).txt
file mkdir $out_dir
file delete -force $result_file

set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/func.sdc"}]
foreach input [list $::env(DEF_FILE) $::env(SCHEDULE) $sdc_file] {
  if {![file isfile $input]} {
    give_up "$input is missing"
  }
}
if {$::env(SPEF_FILE) ne "estimate" && ![file isfile $::env(SPEF_FILE)]} {
  give_up "$::env(SPEF_FILE) is missing"
}

set insertion_limit 350.0
set skew_limit 80.0
set schedule_tolerance 15.0

# SCHEDULE
# Pin patterns take * and ? as wildcards, and brackets stand for themselves.
proc pattern_regexp {pattern} {
  set escaped [regsub -all {[][\\.^$+(){}|]} $pattern {\\&}]
  return "^[string map {* .* ? .} $escaped]\$"
}

# Each corner is judged against its own column.
set columns {group pins offset_slow_ps offset_fast_ps tolerance_ps reason}
set offset_column offset_$::env(CORNER)_ps
if {$offset_column ni $columns} {
  give_up "the schedule has no offset column for corner $::env(CORNER)"
}
set file [open $::env(SCHEDULE)]
set header [csv::split [string trim [gets $file]]]
if {[lrange $header 0 5] ne $columns} {
  give_up "$::env(SCHEDULE) header is '[join $header ,]', expected [join $columns ,]"
}
set offset_index [lsearch -exact $columns $offset_column]
set groups {}
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [csv::split $line]
  if {[llength $fields] < 6} {
    give_up "schedule line '$line' has fewer than six fields"
  }
  lassign $fields group pins offset_slow offset_fast tolerance
  set reason [string trim [join [lrange $fields 5 end] ,]]
  foreach value [list $offset_slow $offset_fast $tolerance] {
    if {![string is double -strict $value]} {
      give_up "schedule group $group has '$value' where a number belongs"
    }
  }
  if {$reason eq ""} {
    give_up "schedule group $group gives no reason"
  }
  if {[dict exists $groups $group]} {
    give_up "schedule group $group is listed twice"
  }
  dict set groups $group [dict create offset [lindex $fields $offset_index] tolerance $tolerance reason $reason \
                            patterns [lmap pattern $pins {pattern_regexp $pattern}]]
}
close $file
if {[dict size $groups] == 0} {
  give_up "$::env(SCHEDULE) lists no group"
}

# LAYOUT AND CONSTRAINTS
source $root/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# The settings loop over their corners in a variable of this name.
set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
  give_up "no corner $corner, the settings give [dict keys $corner_libs]"
}

if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_def $::env(DEF_FILE)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  if {$::env(SPEF_FILE) eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF_FILE)
  }
  report_worst_slack -max
} message]} {
  give_up "the layout did not load: $message"
}
set block [ord::get_db_block]

# PARASITICS MATCH THE LAYOUT
# A SPEF from an older layout loads with warnings only. Drivers without loads
# carry no wire, so only a loaded net without parasitics counts as a mismatch.
if {$::env(SPEF_FILE) ne "estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section {}
  set loaded_unannotated {}
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      if {$kind eq "partially unannotated" && $count > 0} {
        give_up "$count drivers are partly without parasitics, so $::env(SPEF_FILE) does not match the layout"
      }
      continue
    }
    if {$line eq ""} {
      continue
    }
    if {$section ne "unannotated"} {
      give_up "unexpected line '$line' in the parasitics annotation report"
    }
    set bterm [$block findBTerm $line]
    set iterm [expr {$bterm eq "NULL" ? [$block findITerm $line] : "NULL"}]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      give_up "unannotated driver $line is not in the layout"
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$iterm ne "NULL"} {
      incr loads [llength [$net getBTerms]]
    }
    if {$loads > 0} {
      lappend loaded_unannotated $line
    }
  }
  if {$loaded_unannotated ne {}} {
    give_up "[llength $loaded_unannotated] loaded nets have no parasitics (first [lindex $loaded_unannotated 0]), so $::env(SPEF_FILE) does not match the layout"
  }
}

# SINKS
# Register clock pins come from the timer. A macro write clock has no clock to
# output arc, so macro clock pins are added from their Liberty ports.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}

proc late_arrival {pin} {
  lassign [$pin vertices] vertex
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

set figures {}
set failed 0
set parasitics [expr {$::env(SPEF_FILE) eq "estimate" ? "estimated from placement" : [file tail $::env(SPEF_FILE)]}]
lappend figures "clocks corner $corner parasitics $parasitics"

set sink_file [open $out_dir/clocks_${corner}_sinks.txt w]
set mean_of {}
set group_pins {}
foreach clock {core_clk fabric_clk} {
  set clock_object [get_clocks $clock]
  if {$clock_object eq ""} {
    give_up "the constraints define no clock $clock"
  }
  if {![$clock_object is_propagated]} {
    give_up "$clock is not propagated, so its arrivals say nothing about the tree"
  }
  set port_arrival [late_arrival [sta::get_port_pin [get_ports $clock]]]
  if {$port_arrival eq ""} {
    give_up "$clock has no arrival at its port"
  }

  set sinks {}
  foreach pin [all_registers -clock $clock_object -clock_pins] {
    dict set sinks [string map {\\ {}} [get_full_name $pin]] $pin
  }
  foreach pin $macro_clock_pins {
    if {$clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
      dict set sinks [string map {\\ {}} [get_full_name $pin]] $pin
    }
  }
  if {[dict size $sinks] == 0} {
    give_up "$clock reaches no register"
  }

  set unscheduled {}
  set scheduled 0
  set latest {}
  dict for {name pin} $sinks {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      give_up "$name has no arrival of $clock"
    }
    set arrival [expr {$arrival - $port_arrival}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }

    set owner {}
    dict for {group entry} $groups {
      foreach pattern [dict get $entry patterns] {
        if {[regexp $pattern $name]} {
          lappend owner $group
          break
        }
      }
    }
    if {[llength $owner] > 1} {
      give_up "$name is in schedule groups [join $owner {, }]"
    }
    if {$owner eq ""} {
      lappend unscheduled $arrival
    } else {
      dict lappend group_pins $owner [list $name $clock $arrival]
      incr scheduled
    }
    puts $sink_file [format "%s %s %.1f %s" $clock $name $arrival [expr {$owner eq "" ? "-" : $owner}]]
  }
  if {[llength $unscheduled] == 0} {
    give_up "every sink of $clock is scheduled, so no mean arrival can be formed"
  }

  set unscheduled [lsort -real $unscheduled]
  set earliest [lindex $unscheduled 0]
  set latest_unscheduled [lindex $unscheduled end]
  set mean [expr {[tcl::mathop::+ {*}$unscheduled] / [llength $unscheduled]}]
  dict set mean_of $clock $mean
  set skew [expr {$latest_unscheduled - $earliest}]

  lappend figures "clocks $clock sinks [dict size $sinks] scheduled $scheduled unscheduled [llength $unscheduled]"

  set verdict [expr {$latest <= $insertion_limit ? "pass" : "fail"}]
  lappend figures [format "clocks %s insertion_ps %.1f limit %.0f %s at %s" $clock $latest $insertion_limit $verdict $latest_pin]
  if {$verdict eq "fail"} {
    set failed 1
  }

  lappend figures [format "clocks %s unscheduled_mean_ps %.1f" $clock $mean]
  set verdict [expr {$skew <= $skew_limit ? "pass" : "fail"}]
  lappend figures [format "clocks %s skew_ps %.1f limit %.0f %s from %.1f to %.1f" $clock $skew $skew_limit $verdict $earliest $latest_unscheduled]
  if {$verdict eq "fail"} {
    set failed 1
  }
}
close $sink_file

# SCHEDULED GROUPS
# Offsets count from the mean arrival of the unscheduled flops of the same
# clock at this corner. A table tolerance can only tighten the specification's
# 15 ps.
dict for {group entry} $groups {
  if {![dict exists $group_pins $group]} {
    lappend figures "clocks schedule $group matches no clock sink fail"
    set failed 1
    continue
  }
  set pins [dict get $group_pins $group]
  set clocks [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  if {[llength $clocks] > 1} {
    give_up "schedule group $group spans the clocks [join $clocks {, }]"
  }
  set mean [dict get $mean_of $clocks]
  set offsets [lsort -real [lmap pin $pins {expr {[lindex $pin 2] - $mean}}]]
  set low [lindex $offsets 0]
  set high [lindex $offsets end]
  set table [dict get $entry offset]
  set tolerance [dict get $entry tolerance]
  if {$tolerance > $schedule_tolerance} {
    lappend figures "clocks schedule $group tolerance_ps $tolerance is wider than the specification's $schedule_tolerance fail"
    set failed 1
    continue
  }
  set miss [expr {max(abs($low - $table), abs($high - $table))}]
  set verdict [expr {$miss <= $tolerance ? "pass" : "fail"}]
  lappend figures [format "clocks schedule %s pins %d offset_ps %.1f to %.1f table %s tolerance %s miss_ps %.1f %s" \
                     $group [llength $pins] $low $high $table $tolerance $miss $verdict]
  if {$verdict eq "fail"} {
    set failed 1
  }
}

lappend figures [expr {$failed ? "FAIL" : "PASS"}]
set file [open $result_file w]
puts $file [join $figures \n]
close $file
puts [join $figures \n]
exit $failed
