# Setup repair after the tree

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/cts_tree.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/common/groups.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source flow/common/clocks.tcl
if {$::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

# Read constraints for the main mode, so that the port budgets follow the tree
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach port $::env(FREE_CASE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Legalize the tree and report it before repair
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
join_region_groups
detailed_placement
estimate_parasitics -placement
report_clock_skew > $out/cts_tree.rpt
report_tns >> $out/cts_tree.rpt
report_wns >> $out/cts_tree.rpt
report_worst_slack -min >> $out/cts_tree.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out/cts_tree.rpt
clock_report $out/cts_tree_clocks.rpt

# Repair slew, capacitance and setup
# Keep 25% of Liberty's slew limit in hand, since routed wires came out up to 21% slower than the
# estimate (run P6: 143 pins over the limit after routing, up to 388 ps against 320)
repair_design -slew_margin 25
if {[info procs before_repair] ne ""} {
  before_repair
}
repair_timing -setup {*}$::env(CTS_REPAIR_TIMING_ARGS)
join_region_groups
detailed_placement
estimate_parasitics -placement
if {[info procs after_repair] ne ""} {
  after_repair
}
check_placement -verbose
write_db $out/cts_setup.odb

# Report the slow corner before hold repair
report_tns > $out/cts_setup.rpt
report_wns >> $out/cts_setup.rpt
report_worst_slack -max >> $out/cts_setup.rpt
report_worst_slack -min >> $out/cts_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/cts_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out/cts_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/cts_setup.rpt
clock_report $out/cts_setup_clocks.rpt
