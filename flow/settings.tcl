# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set segment_master fakeram_256x64
set reverse_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$segment_master.lef $platform_dir/lef/$reverse_master.lef]

# Both macros have typical views only, so the same file stands in at each corner.
set corner_libs {}
foreach {corner tag} {slow SS fast FF} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend libs $platform_dir/lib/NLDM/$segment_master.lib $platform_dir/lib/NLDM/$reverse_master.lib
  dict set corner_libs $corner $libs
}

set site asap7sc7p5t
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Repair may add neither a flop without a scan twin nor a clock gate, and the
# kit bars its weakest drives. The fast RVT Liberty has no A to Y arc on the
# RVT XNOR2 and XOR2, so hold through them would go untimed.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* XNOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  XNOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R}

# FLOORPLAN
set core_utilization 0.54
set die_aspect 1.5                 ;# height over width
set core_margin 1.08               ;# die edge to core, four rows
# The outline was frozen with the RTL, at 54% utilization of its synthesis.
set frozen_die {136.134 204.120}
set signal_layers M2-M7
set clock_layers M4-M7
set north_band 40.0                ;# reverse table, allocator, completion path
set window_band 12.0               ;# window bank and CAM, between lanes 1 and 2

# Lane i takes one of four horizontal bands below the north band, lane 0 to
# the south.
proc lane_band {lane} {
  global north_band window_band
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set top [expr {[$core yMax] / double($dbu) - $north_band}]
  set height [expr {($top - $bottom - $window_band) / 4.0}]
  set low [expr {$bottom + $lane * $height + ($lane >= 2 ? $window_band : 0.0)}]
  return [list $low [expr {$low + $height}]]
}

# PINS
set west_east_pin_layers {M4 M6}
set north_south_pin_layers {M5 M7}
set pin_depth 0.3                  ;# pin length into the die
set clock_pin_keepout 3.0          ;# free edge either side of core_clk

# MACROS
set macro_halo 2.16                ;# rows end this far from a macro
set channel_min 14.0               ;# shortest row that still gets taps
# Both columns face the select logic between them, and each stands at one end
# of its lanes, where the traffic across a macro is narrowest. The channels to
# the core edges are only just above the 16.16 um that rows with taps need.
set segment_orient {MY R0}         ;# west column, east column
set segment_columns {0.125 0.735}  ;# left edges, as fractions of core width
set reverse_orient {MY MY R0 R0}   ;# banks 0 and 1 face east, 2 and 3 west
set bank_channel 20.0              ;# in front of banks 0 and 3

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.128 pitch 5.4 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}

# SCAN
set scan_chain_count 16
set scan_clock_roots {core_clk fabric_clk}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PLACEMENT
set place_density 0.62
set place_args {}
# Only M6 crosses the east segment column from west to east, so lanes 0 and 2
# load it most. It keeps less in reserve than the lower layers, where the
# pin access of the cells and macros needs the room.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.15 M7 0.15}

# CLOCK TREE
set clock_tree_args {}
set balanced_groups {}
set group_delay_cell BUFx2_ASAP7_75t_L

# ROUTING
set global_route_args {}

# SPEED GRADE
# A grade of the block keeps these settings and overrides some of them from a
# file of its own, which the build names.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
