# Forwarded clock after the tree

set fwd_inverter u_fwd_clock.u_fclk_inv
set fwd_delays {u_fwd_clock.u_fclk_delay0 u_fwd_clock.u_fclk_delay1}
# Delay cells in rising order of delay. The HB cells are the kit's delay cells, which the tools may
# not pick (DONT_USE_CELLS), so they are only placed here by hand.
set fwd_delay_masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}

proc instance_center {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

proc lane_register_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet [get_fanin -to [get_ports $::env(LANE_OUTPUTS_PATTERN)] -startpoints_only -only_cells -flat]] {
    # Skip the top instance, which stands for the input ports
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Hang the inverter on the lane registers' leaf net nearest to it, so that it shares their branch
proc after_tree {} {
  lassign [instance_center [get_cells $::fwd_inverter]] x y
  set best ""
  set best_distance 1e12
  foreach pin [lane_register_clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    lassign [instance_center [get_cells -of_objects $driver]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best [get_full_name $net]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of the lane registers found"
  }
  set inverter [get_cells $::fwd_inverter]
  unset_dont_touch $inverter
  connect_pin $best $::fwd_inverter/A
  set_dont_touch $inverter
  puts "cts: hung $::fwd_inverter/A on $best, [format %.1f [expr {$best_distance / 2000.0}]] um from its driver"
  place_lane_input_buffers
  center_gated_leaves
  join_capture_leaves
}

# Hang each receive lane's capture flip-flops on one leaf net, the one that already holds most of
# them, and move its buffer to the middle of its loads. The tree builder split a lane's 32 flops over
# two to five leaves, and at global route two leaves of rx_lane0 came 24 ps apart (run P22), which
# went straight into the lane's spread and into the delay that its hold in shift asks for. A leaf
# left with no load loses its buffer.
proc join_capture_leaves {} {
  set block [ord::get_db_block]
  foreach bus $::env(LANE_INPUTS) {
    set clock_terms {}
    foreach name [bus_ports $bus] {
      foreach pin [get_pins -quiet [get_fanout -from [get_ports $name] -endpoints_only -flat]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        foreach term [$inst getITerms] {
          if {[$term isClocked]} {
            lappend clock_terms $term
          }
        }
      }
    }
    if {[llength $clock_terms] == 0} {
      error "cts: no capture flip-flops found behind $bus"
    }
    set counts [dict create]
    foreach term $clock_terms {
      dict incr counts [[$term getNet] getName]
    }
    set target ""
    set most 0
    dict for {name count} $counts {
      if {$count > $most} {
        set target $name
        set most $count
      }
    }
    set target_net [$block findNet $target]
    set moved 0
    foreach term $clock_terms {
      set net [$term getNet]
      if {$net eq $target_net} {
        continue
      }
      $term disconnect
      $term connect $target_net
      incr moved
      remove_empty_leaf $net
    }
    set driver ""
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach term [$target_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        continue
      }
      set box [[$term getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$driver eq ""} {
      error "cts: leaf net $target of $bus has no driver"
    }
    set box [$driver getBBox]
    $driver setLocation [expr {round(($x0 + $x1 - [$box getDX]) / 2.0)}] [expr {round(($y0 + $y1 - [$box getDY]) / 2.0)}]
    $driver setPlacementStatus PLACED
    puts [format "cts: %s capture flops on %s (%d of them moved from %d other leaves), driver %s moved to their middle" \
      $bus $target $moved [expr {[dict size $counts] - 1}] [$driver getName]]
  }
}

# Take out a leaf buffer whose net has no load left
proc remove_empty_leaf {net} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      return
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    return
  }
  set name [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  puts "cts: removed leaf buffer $name, left without loads"
}

# Move the last buffer of each gated branch of the receive buffer to the middle of its registers, for
# the legalizer at setup repair to settle. The tree builder leaves these buffers at its branch points,
# at one end of their registers: in run P19 a BUFx12f at x = 65.8 um drove ten entry registers at
# x = 61.7 to 91.6 um, whose clock pins came out at up to 95.5 ps of slew against 60, and these
# entries were the core clock's latest sinks.
proc center_gated_leaves {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  set largest 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*u_rx_buffer*gated_clk" [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      } else {
        lappend loads [$term getInst]
      }
    }
    # Only branches that end on registers: a buffer among the loads is a branch point
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set leaf 1
    foreach load $loads {
      if {[string match "BUF*" [[$load getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach load $loads {
      set box [$load getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set box [$driver getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {round(($x0 + $x1 - $width) / 2.0)}]
    set y [expr {round(($y0 + $y1 - $height) / 2.0)}]
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
    set largest [expr {max($largest, $distance)}]
  }
  if {$moved == 0} {
    error "cts: no gated leaf of the receive buffer found"
  }
  puts [format "cts: %d gated leaf buffers of the receive buffer moved to their registers' middle, by up to %.1f um" \
    $moved $largest]
}

# Move each receive lane's input buffer into the bottom row over its pin, for the legalizer at setup
# repair to settle. The placer leaves these buffers in the row above the lane regions, so each bit
# ran up the lane column and back down to its capture flop, and hold repair put its delay cell
# midway on a wire that the router detoured in the crowded column (run P14: receive lanes 0 and 2
# spread 52.1 and 58.2 ps, from 10 to 17 um wires after the delay cell and from buffers that the
# placer left by the pins on half of lane 2).
proc place_lane_input_buffers {} {
  set block [ord::get_db_block]
  set row_y [[$block getCoreArea] yMin]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set moved 0.0
  foreach bus $::env(LANE_INPUTS) {
    foreach name [bus_ports $bus] {
      set term [$block findBTerm $name]
      set loads {}
      foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "cts: $name feeds [llength $loads] pins, not one input buffer"
      }

      # Center the buffer over the pin
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
      lassign [$buffer getLocation] old_x old_y
      $buffer setLocation $x $row_y
      set moved [expr {$moved + (abs($x - $old_x) + abs($row_y - $old_y)) / double($dbu)}]
      incr count
    }
  }
  puts [format "cts: %d receive lane input buffers moved over their pins, %.0f um in all" $count $moved]
}

# Worst margin of the lane pins on either side of the window
proc lane_margin {} {
  set setup 1e9
  set hold 1e9
  set fastest -1e9
  foreach port [get_ports $::env(LANE_OUTPUTS_PATTERN)] {
    set setup [expr {min($setup, [get_property $port slack_max])}]
    set fastest [expr {max($fastest, [get_property $port slack_max])}]
    set hold [expr {min($hold, [get_property $port slack_min])}]
  }
  return [list $setup $hold $fastest]
}

# Give each transmit lane register's output its lane cell and one buffer beside it, and keep the net
# as it is. The register (SDFHx1, the only scan flop the flow maps to) drives its lane's inverter and
# its other loads (the scan chain's next input), and setup repair buffered those loads wherever it
# liked: in run P16 fourteen of tx_lane0's registers drove a repair buffer 6 um away, whose wire
# made their clock-to-output up to 44 ps later than the rest, and the lane's spread 54 ps. The
# register's other loads often lie 6 um away already after placement, above the lane's region.
proc isolate_lane_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach port [get_ports $::env(LANE_OUTPUTS_PATTERN)] {
    # Walk back from the pin to the register
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set lane_load ""
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "cts: [get_full_name $port] has no register behind it"
      }
      set inst [$driver getInst]
      set inputs {}
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set clocked 1
          }
          lappend inputs $iterm
        }
      }
      if {$clocked} {
        break
      }
      if {[llength $inputs] != 1} {
        error "cts: [get_full_name $port] is driven through [$inst getName], not a register"
      }
      set lane_load [lindex $inputs 0]
      set net [$lane_load getNet]
    }
    if {[$net isDoNotTouch]} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "cts: net [$net getName] of [get_full_name $port]'s register not found"
    }
    set others {}
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] eq "input" && [[sta::sta_to_db_pin $pin] getId] != [$lane_load getId]} {
        lappend others $pin
      }
    }
    if {[llength $others]} {
      lassign [[$driver getInst] getLocation] x y
      set base [regsub -all {[\[\]]} [get_full_name $port] _]
      insert_buffer -net [$net getName] -load_pins $others -buffer_cell $::lane_isolation_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name lane_isolation_$base
      # The buffer joins its register's region group, since the lane regions are exclusive: left out,
      # the legalizer put it above the region, up to 7 um from its register (run P17)
      set group [[$driver getInst] getGroup]
      if {$group ne "NULL"} {
        set buffer ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match lane_isolation_* [[$iterm getInst] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq ""} {
          error "cts: no buffer found after insert_buffer on [$net getName]"
        }
        $group addInst $buffer
      }
    }
    $net setDoNotTouch 1
    incr count
  }
  if {$count} {
    estimate_parasitics -placement
    puts "cts: $count transmit lane register outputs kept to their lane cell and one buffer"
  }
}
set lane_isolation_buffer BUFx2_ASAP7_75t_R

# Hold every lane pin's late arrival within 20 ps of the fastest during setup repair, so that each
# lane's data-to-clock spread stays inside its 40 ps. The tighter margin is a flow-only constraint on
# tx_fclk, whose only endpoints are the lane pins, and the SDC is read again after repair.
proc before_repair {} {
  isolate_lane_registers
  lassign [lane_margin] setup hold fastest
  set extra [expr {$fastest - 20.0}]
  if {$extra > 0} {
    # 30 ps is the SDC's setup uncertainty
    set_clock_uncertainty -setup [expr {30.0 + $extra}] [get_clocks tx_fclk]
    puts [format "cts: lane pins held to %.1f ps of extra setup margin during repair" $extra]
  }
}

# Pick the delay cells that center the lane outputs in their window at the slow corner
proc after_repair {} {
  read_sdc $::env(SDC_FILE)
  foreach port $::env(FREE_CASE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set cells [get_cells $::fwd_delays]
  unset_dont_touch $cells
  set best ""
  set best_margin -1e9
  foreach first $::fwd_delay_masters {
    foreach second $::fwd_delay_masters {
      if {[lsearch $::fwd_delay_masters $second] < [lsearch $::fwd_delay_masters $first]} {
        continue
      }
      replace_cell [lindex $::fwd_delays 0] $first
      replace_cell [lindex $::fwd_delays 1] $second
      estimate_parasitics -placement
      lassign [lane_margin] setup hold fastest
      puts [format "cts: forwarded clock delay %s + %s, lane setup %.1f ps, hold %.1f ps" \
        $first $second $setup $hold]
      if {min($setup, $hold) > $best_margin} {
        set best_margin [expr {min($setup, $hold)}]
        set best [list $first $second]
      }
    }
  }
  replace_cell [lindex $::fwd_delays 0] [lindex $best 0]
  replace_cell [lindex $::fwd_delays 1] [lindex $best 1]
  set_dont_touch $cells
  estimate_parasitics -placement
  puts "cts: forwarded clock delay [join $best { + }], worst lane margin [format %.1f $best_margin] ps"
  detailed_placement
}
