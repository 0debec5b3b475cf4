# Balance of the top's clock on the global routes, called by the tree hook (flow/rua_top/cts_hook.tcl)
# in the global route stage, ahead of setup repair. It uses the hook's procedures.

# Time the clock on the global routes inside the stage's incremental route session: route the nets
# changed since the last timing, open a new session, and estimate from the routes. Delay cells go in
# with the estimator on the placement estimate (before_inserts in flow/rua_top/cts_hook.tcl): on run
# T12's routes, insert_buffer stopped with EST-0104 after a leaf move on every other sequence tried.
proc time_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# Take out the delay cell that drives a pin directly, if there is one, joining its loads to its input's
# net. Returns 1 if a cell was taken out.
proc drop_delay {pin} {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![regexp {_delay\d+$} [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  return 1
}

# Input pin of the tree's head buffer: the tap's net, which also feeds the SRAMs' head, leads to it
# through the head's delay cells, all named after the head
proc tree_head_input {} {
  set net [[ord::get_db_block] findNet core_clk_tree_root]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match core_clk_tree_head* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "cts: [llength $loads] loads on [$net getName], the tree's head expected"
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {_delay\d+$} [$inst getName]]} {
      puts "cts: the tree's head is [$inst getName]"
      return [get_pins [$inst getName]/[[[lindex $loads 0] getMTerm] getName]]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Input pin of the buffer that drives an SRAM's clock pin
proc sram_input {pin} {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  return [get_pins -of_objects $buffer -filter "direction==input"]
}

# Input pin of the SRAMs' head buffer, behind its delay cells
proc sram_head_input {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^core_clk_sram_head\d+$} [$inst getName]]} {
      lappend heads $inst
    }
  }
  if {[llength $heads] != 1} {
    error "cts: [llength $heads] SRAM head buffers, one expected"
  }
  return [get_pins [[lindex $heads 0] getName]/A]
}

# Balance the clock again on the global routes, ahead of global route's setup repair. The tree stage
# balanced on the placement estimate, which gives every clock net M5 at its default width, while the
# routes put the nets that drive no register on CLOCK_ROUTE_LAYERS and detour around the logic (run
# T12: the SRAMs spread from 426 to 503 ps on the routes against 417 to 439 ps estimated, and one leaf
# of 30 registers ended at 634 ps). The target is the partitions' mean by the trunk's routes. Late
# leaves first lose the delay cells that the tree stage gave them, then move as in the tree stage;
# short leaves get delay cells; each SRAM loses or gains delay cells to end within DELAY_TOLERANCE
# of its target.
proc balance_routed {} {
  global_route -start_incremental
  # The legalizer places each cell that insert_buffer makes, and needs a legal placement loaded first
  detailed_placement
  time_tree
  lassign [port_insertion] inside_least inside_mean inside_most
  set arrivals {}
  foreach name $::port_clock_pins {
    lappend arrivals [latency [get_pins $name]]
  }
  set trunk_mean [expr {([tcl::mathop::+ {*}$arrivals]) / [llength $arrivals]}]
  set target [expr {$trunk_mean + $inside_mean}]
  puts [format "cts: routed trunk %.1f to %.1f ps at the partitions' pins, target %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  lassign [spread [register_clock_pins]] least mean most
  puts [format "cts: routed, the top's registers from %.1f to %.1f ps, mean %.1f ps" $least $most $mean]

  # The whole tree first: the head's delay cells taken off while the registers' mean is late, or more
  # put in while it is early
  set head [tree_head_input]
  set head_dropped 0
  while {$mean > $target + 8.0 && [drop_delay $head]} {
    incr head_dropped
    time_tree
    lassign [spread [register_clock_pins]] least mean most
  }
  set head_added 0
  if {$mean < $target - 8.0} {
    lassign [delay_to $head [expr {[latency $head] + $target - $mean}] core_clk_tree_head_routed] head_added now
    time_tree
    lassign [spread [register_clock_pins]] least mean most
  }
  puts [format "cts: routed, %d delay cells taken off the tree's head and %d put in, registers' mean %.1f ps" \
    $head_dropped $head_added $mean]

  # Late leaves lose their delay cells, one a round
  set dropped 0
  for {set round 0} {$round < 4} {incr round} {
    set drops 0
    foreach leaf [register_leaves] {
      lassign $leaf net input leaf_mean
      if {$leaf_mean > $target + $::env(LEAF_MARGIN) && [drop_delay $input]} {
        incr drops
      }
    }
    incr dropped $drops
    if {$drops == 0} {
      break
    }
    time_tree
  }
  puts "cts: routed, $dropped delay cells taken off late leaves"
  # Gated leaves are left as they are: moving the late gates' clock inputs onto earlier nets loaded
  # those nets, and in run T14 took the top's registers from 476.1 to 609.2 ps to 488.8 to 776.6 ps
  balance_leaves $target
  time_tree
  lassign [spread [register_clock_pins]] least mean most
  puts [format "cts: routed and balanced, the top's registers from %.1f to %.1f ps, mean %.1f ps" $least $most $mean]

  # SRAMs: each buffer's delay cells, one a round, taken off or added
  set srams [sram_clock_pins]
  # The latest register counts as the 99th percentile of them, so that a few late registers do not
  # pull the SRAMs late (on run T12's routes the latest, at 612.9 ps, put the SRAMs at 510 to 530 ps,
  # after the registers' mean of 516.1 ps)
  set values {}
  foreach pin [register_clock_pins] {
    lappend values [latency $pin]
  }
  set values [lsort -real $values]
  set late [lindex $values [expr {[llength $values] * 99 / 100}]]
  set sram_target [expr {max($mean - $::env(SRAM_CLOCK_LEAD), $late - $::env(SRAM_WINDOW))}]
  puts [format "cts: routed, the top's registers' 99th percentile %.1f ps, SRAM target %.1f ps" $late $sram_target]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The shared head's delay cells first, while the latest SRAM is late: in run T15 banks 0 to 2 ended
  # 42 to 50 ps after their target with no cell of their own left to take off. The earlier SRAMs then
  # get cells of their own below.
  set head_dropped 0
  while {[lindex [spread $srams] 2] > $sram_target + $::env(DELAY_TOLERANCE) && [drop_delay [sram_head_input]]} {
    incr head_dropped
    time_tree
  }
  puts "cts: routed, $head_dropped delay cells taken off the SRAMs' head"
  # Cells are taken off in one pass and put in another, with the routes brought up to date between
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach pin $srams {
      if {[latency $pin] > $sram_target + $::env(DELAY_TOLERANCE)} {
        incr changed [drop_delay [sram_input $pin]]
      }
    }
    if {$changed} {
      time_tree
    }
    set needs {}
    foreach pin $srams {
      lappend needs [latency $pin]
    }
    before_inserts
    foreach pin $srams now $needs {
      set input [sram_input $pin]
      if {$now < $sram_target - $::env(DELAY_TOLERANCE)} {
        set name [get_full_name [get_cells -of_objects $input]]_routed_delay$round
        lassign [pin_location $input] x y
        insert_buffer -buffer_cell [delay_cell [expr {$sram_target - $now}]] -net [get_nets -of_objects $input] \
          -load_pins [list $input] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name ${name}_net
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    time_tree
  }
  # insert_buffer has placed each new cell legally; global route's setup repair legalizes again after
  # it. A detailed_placement here, just before the session's end, crashed the router (run T12's routes).
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach pin $srams {
    puts [format "cts: routed, %s at %.1f ps" [get_full_name $pin] [latency $pin]]
  }
  puts [format "cts: routed, window of the partitions' registers %.1f to %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$arrivals] + $inside_least}] [expr {[tcl::mathfunc::max {*}$arrivals] + $inside_most}]]
  lassign [spread [register_clock_pins]] least mean most
  puts [format "cts: routed, window of the top's registers %.1f to %.1f ps, mean %.1f ps" $least $most $mean]
  lassign [spread $srams] least mean most
  puts [format "cts: routed, window of the SRAMs %.1f to %.1f ps" $least $most]
}
