# Clock tree

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/stitch.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source flow/common/clocks.tcl
if {$::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

# Read constraints for the main mode with ideal clocks
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
foreach port $::env(FREE_CASE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take off the clock pins that are hung by hand after the tree
# The tree builder would disconnect them from their dont_touch cells and stop.
foreach name $::env(CTS_DETACH_PINS) {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  unset_dont_touch $cell
  disconnect_pin [get_nets -of_objects $pin] $pin
  set_dont_touch $cell
  puts "cts: detached $name"
}

# Build the trees
clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
if {[info procs after_tree] ne ""} {
  after_tree
}

write_db $out/cts_tree.odb
