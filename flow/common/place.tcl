# Placement

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/regions.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read constraints for the main mode
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Leave the scan enable free, so that its tree is buffered and shift paths are repaired too
foreach port $::env(FREE_CASE_PORTS) {
  unset_case_analysis [get_ports $port]
}

# Restrict the cell choice and keep the cells that the design instantiates by hand
set_dont_use $::env(DONT_USE_CELLS)
foreach pattern $::env(DONT_TOUCH_INSTANCES) {
  set_dont_touch [get_cells $pattern]
}
foreach pattern $::env(DONT_TOUCH_NETS) {
  set_dont_touch [get_nets $pattern]
}

# Spread the cells for timing and routability
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
estimate_parasitics -placement

# Buffer the ports, repair slew, capacitance and fanout, then legalize
buffer_ports
repair_design
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
check_placement -verbose

# Report the legal placement before repair
estimate_parasitics -placement
report_tns > $out/legal_timing.rpt
report_wns >> $out/legal_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/legal_timing.rpt
report_checks -path_delay max -fields {fanout} -digits 1 >> $out/legal_timing.rpt

# Repair setup on the legal placement
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose
write_db $out/placed.odb

# Report timing at the slow corner
estimate_parasitics -placement
report_tns > $out/placed_timing.rpt
report_wns >> $out/placed_timing.rpt
report_worst_slack -max >> $out/placed_timing.rpt
report_worst_slack -min >> $out/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/placed_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out/placed_timing.rpt
report_checks -path_delay min -digits 1 >> $out/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/placed_timing.rpt
report_design_area > $out/placed_area.rpt
