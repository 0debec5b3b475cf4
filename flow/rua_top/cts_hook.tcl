# Clock pins of the SRAMs and the partitions after the tree
#
# The tree builder would put the SRAMs and the partitions on one macro tree, away from the
# registers. Their clock pins are taken off core_clk before the tree (CTS_DETACH_PINS) and hung here:
# each SRAM on an early register leaf net within reach, and each partition at the point of the tree
# that lets its own insertion (from its timing view's clock report) end with the top's registers.

set sram_clock_pins [lsearch -all -inline $::env(CTS_DETACH_PINS) *u_ram/clk]
set port_clock_pins [lsearch -all -inline $::env(CTS_DETACH_PINS) u_port*/core_clk]
set hang_delay_cell $::env(HANG_DELAY_CELL)

proc instance_location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

# The partition's core_clk insertion, the mean of its registers, from its view's clock report
proc port_insertion {} {
  set file $::env(PORT_CLOCK_REPORT)
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^core_clk\s+\d+\s+[-\d.]+\s+([-\d.]+)\s} $text -> mean]} {
    error "cts: no core_clk line in $file"
  }
  return $mean
}

# Register clock pins of core_clk, SRAMs and partitions left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "rua_port" || [string match fakeram* $ref]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Nets of core_clk's tree reached from the port through buffers and inverters alone, so that a pin
# hung on one is never gated
proc free_tree_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set stack [list [[$block findBTerm core_clk] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Remove clock buffers left without loads, from a net's driver back towards the root
proc remove_dead_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    puts "cts: removed [$driver getName], which drove nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Connect a detached clock pin. The detaching marked its cell dont_touch again, which the top's cells
# are not otherwise (DONT_TOUCH_INSTANCES is empty), and which would keep hold repair off their pins.
proc hang {net pin} {
  unset_dont_touch [get_cells -of_objects [get_pins $pin]]
  connect_pin $net $pin
}

proc time_tree {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc mean_register_latency {} {
  set total 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set total [expr {$total + [latency $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Put a chain of delay cells in front of load pins until their latency reaches a target
proc delay_to {loads target name} {
  set added 0
  while {1} {
    time_tree
    set now [latency [lindex $loads 0]]
    if {$now >= $target - 10.0 || $added >= 12} {
      return [list $added $now]
    }
    set net [get_nets -of_objects [lindex $loads 0]]
    lassign [pin_location [lindex $loads 0]] x y
    insert_buffer -buffer_cell $::hang_delay_cell -net $net -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${name}_delay$added -net_name ${name}_delay${added}_net
    incr added
  }
}

# Buffer a partition's branch from the clock port to its pin, a buffer every REPEATER_DISTANCE um at
# most, built backwards from the pin
proc drive_from_port {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set term [[ord::get_db_block] findBTerm core_clk]
  set box [$term getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [pin_location [get_pins $name]] qx qy
  set qx [expr {$qx / double($dbu)}]
  set qy [expr {$qy / double($dbu)}]
  set length [expr {abs($px - $qx) + abs($py - $qy)}]
  set count [expr {max(1, int(ceil($length / $::env(REPEATER_DISTANCE))))}]
  set instance [lindex [split $name /] 0]
  set load [get_pins $name]
  for {set index 0} {$index < $count} {incr index} {
    # From the pin (fraction 0) towards the port
    set fraction [expr {double($index) / $count}]
    set x [expr {$qx + ($px - $qx) * $fraction}]
    set y [expr {$qy + ($py - $qy) * $fraction}]
    set buffer ${instance}_clock_branch$index
    estimate_parasitics -placement
    set inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets -of_objects $load] -load_pins [list $load] \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net]
    set load [get_pins -of_objects $inst -filter "direction==input"]
    if {$index == 0} {
      # Delay for this partition goes ahead of the buffer at its pin, which a delay cell drives
      # far better than the partition's own pin and wire
      set ::branch_head($name) $load
    }
  }
  puts [format "cts: %s driven from the clock port through %d buffers over %.0f um" $name $count $length]
}

# Move the register leaves that end late onto the partitions' branches
#
# The tree builder reaches the top's registers beside the outer partitions over long leaf wires, and
# those registers ended 50 to 150 ps after the rest (run T7). They are the ones that exchange data with
# the partitions, so each such leaf buffer is driven instead from the nearest net of a partition's
# branch, delayed to end with the other registers.
proc rehang_late_leaves {} {
  time_tree
  set target [mean_register_latency]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Leaf nets of the registers and the mean latency of each
  set leaf_total [dict create]
  set leaf_count [dict create]
  foreach pin [register_clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr leaf_count $net
    if {![dict exists $leaf_total $net]} {
      dict set leaf_total $net 0.0
    }
    dict set leaf_total $net [expr {[dict get $leaf_total $net] + [latency $pin]}]
  }

  # Branch nets of the partitions, with their pin locations and arrival
  set branches {}
  # Delay cells drive their chains only, since a leaf's load and wire slowed a partition by 90 ps
  foreach cell [get_cells -quiet {*_clock_branch*}] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -of_objects $output]
    set points {}
    foreach pin [get_pins -of_objects $net] {
      lappend points [pin_location $pin]
    }
    lappend branches [list [get_full_name $net] [latency $output] $points]
  }

  set moved {}
  dict for {net total} $leaf_total {
    set mean [expr {$total / [dict get $leaf_count $net]}]
    if {$mean < $target + $::env(LATE_LEAF_MARGIN)} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $buffer ref_name]]} {
      continue
    }
    set input [get_pins -of_objects $buffer -filter "direction==input"]
    set stage [expr {$mean - [latency $input]}]
    lassign [instance_location $buffer] x y

    # Nearest branch net within reach that leaves room for the leaf stage
    set best ""
    set best_distance [expr {$::env(LATE_LEAF_REACH) * $dbu}]
    foreach branch $branches {
      lassign $branch name arrival points
      if {$arrival + $stage > $target - 10.0} {
        continue
      }
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance <= $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts [format "cts: %s ends at %.1f ps, with no branch within reach" $net $mean]
      continue
    }
    set old_net [sta::sta_to_db_net [get_nets -of_objects $input]]
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin $best $input
    remove_dead_buffers $old_net
    lappend moved [list $net [get_full_name $input] $mean]
    puts [format "cts: leaf %s moved from %.1f ps onto %s, %.1f um away" $net $mean $best [expr {$best_distance / double($dbu)}]]
  }

  # Delay the moved leaves to end with the other registers, one cell a round on each
  set short [dict create]
  foreach item $moved {
    lassign $item net input before
    dict set short $net $input
  }
  for {set round 0} {$round < 12 && [dict size $short]} {incr round} {
    time_tree
    dict for {net input} $short {
      set total 0.0
      set count 0
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        set total [expr {$total + [latency $pin]}]
        incr count
      }
      set mean [expr {$total / $count}]
      if {$mean >= $target - 15.0} {
        puts [format "cts: leaf %s at %.1f ps after %d delay cells" $net $mean $round]
        dict unset short $net
        continue
      }
      set head [get_pins $input]
      lassign [pin_location $head] px py
      set name [string map {/ _ [ _ ] _} [get_full_name [get_cells -of_objects $head]]]
      set cell $::hang_delay_cell
      if {$mean < $target - $::env(LONG_DELAY_NEED)} {
        set cell $::env(LONG_DELAY_CELL)
      }
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $head] -load_pins [list $head] \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name ${name}_leaf_delay$round -net_name ${name}_leaf_delay${round}_net
    }
  }
  dict for {net input} $short {
    puts "cts: leaf $net still short after 12 delay cells"
  }
}

# Drive the top's tree roots from one root buffer at their midpoint, and return its input pin
proc tree_head {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  estimate_parasitics -placement
  set inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets -of_objects [lindex $loads 0]] \
    -load_pins $loads -location [list $x $y] -buffer_name core_clk_tree_head -net_name core_clk_tree_head_net]
  puts [format "cts: root buffer core_clk_tree_head at (%.1f, %.1f) um drives %d tree roots" $x $y $count]
  return [list [get_pins -of_objects $inst -filter "direction==input"]]
}

proc after_tree {} {
  # Drive the whole tree from one root buffer at the clock port, since the port's own driver
  # would otherwise carry the wire to the tree's root and to every partition's branch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set term [$block findBTerm core_clk]
  set box [$term getBBox]
  set port_net [get_nets [string map {\\ {}} [[$term getNet] getName]]]
  estimate_parasitics -placement
  set root_buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $port_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.0}]] \
    -buffer_name core_clk_port_buffer -net_name core_clk_root]
  set ::root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction==output"]]
  puts "cts: root buffer [get_full_name $root_buffer] drives [get_full_name $::root_net]"
  time_tree
  puts [format "cts: the top's registers at %.1f ps before the macros are hung" [mean_register_latency]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # SRAMs: each on the earliest ungated register leaf net within reach that holds no other SRAM, or
  # on the nearest one where none is in reach. The read data path from a bank into the read
  # crossbar's port registers was the worst at global route in run T10, with the SRAM on a late
  # leaf 321 ps after those registers.
  set free_nets [free_tree_nets]
  set leaves {}
  foreach pin [register_clock_pins] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $free_nets $name] || [dict exists $leaves $name]} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver ne ""} {
      dict set leaves $name [concat [instance_location [get_cells -of_objects $driver]] [latency $pin]]
    }
  }
  if {![dict size $leaves]} {
    error "cts: no ungated leaf net of core_clk found"
  }
  set reach [expr {$::env(LATE_LEAF_REACH) * $dbu}]
  set sram_leaves [dict create]
  foreach name $::sram_clock_pins {
    lassign [pin_location [get_pins $name]] x y
    set nearest ""
    set nearest_distance 1e15
    set best ""
    set best_latency 1e15
    dict for {net entry} $leaves {
      lassign $entry dx dy leaf_latency
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      if {$distance <= $reach && $leaf_latency < $best_latency && ![dict exists $sram_leaves $net]} {
        set best $net
        set best_latency $leaf_latency
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $nearest
      set best_distance $nearest_distance
    }
    hang $best $name
    dict set sram_leaves $best $name
    puts [format "cts: hung %s on %s, %.1f um from its driver, registers at %.1f ps (nearest leaf %s at %.1f ps)" \
      $name $best [expr {double($best_distance) / $dbu}] [lindex [dict get $leaves $best] 2] $nearest \
      [lindex [dict get $leaves $nearest] 2]]
  }

  # Partitions: on the clock port's own net, buffered by repair_clock_nets, and the registers'
  # tree or the partitions' pins delayed until the two end together
  set insertion [port_insertion]
  set root_net $::root_net
  set tree_loads [get_pins -of_objects $root_net -filter "direction==input"]
  foreach name $::port_clock_pins {
    hang [get_full_name $root_net] $name
    drive_from_port $name
  }
  time_tree
  set registers [mean_register_latency]
  set latest 0.0
  foreach name $::port_clock_pins {
    set arrival [latency [get_pins $name]]
    set latest [expr {max($latest, $arrival)}]
    puts [format "cts: %s arrives at %.1f ps, its registers at %.1f ps, the top's at %.1f ps" \
      $name $arrival [expr {$arrival + $insertion}] $registers]
  }
  # Every partition ends with the latest one, or with the top's registers if those are later
  set target [expr {max($latest, $registers - $insertion)}]
  foreach name $::port_clock_pins {
    set arrival [latency [get_pins $name]]
    if {$arrival < $target - 10.0} {
      set instance [lindex [split $name /] 0]
      set head $::branch_head($name)
      set before [latency $head]
      lassign [delay_to [list $head] [expr {$before + $target - $arrival}] ${instance}_clock] added now
      puts [format "cts: %d delay cells ahead of %s, %.1f to %.1f ps at %s" $added [get_full_name $head] \
        $before $now $name]
    }
  }
  # The top's tree is delayed at its root, behind the partitions' branches, to end with them. One
  # chain serves the register tree and the clock gates' tree, so that paths between them keep it in
  # common and OCV does not count it twice.
  set shift [expr {$target + $insertion - $registers}]
  if {$shift > 10.0} {
    # A root buffer midway between the trees' roots drives both, and the chain drives it alone. In
    # run T8 the chain's last delay cell drove both roots 70 um apart, and that stage's delay did
    # not scale between the corners as the buffers below it did: the clock gates' tree ended 31 ps
    # before the register tree at FF against 13 ps at SS.
    set head [tree_head $tree_loads]
    set first [lindex $head 0]
    set before [latency $first]
    lassign [delay_to $head [expr {$before + $shift}] core_clk_tree] added now
    puts [format "cts: %d delay cells ahead of the top's tree, %.1f to %.1f ps at %s" $added $before $now \
      [get_full_name $first]]
  }
  rehang_late_leaves

  # Delay again each partition that the moved leaves' load has put behind the top's registers
  time_tree
  set registers [mean_register_latency]
  foreach name $::port_clock_pins {
    set arrival [latency [get_pins $name]]
    if {$arrival + $insertion < $registers - 10.0} {
      set instance [lindex [split $name /] 0]
      set head $::branch_head($name)
      set before [latency $head]
      lassign [delay_to [list $head] [expr {$before + $registers - $insertion - $arrival}] ${instance}_clock_late] added now
      puts [format "cts: %d more delay cells ahead of %s, %.1f to %.1f ps" $added [get_full_name $head] $before $now]
    }
  }
  time_tree
  set registers [mean_register_latency]
  foreach name $::port_clock_pins {
    set arrival [latency [get_pins $name]]
    puts [format "cts: %s at %.1f ps, registers inside at %.1f ps, the top's registers at %.1f ps" \
      $name $arrival [expr {$arrival + $insertion}] $registers]
  }
}
