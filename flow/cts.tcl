set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/schedule.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/3_place.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The trunk is routed on M5 to M7, so the tree is priced on M5 and not at the
# platform's averaged clock resistance, which is about 2.7 times higher.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set schedule [read_schedule $schedule_file]

# SCAN PORT BUFFERS
# scan_clk and scan_in are held by case analysis in the functional mode, so
# the port buffering of placement passes them by. Each gets its buffer here,
# kept from the buffer removal of timing repair.
foreach name [concat scan_clk [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {$bterm getName} else continue}]]] {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -quiet [$net getName]] \
    -buffer_name ${plain}_port_buffer -net_name ${plain}_port]
  set_dont_touch $buffer
}

# SRAM CLOCK PINS
# The tree builder would put the eight macros on a tree of their own, clocked
# well before the flops. Their pins leave the clock net here and are hung on
# the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [dict get $macro_clock_pins [[$inst getMaster] getName]] {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "[llength $macro_pins] macro clock pins taken off the clock net"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  {*}$::env(CTS_ARGS) {*}$clock_tree_args

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each pin first joins the nearest ungated tree net. The schedule then gives
# it a buffer of its own and moves that buffer to the net that lands it.
foreach iterm $macro_pins {
  set net [nearest_tree_net [iterm_location $iterm]]
  $iterm connect $net
}
estimate_parasitics -placement

# SCHEDULED OFFSETS
build_schedule $schedule
detailed_placement
estimate_parasitics -placement
trim_schedule $schedule
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# REPORTS
estimate_parasitics -placement
report_schedule $schedule
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
