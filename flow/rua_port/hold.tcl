# Hold repair in the partition
#
# Scan shift times the receive lanes from rx_fclk's mean arrival with no hold allowance, so every
# lane bit needs about one delay cell's worth of delay at FF. Left to repair_timing, each bit gets
# the cells that its own miss asks for, and a bit a few ps short of one cell's reach gets a second
# one: in run P16 nine bits of rx_lane0 and three of rx_lane1 carried two HB4xp67 where the rest
# carried one, and the two lanes' data-to-clock spread rose from 8 ps to 80 ps and more. Here each
# receive lane gets the same pair of delay cells on every bit, ahead of the repair.

# Delay cells in rising order of delay: a buffer and the kit's delay cells, which the tools may not
# pick (DONT_USE_CELLS), so they are only placed here by hand.
set lane_delay_masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}

# Worst hold slack (ps) at the capture registers of one receive lane
proc lane_input_hold {bus} {
  set worst 1e9
  foreach name [bus_ports $bus] {
    foreach pin [get_pins -quiet [get_fanout -from [get_ports $name] -endpoints_only -flat]] {
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}

# Spread (ps) of one receive lane's data-to-clock offsets at its capture registers, over every bit,
# rises and falls together, each offset the mean of early and late arrival less the clock's
proc lane_input_spread {bus} {
  set offsets {}
  foreach name [bus_ports $bus] {
    foreach pin [get_pins -quiet [get_fanout -from [get_ports $name] -endpoints_only -flat]] {
      set clock [clock_pin_latency [register_clock_pin $pin]]
      foreach edge {rise fall} {
        set data [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}]
        lappend offsets [expr {$data - $clock}]
      }
    }
  }
  if {![llength $offsets]} {
    error "hold: no capture registers found behind $bus"
  }
  return [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
}

# The delay pair of one lane bit: the two cells that follow its pin, named lane_delay_* (insert_buffer
# appends a number to the name), or none yet
proc lane_delay_cells {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set cells {}
  foreach step {a b} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match lane_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return {}
    }
    lappend cells [$next getName]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# Put the pair on one bit, placed at its input buffer for the legalizer to settle; the cell nearer
# the pin goes in last
proc insert_lane_delay {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set buffer ""
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "hold: $name drives no input buffer"
  }
  lassign [$buffer getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set base [regsub -all {[\[\]]} $name _]
  foreach suffix {b a} {
    insert_buffer -net [[$term getNet] getName] -buffer_cell [lindex $::lane_delay_masters 0] -location $location \
      -buffer_name lane_delay_${base}$suffix
  }
}

proc before_hold_repair {} {
  if {$::MODE ne "shift"} {
    return
  }
  set margin 0.0
  regexp -- {-hold_margin\s+([0-9.]+)} $::env(HOLD_REPAIR_ARGS) -> margin
  estimate
  foreach bus $::env(LANE_INPUTS) {
    set worst [lane_input_hold $bus]
    set names [bus_ports $bus]
    if {$worst >= $margin} {
      puts [format "hold: %s worst hold %.1f ps, no lane delay needed" $bus $worst]
      continue
    }
    # A later session chooses the pair again on the cells that an earlier one placed
    if {![llength [lane_delay_cells [lindex $names 0]]]} {
      foreach name $names {
        insert_lane_delay $name
      }
    }
    set cells {}
    foreach name $names {
      lappend cells {*}[lane_delay_cells $name]
    }
    unset_dont_touch [get_cells $cells]

    # Try every pair on every bit. Of the pairs that meet the margin keep the one with the least spread,
    # else the one that comes nearest to the margin. Choosing by hold alone, run P21's global-route
    # session took HB4xp67 pairs on rx_lane0, whose rises and falls arrive about 35 ps apart, and the
    # lane's spread rose to 83.2 ps against 40 ps.
    set chosen ""
    set chosen_worst -1e9
    set chosen_spread 1e9
    foreach first $::lane_delay_masters {
      foreach second $::lane_delay_masters {
        if {[lsearch $::lane_delay_masters $second] < [lsearch $::lane_delay_masters $first]} {
          continue
        }
        foreach {a b} $cells {
          replace_cell $a $first
          replace_cell $b $second
        }
        estimate
        set worst [lane_input_hold $bus]
        set spread [lane_input_spread $bus]
        puts [format "hold: %s lane delay %s + %s, worst hold %.1f ps, spread %.1f ps" $bus $first $second $worst $spread]
        if {$worst >= $margin} {
          set better [expr {$chosen_worst < $margin || $spread < $chosen_spread - 0.5}]
        } else {
          set better [expr {$chosen_worst < $margin && $worst > $chosen_worst}]
        }
        if {$better} {
          set chosen [list $first $second]
          set chosen_worst $worst
          set chosen_spread $spread
        }
      }
    }
    foreach {a b} $cells {
      replace_cell $a [lindex $chosen 0]
      replace_cell $b [lindex $chosen 1]
    }
    estimate
    set worst [lane_input_hold $bus]
    set_dont_touch [get_cells $cells]
    puts [format "hold: %s lane delay %s on each of %d bits, worst hold %.1f ps, spread %.1f ps" \
      $bus [join $chosen { + }] [llength $names] $worst [lane_input_spread $bus]]
  }

  # Clear the swapped cells' nets before the repair, which stops (EST-0104) while nets edited since
  # the last estimate stay marked: an estimate from global routes leaves them marked, and one from
  # placement clears them
  if {$::routed} {
    estimate_parasitics -placement
    estimate
  }
}

source flow/common/clocks.tcl
source flow/common/hold.tcl
