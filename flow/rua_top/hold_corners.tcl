# Hold repair at FF with setup at SS timed in the same session
#
# The top's hold repair at FF ran alone in run T12, so it saw setup at FF only: it put six HB4xp67
# cells on a write-data path that then missed setup at SS by 465 ps, and the setup-room rule of
# flow/rua_top/hold.tcl, which judges each endpoint once before the repair, did not stop it, since a
# cell in front of one endpoint delays the other endpoints behind it as well. Here FF and SS are both
# loaded, so repair_timing keeps the setup slack of every path at both corners, after each cell that
# it inserts. The macros' views of each corner go with it: the partitions' FF views at FF.
#
# With both corners in one session, OpenSTA gives a generated clock the slow corner's latency at the
# fast corner too (the reason that flow/common/hold.tcl repairs one corner a session). The top's only
# generated clocks are the partitions' tx_fclk outputs, which clock no register of the top and are
# only the reference of the transmit lanes' output budgets, so hold at those ports is left out of this
# session alone; the timing reports and sign-off still judge them, one corner at a time.

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/$::env(HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/common/groups.tcl
define_corners FF SS
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS_FF)] {
  read_liberty -corner FF $lib
}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS_SS)] {
  read_liberty -corner SS $lib
}

# Constraints of the main mode, with the scan enable left free, as in flow/common/hold.tcl
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach port $::env(FREE_CASE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
set generated [get_clocks -quiet tx_fclk*]
if {[llength $generated] == 0} {
  error "hold: no tx_fclk clock in the constraints"
}
set_false_path -hold -to $generated
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(HOLD_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_CELLS)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set routed [expr {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) eq "global_routing"}]
proc estimate {} {
  if {$::routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
# Worst setup and hold over both corners
proc report_corners {when} {
  puts "hold: FF with SS, mode func, $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
}
estimate
report_corners "before repair"
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

if {$routed} {
  global_route -start_incremental
}
repair_timing -hold {*}$::env(HOLD_REPAIR_ARGS)
join_region_groups
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file $out/$::env(HOLD_OUTPUT)_congestion.rpt
}
estimate
report_corners "after repair"

# Take out this session's delay cells that sit on a path missing setup at SS.
# repair_timing -hold can put a cell on such a path even with both corners loaded, so each new
# cell is judged again on the estimate.
set costly {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  incr added
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property $output slack_max]
  if {$slack ne "INF" && $slack < 0} {
    lappend costly [$inst getName]
  }
}
puts "hold: $added cells added at FF, [llength $costly] of them on paths that miss setup at SS"
if {[llength $costly] > 0} {
  if {$routed} {
    global_route -start_incremental
  }
  remove_buffers {*}$costly
  if {$routed} {
    global_route -end_incremental -congestion_report_file $out/$::env(HOLD_OUTPUT)_congestion.rpt
  }
  estimate
  report_corners "after taking out [llength $costly] cells"
}
check_placement -verbose
write_db $out/$::env(HOLD_OUTPUT).odb
if {$routed} {
  write_guides $out/$::env(HOLD_OUTPUT).guide
}
