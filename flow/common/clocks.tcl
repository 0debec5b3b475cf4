# Clock tree and lane timing report

# Latency of a register's clock pin, midway between early and late
proc clock_pin_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc value_stats {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

proc register_clock_pin {pin} {
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
}

# Clock pins of the registers on port paths: data inputs fed by an input, or outputs reaching one
proc boundary_clock_pins {} {
  set pins {}
  foreach pin [get_pins -quiet [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    if {[get_property $pin lib_pin_name] in {D SI}} {
      lappend pins [get_full_name [register_clock_pin $pin]]
    }
  }
  foreach cell [get_cells -quiet [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    # Skip the top instance, which stands for the input ports
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

proc bus_ports {bus} {
  set names {}
  foreach port [get_ports -quiet "${bus}\[*\]"] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Write the clock, boundary and lane figures of the loaded corner
proc clock_report {file} {
  set report [open $file w]
  set boundary [boundary_clock_pins]

  # Insertion and skew at the registers of each clock
  puts $report "clock        registers   min ps  mean ps   max ps  skew ps  boundary registers, furthest from the mean"
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set by_pin [dict create]
    foreach pin [all_registers -rise_clock $name -clock_pins] {
      set latency [clock_pin_latency $pin]
      if {$latency ne ""} {
        dict set by_pin [get_full_name $pin] $latency
      }
    }
    if {![dict size $by_pin]} {
      continue
    }
    lassign [value_stats [dict values $by_pin]] low mean high
    set furthest 0.0
    set count 0
    foreach pin $boundary {
      if {[dict exists $by_pin $pin]} {
        set furthest [expr {max($furthest, abs([dict get $by_pin $pin] - $mean))}]
        incr count
      }
    }
    puts $report [format "%-12s %9d %8.1f %8.1f %8.1f %8.1f  %d, %.1f ps" \
      $name [dict size $by_pin] $low $mean $high [expr {$high - $low}] $count $furthest]
  }

  # Receive lanes: clock latency less the data delay from the pin, at each capture register
  if {[info exists ::env(LANE_INPUTS)] && $::env(LANE_INPUTS) ne ""} {
    puts $report ""
    puts $report "receive lane  captures  D min ps  D max ps  spread ps  setup ps  hold ps"
    foreach bus $::env(LANE_INPUTS) {
      set values {}
      set setup 1e9
      set hold 1e9
      foreach name [bus_ports $bus] {
        set load [lindex [get_pins -quiet -of_objects [get_nets -quiet $name]] 0]
        if {$load eq ""} {
          continue
        }
        set start [get_property $load arrival_max_rise]
        foreach pin [get_pins -quiet [get_fanout -from [get_ports $name] -endpoints_only -flat]] {
          set latency [clock_pin_latency [register_clock_pin $pin]]
          set path [expr {[get_property $pin arrival_max_rise] - $start}]
          lappend values [expr {$latency - $path}]
          set setup [expr {min($setup, [get_property $pin slack_max])}]
          set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
      }
      if {![llength $values]} {
        puts $report [format "%-13s no capture register found" $bus]
        continue
      }
      lassign [value_stats $values] low mean high
      puts $report [format "%-13s %8d  %8.1f  %8.1f  %9.1f  %8.1f  %7.1f" \
        $bus [llength $values] $low $high [expr {$high - $low}] $setup $hold]
    }
  }

  # Transmit lanes: each pin against the forwarded clock, by slack
  if {[info exists ::env(LANE_OUTPUTS)] && $::env(LANE_OUTPUTS) ne ""} {
    puts $report ""
    puts $report "transmit lane  pins  setup min ps  setup max ps  hold min ps  hold max ps  late spread ps  early spread ps"
    foreach bus $::env(LANE_OUTPUTS) {
      set setups {}
      set holds {}
      foreach name [bus_ports $bus] {
        lappend setups [get_property [get_ports $name] slack_max]
        lappend holds [get_property [get_ports $name] slack_min]
      }
      if {![llength $setups]} {
        puts $report [format "%-14s no pin found" $bus]
        continue
      }
      lassign [value_stats $setups] setup_low setup_mean setup_high
      lassign [value_stats $holds] hold_low hold_mean hold_high
      puts $report [format "%-14s %4d  %12.1f  %12.1f  %11.1f  %11.1f  %14.1f  %15.1f" \
        $bus [llength $setups] $setup_low $setup_high $hold_low $hold_high \
        [expr {$setup_high - $setup_low}] [expr {$hold_high - $hold_low}]]
    }
  }
  close $report
}
