# PINS
# The grade keeps the pins of the released block, copied from its floorplan.
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  set pin_def $::env(PIN_DEF)
}

# ECO
# The hold pads of the released layout came from its own sign-off.
set hold_pads {}
