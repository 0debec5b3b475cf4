# Setup misses of one stage at SS by unit, with the tree's clocks and with ideal clocks
#
# Writes the full paths of every failing endpoint (one a endpoint) with propagated clocks, and the count
# of failing endpoints by unit with propagated and with ideal clocks, for flow/rua_top/setup_classes.py.
# With ideal clocks the data paths and wires alone are timed, so the difference is what the clock's
# skew and derates cost.

set out $::env(BUILD_DIR)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source flow/common/clocks.tcl
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {$stage eq "grt"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Failing endpoints by unit: the instance path's first level, with generate indices folded
proc unit_counts {} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    regsub {/[^/]*$} [get_full_name [$path pin]] {} inst
    regsub {/.*$} $inst {} unit
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    dict incr counts $unit
  }
  return $counts
}

set file [open $out/${stage}_setup_classes.txt w]
dict for {unit count} [unit_counts] {
  puts $file "propagated $unit $count"
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -fields {input_pins} \
  -digits 1 > $out/${stage}_setup_paths.rpt
unset_propagated_clock [all_clocks]
set_clock_latency 0 [all_clocks]
dict for {unit count} [unit_counts] {
  puts $file "ideal $unit $count"
}
puts $file "ideal_wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
close $file
