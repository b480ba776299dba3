set sources [lassign $argv out_dir top threads sdc]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT comes first, so its ps and fF set the units, and the macros come last.
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Only DFFHQNx1 to x3 have scan twins (SDFHx*), so every other flop and latch is
# barred. The tiny xp cells are barred as in the platform.
set_dont_use {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SETTINGS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources

# Kit cells in the RTL (clock gates and the clock mux cells) stay as written,
# also where an enable is tied on.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]

read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the registers, but an
# estimated tree would count them from the clock pin and take its whole depth
# (about 155 ps) off every output. A zero latency times the tree as ideal.
set_clock_latency 0 [get_clocks {core_clk fabric_clk}]

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# CELL COUNT BY VT
set usage [open $out_dir/cell_usage.txt]
set counts [dict create cells 0 flops 0 macros 0 cell_area 0.0 macro_area 0.0]
foreach vt {LVT SLVT RVT} {
    dict set counts $vt 0
    dict set counts ${vt}_area 0.0
}
while {[gets $usage line] >= 0} {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> number area cell]} continue
    if {[string match fake* $cell]} {
        dict incr counts macros $number
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    set vt [dict get {L LVT SL SLVT R RVT} [lindex [split $cell _] end]]
    dict incr counts cells $number
    dict incr counts $vt $number
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    dict set counts ${vt}_area [expr {[dict get $counts ${vt}_area] + $area}]
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
        dict incr counts flops $number
    }
}
close $usage
if {[dict get $counts cells] == 0} {
    error "no kit cell found in $out_dir/cell_usage.txt"
}

set summary [open $out_dir/cell_count.txt w]
puts $summary [format "%-14s %8d" "cells" [dict get $counts cells]]
puts $summary [format "%-14s %8d" "flops" [dict get $counts flops]]
puts $summary [format "%-14s %8d" "macros" [dict get $counts macros]]
puts $summary [format "%-14s %10.1f um2" "cell area" [dict get $counts cell_area]]
puts $summary [format "%-14s %10.1f um2" "macro area" [dict get $counts macro_area]]
foreach vt {LVT SLVT RVT} {
    set share [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]
    puts $summary [format "%-14s %8d %6.1f%% %10.1f um2" $vt [dict get $counts $vt] $share [dict get $counts ${vt}_area]]
}
close $summary
