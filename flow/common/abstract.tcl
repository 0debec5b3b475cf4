# Abstract views

set out $::env(BUILD_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the main mode's constraints without port drivers
# A placed block has ideal clocks and estimated wires, a globally routed one its tree and wires
# estimated on its routing guides, a routed one its tree and extracted wires.
set MODE func
set abstract_views 1
source flow/common/clocks.tcl
if {$stage eq "placed"} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -global_routing
} else {
  # Read the parasitics again after the SDC, whose loads would otherwise be timed wrongly
  set ::clock_tree_built 1
  read_spef $out/${stage}_$corner.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $out/${stage}_$corner.spef
}

# Write the clock insertion of this corner, which the top's tree allows for
# The lane tables are left out: the view's constraints have no port delays.
if {$stage ne "placed"} {
  set ::env(LANE_INPUTS) ""
  set ::env(LANE_OUTPUTS) ""
  clock_report $views/${design}_${corner}_clocks.rpt
}

# Write the timing model of this corner, and the LEF once
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# An output that is the clock inverted keeps only its physical edges (flow/common/liberty_edges.py).
# Placed views serve the top's synthesis only, which does not time the forwarded clock.
if {$stage ne "placed" && $::env(INVERTED_CLOCK_OUTPUTS) ne ""} {
  puts [exec $::env(PYTHON) flow/common/liberty_edges.py $views/${design}_$corner.lib {*}$::env(INVERTED_CLOCK_OUTPUTS)]
}
# Sort each pin's timing groups, whose order can change from one writing to the next
puts [exec $::env(PYTHON) flow/common/liberty_order.py $views/${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
