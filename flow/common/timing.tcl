# Timing report of one stage at one corner

set out $::env(BUILD_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source flow/common/clocks.tcl

# Read constraints for the main mode, with the tree built
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take parasitics from the stage's own source
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -global_routing
} else {
  read_spef [string map [list CORNER $corner] $parasitics]
}

# Report the corner with scan_en held low, as in functional operation
set file $out/${stage}_$corner.rpt
report_tns > $file
report_wns >> $file
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_tns -min >> $file
report_checks -path_delay max -group_path_count 10 -format end >> $file
report_checks -path_delay min -group_path_count 10 -format end >> $file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
clock_report $out/${stage}_${corner}_clocks.rpt
