proc give_up {reason} {
  global result_file
  puts "handoff_sdc: $reason"
  puts FAIL
  if {[info exists result_file]} {
    set file [open $result_file w]
    puts $file "error $reason"
    puts $file FAIL
    close $file
  }
  exit 2
}

foreach name {MODE CORNER OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set mode $::env(MODE)
set out_dir [file normalize $::env(OUT_DIR)]
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

# The project's own SDC is timed for comparison when SDC_FILE names it, and
# the hand-off SDC otherwise.
set project [info exists ::env(SDC_FILE)]
if {$project} {
  set result_file $out_dir/sdc_project_$mode.txt
  set needed {NETLIST SPEF_FILE}
} else {
  set result_file $out_dir/handoff_sdc_$mode.txt
  set needed {HANDOFF_DIR PROJECT_FIGURES}
}
file delete -force $result_file
foreach name $needed {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}

source $root/flow/settings.tcl
suppress_msg 1212
set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
  give_up "no corner $corner, the settings give [dict keys $corner_libs]"
}
set kit_dir [file normalize $platform_dir]

# Times within this are equal, and counts must match exactly.
set tolerance 0.1

# FILES
if {$project} {
  set netlist [file normalize $::env(NETLIST)]
  set spef [file normalize $::env(SPEF_FILE)]
  set sdc [file normalize $::env(SDC_FILE)]
} else {
  set project_figures [file normalize $::env(PROJECT_FIGURES)]
  if {![file isfile $project_figures]} {
    give_up "$project_figures is missing"
  }

  # The session works in a copy of the hand-off folder and reads nothing else
  # of the project, as chip integration would.
  set handoff_dir $out_dir/handoff_sdc_$mode
  file delete -force $handoff_dir
  if {[catch {file copy [file normalize $::env(HANDOFF_DIR)] $handoff_dir} message]} {
    give_up "the hand-off folder was not copied: $message"
  }
  cd $handoff_dir
  set netlist $handoff_dir/diuca_ntb.v
  set spef $handoff_dir/diuca_ntb.spef
  set sdc $handoff_dir/diuca_ntb_$mode.sdc
}
foreach input [list $netlist $spef $sdc] {
  if {![file isfile $input]} {
    give_up "$input is missing"
  }
}

set figures {}
set failed 0
lappend figures "handoff_sdc mode $mode corner $corner sdc [file tail $sdc]"

# PATHS IN THE HAND-OFF FILES
# A word that is absolute, starts in build/ or names a file of the repository
# points outside the hand-off, unless it lies in the hand-off folder or the kit.
# SDC commands that open files are refused wherever they point.
proc path_faults {path} {
  global root kit_dir handoff_dir
  set faults {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set words [lsearch -all -inline -not [split $line " \t\[\]{}\";"] {}]
    if {[string match *.sdc $path] && [regexp {^(source|exec|open|load|package|cd|glob|include|read_\w+)$} [lindex $words 0]]} {
      lappend faults [list $number [lindex $words 0] command]
    }
    foreach word $words {
      if {[string index $word 0] in {/ ~}} {
        set full [file normalize $word]
        if {[string first $handoff_dir/ $full] == 0 || [string first $kit_dir/ $full] == 0} {
          continue
        }
        lappend faults [list $number $word outside]
      } elseif {[regexp {^\.\.?/|^build/} $word]} {
        lappend faults [list $number $word outside]
      } elseif {[string match */* $word] && [file exists $root/$word]} {
        lappend faults [list $number $word repository]
      }
    }
  }
  close $file
  return $faults
}

if {!$project} {
  set scanned [list $sdc $handoff_dir/manifest.txt]
  set path_count 0
  foreach path $scanned {
    if {![file isfile $path]} {
      give_up "$path is missing"
    }
    foreach fault [path_faults $path] {
      lassign $fault number word kind
      lappend figures "handoff_sdc path [file tail $path] line $number $word $kind fail"
      incr path_count
    }
  }
  lappend figures "handoff_sdc paths [join [lmap path $scanned {file tail $path}] ,] named $path_count [expr {$path_count ? "fail" : "pass"}]"
  if {$path_count} {
    set failed 1
  }
}

# TIMING SESSION
if {[catch {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design diuca_ntb
  read_spef $spef
} message]} {
  give_up "the netlist did not load: $message"
}

# The project SDC resolves its reference register on a built tree. The
# hand-off SDC is read as it stands, with no variable set.
if {$project} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
set problems [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]
if {$status} {
  lappend problems "Error: [string map {\n { }} $message]"
}
if {$project && [llength $problems]} {
  give_up "[file tail $sdc] did not read cleanly: [lindex $problems 0]"
}
foreach problem [lrange $problems 0 9] {
  lappend figures "handoff_sdc message [string trim $problem] fail"
}
lappend figures "handoff_sdc read [file tail $sdc] problems [llength $problems] [expr {[llength $problems] ? "fail" : "pass"}]"
if {[llength $problems]} {
  set failed 1
}
if {$status} {
  set failed 1
  lappend figures FAIL
  set file [open $result_file w]
  puts $file [join $figures \n]
  close $file
  puts [join $figures \n]
  exit 1
}

# The SDC sets the port loads, so the parasitics are read again.
read_spef $spef

# FIGURES
proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.3f $value]
}

proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [picoseconds [get_property [lindex $paths 0] slack]]
}

with_output_to_variable report {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained

set timing [dict create \
  setup [picoseconds [worst_slack -max]] \
  hold [picoseconds [worst_slack -min]] \
  input_setup [worst_path max -from [all_inputs]] \
  input_hold [worst_path min -from [all_inputs]] \
  output_setup [worst_path max -to [all_outputs]] \
  output_hold [worst_path min -to [all_outputs]] \
  unconstrained_endpoints $unconstrained]

# REFERENCE REGISTERS
# As read here, with one line for each clock and register.
set written $out_dir/sdc_[expr {$project ? "project" : "handoff"}]_$mode.sdc
write_sdc -no_timestamp $written
set file [open $written]
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{\S+\}\][^\n]*?-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
set reference_pins {}
foreach words $references {
  regexp {get_clocks \{(\S+)\}.*get_pins \{([^\}]+)\}} $words -> clock pin
  dict set reference_pins $clock $pin
}

if {$project} {
  set lines {}
  dict for {name value} $timing {
    lappend lines "timing $name $value"
  }
  dict for {clock pin} $reference_pins {
    lappend lines "reference $clock $pin"
  }
  set file [open $result_file w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit 0
}

# AGAINST THE PROJECT SDC
set expected {}
set expected_pins {}
set file [open $project_figures]
while {[gets $file line] >= 0} {
  if {[regexp {^timing (\S+) (\S+)$} $line -> name value]} {
    dict set expected $name $value
  } elseif {[regexp {^reference (\S+) (.+)$} $line -> clock pin]} {
    dict set expected_pins $clock $pin
  } else {
    give_up "$project_figures line '$line' is not understood"
  }
}
close $file

foreach clock [lsort -unique [concat [dict keys $reference_pins] [dict keys $expected_pins]]] {
  set pin [expr {[dict exists $reference_pins $clock] ? [dict get $reference_pins $clock] : "none"}]
  set other [expr {[dict exists $expected_pins $clock] ? [dict get $expected_pins $clock] : "none"}]
  lappend figures "handoff_sdc reference $clock $pin project $other"
}

dict for {name value} $timing {
  if {![dict exists $expected $name]} {
    give_up "$project_figures gives no $name"
  }
  set other [dict get $expected $name]
  if {$value eq "none" || $other eq "none"} {
    set verdict [expr {$value eq $other ? "pass" : "fail"}]
    lappend figures "handoff_sdc timing $name handoff $value project $other $verdict"
  } elseif {$name eq "unconstrained_endpoints"} {
    set verdict [expr {$value == $other ? "pass" : "fail"}]
    lappend figures "handoff_sdc timing $name handoff $value project $other $verdict"
  } else {
    set difference [expr {$value - $other}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "fail"}]
    lappend figures [format "handoff_sdc timing %s handoff %s project %s difference_ps %.3f tolerance %.1f %s" \
                       $name $value $other $difference $tolerance $verdict]
  }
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
