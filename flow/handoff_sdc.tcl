set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
suppress_msg 1212

# The reference arrival is resolved at SS alone, where the targets are set, so
# the file names the same register as our own timing there.
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design diuca_ntb

# As in sign-off, the parasitics come before the constraints, so that the
# reference register is picked on the extracted tree.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -no_timestamp $::env(OUT_FILE)
