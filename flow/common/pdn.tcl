# Power grid

set out $::env(BUILD_DIR)
read_db $out/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the design's grid
source flow/$::env(DESIGN)/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
