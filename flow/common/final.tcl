# Fill, supply connections and hand-off files

set out $::env(BUILD_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)
read_db $out/eco.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Fill the empty sites and connect every supply pin
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# global_connect skips dont_touch cells, so the mark is lifted for the connection and put back: run
# P17's sign-off found the supply pins of the receive lanes' 256 delay cells, marked at the tree
# stage, on no net
set marked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
puts "final: [llength $marked] dont_touch cells connected to the supplies with the rest"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]
        || [string match "TAPCELL*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# Extract parasitics
# The kit has one rule set, so every corner's SPEF is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final_SS.spef
file copy -force $out/final_SS.spef $out/final_TT.spef
file copy -force $out/final_SS.spef $out/final_FF.spef

# Write the constraints as resolved on the routed block
read_spef $out/final_SS.spef
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/final.sdc
report_design_area
