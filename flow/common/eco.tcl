# ECO on the routed database by threshold-voltage swaps
#
# The kit's three flavors of a cell (_R, _L, _SL, from slow to fast) share their footprint and pins,
# so a swap keeps every wire: the database needs no new routing, only a new GDS. A session at SS
# gives setup misses faster flavors along their paths and writes each cell's worst setup slack; a
# session at FF then gives hold misses slower flavors, only on cells whose setup slack leaves room.
# Each corner has a session of its own, since port budgets and a generated clock's latency mix the
# corners in a session that holds several. Timing is read on the router's own extraction, and
# since extraction drops the router's patches from the database, no session that extracts writes
# it: each writes its swaps to a list, and a last session applies the lists to the routed database.
# Paths to the forwarded clock's lanes are left alone: the clock-tree stage centered them. Each
# session also gives the driver of every pin over its slew limit a faster flavor, since the stronger
# flavor drives the same routed load with a sharper edge, unless the session has just slowed that
# driver for hold.

set out $::env(BUILD_DIR)
set corner $::env(ECO_CORNER)
set_thread_count $::env(THREADS)
read_db $out/$::env(ECO_SOURCE).odb

# Apply the swaps of earlier sessions
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set count 0
  while {[gets $stream line] >= 0} {
    # Names keep their backslashes: split, not list parsing
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name in [$block getName]"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr count
  }
  close $stream
  return $count
}
set swap_lists [dict create SS {} FF SS apply {SS FF}]
foreach earlier [dict get $swap_lists $corner] {
  puts "eco: [apply_swaps $out/eco_${earlier}_swaps.txt] swaps of the $earlier session applied"
}
if {$corner eq "apply"} {
  write_db $out/eco.odb
  exit
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco_$corner.spef

# Setup in functional operation (scan shift runs at a fifth of the rate), hold with scan enable
# free, so that shift paths count too
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$corner eq "FF"} {
  foreach port $::env(FREE_CASE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
read_spef $out/eco_$corner.spef

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set flavors {_R _L _SL}

proc flavor_of {master} {
  foreach flavor {_SL _L _R} {
    if {[string match "*_ASAP7_75t$flavor" $master]} {
      return $flavor
    }
  }
  return ""
}

# The same cell one flavor faster (step 1) or slower (step -1), or "" where there is none
proc neighbor_master {master step} {
  set flavor [flavor_of $master]
  if {$flavor eq ""} {
    return ""
  }
  set index [expr {[lsearch $::flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  set base [string range $master 0 end-[string length $flavor]]
  set name $base[lindex $::flavors $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

set swap_file [open $out/eco_${corner}_swaps.txt w]
proc swap {inst master} {
  set before [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts $::swap_file "[$inst getName] $master"
  return $before
}

# Cells on a path's data arcs, the launching register included, clock network and transmit lane
# registers excluded, each as its timing cell and its database instance
proc path_cells {path} {
  set names {}
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin is_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $::lane_registers [[sta::sta_to_db_inst $cell] getName]]} {
      continue
    }
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
      lappend cells [list $cell [sta::sta_to_db_inst $cell]]
    }
  }
  return $cells
}

# The transmit lanes' registers keep their flavor, since a faster one makes its bit early against
# the rest of its lane: in run P17 the setup swaps gave some of tx_lane0's registers, whose inputs
# missed setup, the SLVT flavor, and their clock-to-output came out about 13 ps earlier.
set lane_registers [dict create]
if {[info exists ::env(LANE_OUTPUTS_PATTERN)] && $::env(LANE_OUTPUTS_PATTERN) ne ""} {
  foreach cell [get_cells -quiet [get_fanin -to [get_ports $::env(LANE_OUTPUTS_PATTERN)] -startpoints_only \
      -only_cells -flat]] {
    # Skip the top instance, which stands for the input ports
    if {[get_full_name $cell] ne ""} {
      dict set lane_registers [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
}

proc lane_path {path} {
  return [string match "tx_fclk*" [get_property [get_property $path endpoint_clock] full_name]]
}

# Worst slack of the paths that the ECO judges, in ps
proc worst {kind} {
  foreach path [find_timing_paths -path_delay $kind -group_path_count 400 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {![lane_path $path]} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

proc report_state {label} {
  puts [format "eco: %s, worst %s slack at %s %.1f ps" $label [expr {$::corner eq "SS" ? "setup" : "hold"}] \
    $::corner [worst [expr {$::corner eq "SS" ? "max" : "min"}]]]
}

# Pins over their slew limit at this corner, from the timer's own check
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
      error "eco: unread line in the slew report: $line"
    }
  }
  return $pins
}

# Faster flavors for the drivers of those pins, round by round, except the cells in the dict keep;
# returns the cells changed. Lane drivers are not spared as in the setup and hold swaps, because a
# pin over its limit fails sign-off, and an edge that slow makes its bit late against the others,
# so the faster flavor moves the bit toward them. check-lanes measures the result.
proc repair_slew {{keep {}}} {
  set changed_cells {}
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set pins [slew_violators]
    puts "eco: slew round $round, [llength $pins] pins over their limit at $::corner"
    set drivers [dict create]
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $name"
      }
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
          dict set drivers [get_full_name [get_cells -of_objects $candidate]] $name
        }
      }
    }
    set changed 0
    dict for {cell_name pin_name} $drivers {
      set inst [sta::sta_to_db_inst [get_cells $cell_name]]
      if {[dict exists $keep [$inst getName]]} {
        puts "eco: slew at $pin_name left, its driver $cell_name was slowed for hold"
        continue
      }
      set faster [neighbor_master [[$inst getMaster] getName] 1]
      if {$faster eq ""} {
        puts "eco: slew at $pin_name left, its driver $cell_name has no faster flavor"
        continue
      }
      set before [swap $inst $faster]
      lappend changed_cells [$inst getName]
      incr changed
      incr ::swaps
      puts "eco: slew $cell_name $before -> $faster"
    }
    if {!$changed} {
      break
    }
  }
  puts "eco: [llength [slew_violators]] pins over their slew limit at $::corner after repair"
  return $changed_cells
}

report_state "before"
set swaps 0

if {$corner eq "SS"} {
  # Setup at SS: faster flavors along the violating paths, cell by cell, kept where they help
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    set changed 0
    foreach path $paths {
      if {[lane_path $path]} {
        continue
      }
      foreach pair [path_cells $path] {
        lassign $pair cell inst
        set faster [neighbor_master [[$inst getMaster] getName] 1]
        if {$faster eq ""} {
          continue
        }
        set before [swap $inst $faster]
        incr changed
        incr swaps
        puts "eco: setup [get_full_name $cell] $before -> $faster"
      }
    }
    report_state "setup round $round"
    if {!$changed || [worst max] >= $setup_margin} {
      break
    }
  }
  # Drivers sped up for slew stay out of the hold session's reach
  set stream [open $out/eco_slew_cells.txt w]
  foreach name [repair_slew] {
    puts $stream $name
  }
  close $stream

  # Worst setup slack of each cell that has one, for the hold session
  set stream [open $out/eco_setup_slack.txt w]
  foreach cell [get_cells *] {
    set worst_slack 1e9
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
    puts $stream "[[sta::sta_to_db_inst $cell] getName] $worst_slack"
  }
  close $stream
}

if {$corner eq "FF"} {
  set setup_slack [dict create]
  set stream [open $out/eco_setup_slack.txt]
  while {[gets $stream line] >= 0} {
    # Names keep their backslashes: split, not list parsing
    set fields [split $line " "]
    dict set setup_slack [lindex $fields 0] [lindex $fields 1]
  }
  close $stream

  # Drivers that the SS session sped up for slew keep their flavor
  set slew_cells [dict create]
  set stream [open $out/eco_slew_cells.txt]
  while {[gets $stream name] >= 0} {
    dict set slew_cells $name 1
  }
  close $stream

  set slowed [dict create]
  set hold_room $::env(ECO_HOLD_ROOM)
  # Hold at FF: slower flavors along the violating paths, where setup keeps its margin
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    set changed 0
    foreach path $paths {
      if {[lane_path $path]} {
        continue
      }
      foreach pair [path_cells $path] {
        lassign $pair cell inst
        set slower [neighbor_master [[$inst getMaster] getName] -1]
        if {$slower eq ""} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $slew_cells $name] || [dict exists $slowed $name]} {
          continue
        }
        # Setup through this cell at SS must have room for the slower flavor
        if {![dict exists $setup_slack $name] || [dict get $setup_slack $name] < $hold_room} {
          continue
        }
        set before [swap $inst $slower]
        dict set slowed $name 1
        incr changed
        incr swaps
        puts "eco: hold [get_full_name $cell] $before -> $slower"
        # One cell a path in each round, so that the setup room is not spent twice on one path
        break
      }
    }
    report_state "hold round $round"
    if {!$changed || [worst min] >= $hold_margin} {
      break
    }
  }
}

if {$corner eq "FF"} {
  repair_slew $slowed
}

report_state "after $swaps swaps"
file delete $out/eco_$corner.spef
close $swap_file
