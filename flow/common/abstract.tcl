# Abstract views

set out $::env(BUILD_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $out/placed.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the main mode's constraints without port drivers
set MODE func
set abstract_views 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the timing model of this corner, and the LEF once
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
