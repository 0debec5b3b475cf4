# Hold repair at the top
#
# In the main mode at FF, setup at SS is timed in the same session, so that the repair keeps every
# path's setup at SS after each cell it inserts (flow/rua_top/hold_corners.tcl gives the reason). At
# SS, and in scan shift, each corner is repaired alone (flow/common/hold.tcl).

if {$::env(CORNER) eq "FF" && !([info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) eq "shift")} {
  source flow/rua_top/hold_corners.tcl
} else {
  source flow/common/hold.tcl
}
