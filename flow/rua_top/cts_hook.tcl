# Clock trunk and tree of the top
#
# core_clk reaches the four partitions through a trunk of fixed buffers, symmetric about the axis
# of the partitions' clock pins, so that the four pins have equal latency by construction. The trunk
# is placed in the tree stage before the tree is built, apart from the clock, and joined to it after
# the tree. The top's own registers, clock gates and SRAMs get the tree builder's tree, which hangs
# on a tap at the trunk's center, delayed so that its registers end with the partitions'.
# Late leaves of that tree move onto earlier branch nets and early ones get delay cells. A second tap
# feeds a branch to each end of the die. The SRAMs stay off the tree builder's tree and get a branch of
# their own from the tap, delayed to end a set lead ahead of the top's registers.

set port_clock_pins [lsearch -all -inline $::env(CTS_DETACH_PINS) u_port*/core_clk]

proc instance_location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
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
  if {![regexp -line {^core_clk\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s} $text -> least mean most]} {
    error "cts: no core_clk line in $file"
  }
  return [list $least $mean $most]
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

proc sram_clock_pins {} {
  return [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"]
}

# On the global routes, insert_buffer needs the estimator on the placement estimate (EST-0104 otherwise,
# after any leaf move): before a batch of delay cells, latencies already read, switch it there. The
# next timing of the tree returns to the routes. In the tree stage this does nothing.
proc before_inserts {} {
  if {[grt::have_routes]} {
    estimate_parasitics -placement
  }
}

# Time the clock on the placement estimate in the tree stage, and on the global routes once they
# exist (time_routes, flow/rua_top/route_balance.tcl)
proc time_tree {} {
  set_propagated_clock [all_clocks]
  if {[grt::have_routes]} {
    time_routes
  } else {
    estimate_parasitics -placement
  }
}

# Least, mean and largest latency of a list of pins
proc spread {pins} {
  set least 1e9
  set most -1e9
  set total 0.0
  foreach pin $pins {
    set value [latency $pin]
    set least [expr {min($least, $value)}]
    set most [expr {max($most, $value)}]
    set total [expr {$total + $value}]
  }
  return [list $least [expr {$total / [llength $pins]}] $most]
}

# Delay cell for a shortfall (ps): a small buffer, a short delay cell or a long one
proc delay_cell {need} {
  if {$need > $::env(LONG_DELAY_NEED)} {
    return $::env(LONG_DELAY_CELL)
  } elseif {$need > $::env(SHORT_DELAY_NEED)} {
    return $::env(HANG_DELAY_CELL)
  }
  return $::env(FINE_DELAY_CELL)
}

# Put a chain of delay cells in front of load pins until their latency is within DELAY_TOLERANCE ps
# of a target
proc delay_to {loads target name} {
  set added 0
  while {1} {
    time_tree
    set now [latency [lindex $loads 0]]
    if {$now >= $target - $::env(DELAY_TOLERANCE) || $added >= 16} {
      return [list $added $now]
    }
    set cell [delay_cell [expr {$target - $now}]]
    lassign [pin_location [lindex $loads 0]] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    before_inserts
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_delay$added -net_name ${name}_delay${added}_net
    incr added
  }
}

# Trunk buffers and nets

# Tap cells of the row at a height (dbu), collected once for all trunk buffers
proc row_taps {y} {
  if {![info exists ::row_tap_table]} {
    set ::row_tap_table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        dict lappend ::row_tap_table [[$inst getBBox] yMin] $inst
      }
    }
  }
  if {[dict exists $::row_tap_table $y]} {
    return [dict get $::row_tap_table $y]
  }
  return {}
}

# Place a trunk buffer on the row and site nearest to a point (um), fixed against the legalizer
proc trunk_buffer {name x y {status FIRM}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  set width [$master getWidth]
  set height [$master getHeight]
  set best "NULL"
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] + $height / 2.0 - $y * $dbu)}]
    if {$distance < $best_distance && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no row for trunk buffer $name at ($x, $y) um"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set origin [expr {[$box xMin] + round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]

  # Step off a tap cell in the row, to the nearer side: the buffer is fixed, so the legalizer would
  # not move it (run T29: two trunk buffers over taps on run P21's partitions). A step of a few sites
  # changes the trunk's delay by far less than a picosecond.
  foreach tap [row_taps [$box yMin]] {
    set tap_box [$tap getBBox]
    if {[$tap_box xMax] <= $origin || [$tap_box xMin] >= $origin + $width} {
      continue
    }
    set right [expr {[$box xMin] + ceil(double([$tap_box xMax] - [$box xMin]) / $site) * $site}]
    set left [expr {[$box xMin] + floor(double([$tap_box xMin] - $width - [$box xMin]) / $site) * $site}]
    set origin [expr {$right - $origin < $origin - $left ? $right : $left}]
    puts [format "cts: trunk buffer %s moved off tap %s to x %.3f um" $name [$tap getName] [expr {$origin / double($dbu)}]]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {int($origin)}] [$box yMin]
  $inst setPlacementStatus $status
  return $inst
}

# The net that a trunk buffer drives, made on first use
proc trunk_net {name driver} {
  set output [$driver findITerm Y]
  if {[$output getNet] ne "NULL"} {
    return [$output getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc trunk_load {net inst} {
  [$inst findITerm A] connect $net
}

# Repeaters from one trunk buffer towards a point (um), none more than TRUNK_SEGMENT um apart, with
# the point itself left to the caller: returns the buffer that drives it
proc trunk_chain {name from x y {status FIRM}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$from getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set count [expr {int(ceil((abs($x - $x0) + abs($y - $y0)) / $::env(TRUNK_SEGMENT)))}]
  set driver $from
  for {set index 1} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [trunk_buffer ${name}_$index [expr {$x0 + ($x - $x0) * $fraction}] [expr {$y0 + ($y - $y0) * $fraction}] \
      $status]
    trunk_load [trunk_net ${name}_${index}_in $driver] $buffer
    set driver $buffer
  }
  return $driver
}

# Build the trunk once, in the tree stage, before the tree: a root buffer on the partitions' axis
# under the clock port, a launch buffer either side of the axis, one branch buffer over each pair of
# partitions and one leaf buffer over each partition's clock pin. The root's input and the partitions' pins are joined after
# the tree, so the tree builder neither sees the trunk nor buffers it again.
proc build_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Partition clock pins, west to east, and their axis
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rua_port"} {
      set box [[$inst findITerm core_clk] getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$inst getName]]
    }
  }
  set pins [lsort -real -index 0 $pins]
  if {[llength $pins] != 4} {
    error "cts: [llength $pins] partition clock pins, four expected"
  }
  lassign $pins pin0 pin1 pin2 pin3
  set axis [expr {([lindex $pin0 0] + [lindex $pin3 0]) / 2.0}]
  set inner_axis [expr {([lindex $pin1 0] + [lindex $pin2 0]) / 2.0}]
  # Allow one placement site, the finest step at which the trunk's buffers can stand: with run P21's
  # partitions the floorplan's snapping left the two axes 24 nm apart
  if {abs($axis - $inner_axis) > 0.054} {
    error [format "cts: the partitions' clock pins are not symmetric, axes %.3f and %.3f um" $axis $inner_axis]
  }
  set pin_y [lindex $pin0 1]
  set trunk_y [expr {$pin_y + $::env(TRUNK_RISE)}]
  set die [$block getDieArea]
  puts [format "cts: trunk axis at %.3f um, %.3f um from the die's center line, trunk at y %.3f um" $axis \
    [expr {$axis - ([$die xMin] + [$die xMax]) / 2.0 / $dbu}] $trunk_y]

  # Root on the axis under the north edge, and its net down the axis to the trunk's row, where the
  # tree's two taps and one launch buffer for each branch hang on it. The root stands on the axis
  # rather than under the port, so that the net reaches both launch buffers alike.
  set term [$block findBTerm core_clk]
  set box [$term getBBox]
  set root [trunk_buffer core_clk_trunk_root $axis [expr {[$box yMin] / double($dbu) - 2.0}]]
  set rise [trunk_chain core_clk_trunk_rise $root $axis $trunk_y]
  set center [trunk_net core_clk_trunk_center $rise]
  set tap_width [expr {[[[ord::get_db] findMaster $::env(TRUNK_BUFFER)] getWidth] / double($dbu)}]
  set tap [trunk_buffer core_clk_trunk_tap [expr {$axis + $tap_width / 2.0 + 0.5}] $trunk_y]
  trunk_load $center $tap
  set end_tap [trunk_buffer core_clk_trunk_end_tap [expr {$axis - $tap_width / 2.0 - 0.5}] $trunk_y]
  trunk_load $center $end_tap

  # Two branches, mirrored, each from its launch buffer to a buffer over the middle of its pair of
  # partitions, with a leaf buffer over each partition's pin. Each launch buffer stands
  # TRUNK_LAUNCH um from the axis, so that the center net stays short and every long run is on the
  # wide rule. With one center buffer driving both branches, its 310 um output net had to stay on the
  # default rule, and on run T25's routes it took 89 to 99 ps and stepped up to 48 um north of its row.
  set ends {}
  foreach side {west east} sign {-1 1} pair [list [list $pin0 $pin1] [list $pin2 $pin3]] {
    set launch [trunk_buffer core_clk_trunk_${side}_launch [expr {$axis + $sign * $::env(TRUNK_LAUNCH)}] $trunk_y]
    trunk_load $center $launch
    set branch_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
    set driver [trunk_chain core_clk_trunk_$side $launch $branch_x $trunk_y]
    set pair_in [trunk_net core_clk_trunk_${side}_pair_in $driver]
    set branch [trunk_buffer core_clk_trunk_${side}_pair $branch_x $trunk_y]
    trunk_load $pair_in $branch
    set branch_net [trunk_net core_clk_trunk_${side}_pair_out $branch]
    foreach pin $pair {
      lassign $pin x y name
      set leaf [trunk_buffer core_clk_trunk_leaf_$name $x $trunk_y]
      trunk_load $branch_net $leaf
      trunk_net core_clk_trunk_leaf_${name}_out $leaf
    }
    lappend ends "[lindex $pair 0 2] and [lindex $pair 1 2]"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match core_clk_trunk_* [$inst getName]]} {
      incr count
    }
  }
  puts "cts: trunk of $count buffers ($::env(TRUNK_BUFFER)) to [join $ends {, }]"
}

# Route the trunk under its wide rule, but for the center net, whose pins stand side by side with
# both taps on the trunk's row. Under the rule that net kept global route's overflow for 50 passes
# before the router dropped the rule on it alone (run T19's first try), and the center buffer's output
# net alone put 852 overflowed tracks in the three gcells round the center (run T24).
proc route_trunk {} {
  create_ndr -name core_clk_trunk -width $::env(TRUNK_NDR) -spacing $::env(TRUNK_NDR)
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match core_clk_trunk_* $name] && $name ne "core_clk_trunk_center"} {
      assign_ndr -ndr core_clk_trunk -net $name
      incr count
    }
  }
  puts "cts: $count trunk nets given the rule $::env(TRUNK_NDR), core_clk_trunk_center left on the default"
}

if {[[ord::get_db_block] findInst core_clk_trunk_root] eq "NULL"} {
  build_trunk
  route_trunk
}

# Nets of the top's tree reached from a net through buffers and inverters alone, so that a leaf
# moved onto one is never gated, the SRAMs' branch left out
proc free_tree_nets {net} {
  set nets [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      # The SRAMs' branch hangs on the tree's tap once the tree is built; a leaf never joins it
      if {[string match core_clk_sram_head* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Buffer that drives a list of load pins from their centroid, returning its input pin
proc drive_loads {loads cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads] / $dbu}]
  set y [expr {$sum_y / [llength $loads] / $dbu}]
  estimate_parasitics -placement
  set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  puts [format "cts: %s at (%.1f, %.1f) um drives %d pins" $name $x $y [llength $loads]]
  return [get_pins -of_objects $inst -filter "direction==input"]
}

# Leaf nets of the top's registers: net name, its driver's input pin and the mean latency of its
# registers
proc register_leaves {} {
  set total [dict create]
  set count [dict create]
  foreach pin [register_clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr count $net
    if {![dict exists $total $net]} {
      dict set total $net 0.0
    }
    dict set total $net [expr {[dict get $total $net] + [latency $pin]}]
  }
  set leaves {}
  dict for {net sum} $total {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] 0]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    lappend leaves [list $net $input [expr {$sum / [dict get $count $net]}]]
  }
  return $leaves
}

# Bring every leaf of the top's registers within LEAF_MARGIN ps of a target: a late leaf that is
# not behind a clock gate moves onto an earlier net of the free tree within LEAF_REACH um, and every
# short leaf then gets delay cells at its buffer's input, one a round
proc balance_leaves {target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin $::env(LEAF_MARGIN)

  # Move late leaves in passes, timing the tree again after each, since a move loads the net it
  # joins. A leaf joins a branch net only, never another leaf's net, and the wire to it counts at
  # LEAF_WIRE_DELAY ps a um. On the global routes no leaf moves: there the moves loaded the nets they
  # joined, and the top's registers ended at up to 801.9 ps (run T16, 68 moves in one pass) or with
  # their mean 63 ps after the target (run T17, 91 moves at most one a net a pass), where run T15,
  # which moved none, ended them at 487.0 to 564.5 ps.
  set moved 0
  set stuck 0
  set passes [expr {[grt::have_routes] ? 0 : 3}]
  # The free tree's nets, which only the moves read
  if {$passes} {
    set free [dict merge [free_tree_nets [[ord::get_db_block] findNet core_clk_tree_root]] \
      [free_tree_nets [[ord::get_db_block] findNet core_clk_end_root]]]
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    time_tree
    set leaves [register_leaves]
    set leaf_nets [dict create]
    foreach leaf $leaves {
      dict set leaf_nets [lindex $leaf 0] 1
    }
    set points {}
    dict for {name value} $free {
      if {[dict exists $leaf_nets $name]} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
      if {$driver eq ""} {
        continue
      }
      lassign [instance_location [get_cells -of_objects $driver]] x y
      lappend points [list $name [latency $driver] $x $y]
    }

    set moves 0
    set stuck 0
    foreach leaf $leaves {
      lassign $leaf net input mean
      if {$mean <= $target + $margin} {
        continue
      }
      if {![dict exists $free $net]} {
        incr stuck
        puts [format "cts: gated leaf %s ends at %.1f ps, left" $net $mean]
        continue
      }
      set stage [expr {$mean - [latency $input]}]
      lassign [instance_location [get_cells -of_objects $input]] x y
      set best ""
      set best_arrival -1e9
      foreach point $points {
        lassign $point name arrival px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        set reach [expr {$arrival + $distance * $::env(LEAF_WIRE_DELAY)}]
        if {$distance <= $::env(LEAF_REACH) && $reach + $stage + 20.0 <= $target && $reach > $best_arrival} {
          set best $name
          set best_arrival $reach
        }
      }
      if {$best eq ""} {
        incr stuck
        puts [format "cts: leaf %s ends at %.1f ps, with no earlier net within reach" $net $mean]
        continue
      }
      set old_net [get_nets -of_objects $input]
      disconnect_pin $old_net $input
      connect_pin $best $input
      incr moves
      puts [format "cts: leaf %s moved from %.1f ps onto %s, %.1f ps with its wire" $net $mean $best $best_arrival]
    }
    incr moved $moves
    if {$moves == 0} {
      break
    }
  }

  # Delay the short leaves, the moved ones among them
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    time_tree
    set short 0
    set leaves [register_leaves]
    before_inserts
    foreach leaf $leaves {
      lassign $leaf net input mean
      if {$mean >= $target - $margin} {
        continue
      }
      set cell [delay_cell [expr {$target - $mean}]]
      lassign [pin_location $input] x y
      set name [string map {/ _ [ _ ] _ \\ {}} $net]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins [list $input] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_leaf_delay$round -net_name ${name}_leaf_delay${round}_net
      incr short
      incr added
    }
    if {$short == 0} {
      break
    }
  }
  puts "cts: $moved late leaves moved, $stuck left late, $added delay cells on short leaves"
}

proc after_tree {} {
  set block [ord::get_db_block]

  # Join the trunk: the port drives its root, the tap drives the tree's roots, and each leaf drives its
  # partition's clock pin
  set port_net [get_nets [string map {\\ {}} [[[$block findBTerm core_clk] getNet] getName]]]
  set roots [get_pins -of_objects $port_net -filter "direction==input"]
  set tap_net [odb::dbNet_create $block core_clk_tree_root]
  [[$block findInst core_clk_trunk_tap] findITerm Y] connect $tap_net
  foreach pin $roots {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $tap_net
  }
  [[$block findInst core_clk_trunk_end_tap] findITerm Y] connect [odb::dbNet_create $block core_clk_end_root]
  [[$block findInst core_clk_trunk_root] findITerm A] connect [[$block findBTerm core_clk] getNet]
  # The detaching marked each partition and SRAM dont_touch again, which would keep hold repair off
  # its pins
  foreach name $::port_clock_pins {
    set instance [lindex [split $name /] 0]
    unset_dont_touch [get_cells $instance]
    [[$block findInst $instance] findITerm core_clk] connect [$block findNet core_clk_trunk_leaf_${instance}_out]
  }
  puts "cts: trunk joined, the tap drives [llength $roots] tree roots"

  # Keep repair off the trunk from here on; the final stage connects the supply pins of dont_touch
  # cells with the rest (flow/common/final.tcl)
  foreach inst [$block getInsts] {
    if {[string match core_clk_trunk_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match core_clk_trunk_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Latency of the partitions' pins and registers. The trunk is timed with its own wire, since the
  # placement estimate gives every clock net M5 at its default width, about three times the
  # resistance of the trunk's double-width M6 and M7 (global route's estimate counts the width).
  time_tree
  foreach name $::port_clock_pins {
    puts [format "cts: %s at %.1f ps on the M5 estimate" $name [latency [get_pins $name]]]
  }
  set_wire_rc -clock -resistance [lindex $::env(TRUNK_WIRE_RC) 0] -capacitance [lindex $::env(TRUNK_WIRE_RC) 1]
  estimate_parasitics -placement
  lassign [port_insertion] inside_least inside_mean inside_most
  set arrivals {}
  foreach name $::port_clock_pins {
    lappend arrivals [latency [get_pins $name]]
    puts [format "cts: %s at %.1f ps, its registers from %.1f to %.1f ps" $name [lindex $arrivals end] \
      [expr {[lindex $arrivals end] + $inside_least}] [expr {[lindex $arrivals end] + $inside_most}]]
  }
  set trunk_mean [expr {([tcl::mathop::+ {*}$arrivals]) / [llength $arrivals]}]
  puts [format "cts: trunk latency %.1f to %.1f ps at the partitions' pins" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
  set target [expr {$trunk_mean + $inside_mean}]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

  # Drive the tree's roots from one buffer, and delay its input until the top's registers end with
  # the partitions' registers. The delay cells then drive one buffer input alone, so each adds a
  # known delay.
  set head [drive_loads $roots $::env(TRUNK_BUFFER) core_clk_tree_head]
  time_tree
  lassign [spread [register_clock_pins]] least mean most
  puts [format "cts: the top's registers from %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $least $most $mean $target]
  if {$mean < $target - 8.0} {
    lassign [delay_to $head [expr {[latency $head] + $target - $mean}] core_clk_tree_head] added now
    puts [format "cts: %d delay cells ahead of the tree's head, now at %.1f ps" $added $now]
  }

  # Run a branch from the second tap to each end of the die, over the middle of each pair of
  # partitions, for the top's registers there that the tree builder reaches late. Its wire is an
  # ordinary clock net, estimated as the tree's is, and its own tap keeps its load off the tree.
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst core_clk_trunk_end_tap]
  foreach side {west east} {
    set pair [$block findInst core_clk_trunk_${side}_pair]
    set box [$pair getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + $::env(END_BRANCH_RISE)}]
    set driver [trunk_chain core_clk_end_$side $tap $x $y PLACED]
    set end [trunk_buffer core_clk_end_$side $x $y PLACED]
    trunk_load [trunk_net core_clk_end_${side}_in $driver] $end
    trunk_net core_clk_end_${side}_out $end
    puts [format "cts: end branch %s at (%.1f, %.1f) um" $side $x $y]
  }

  # Balance the leaves around the target
  balance_leaves $target
  time_tree
  lassign [spread [register_clock_pins]] least mean most
  puts [format "cts: the top's registers from %.1f to %.1f ps, mean %.1f ps" $least $most $mean]

  # SRAMs: a branch of their own from the tap, a buffer at each clock pin and one head at their
  # centroid, delayed to end SRAM_CLOCK_LEAD ps ahead of the top's registers' mean
  set srams [sram_clock_pins]
  set sram_inputs {}
  foreach pin $srams {
    set cell [get_cells -of_objects $pin]
    unset_dont_touch $cell
    connect_pin core_clk_tree_root $pin
    set dbu [$block getDbUnitsPerMicron]
    lassign [pin_location $pin] x y
    set name core_clk_[string map {/ _} [get_full_name $cell]]
    estimate_parasitics -placement
    set inst [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [get_nets -of_objects $pin] \
      -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    lappend sram_inputs [get_pins -of_objects $inst -filter "direction==input"]
  }
  set sram_head [drive_loads $sram_inputs $::env(TRUNK_BUFFER) core_clk_sram_head]
  time_tree
  lassign [spread $srams] sram_least sram_mean sram_most
  # The SRAMs lead the registers' mean, but never by so much that they open the window past SRAM_WINDOW
  set sram_target [expr {max($mean - $::env(SRAM_CLOCK_LEAD), $most - $::env(SRAM_WINDOW))}]
  if {$sram_most < $sram_target - 8.0} {
    lassign [delay_to $sram_head [expr {[latency $sram_head] + $sram_target - $sram_most}] core_clk_sram_head] added now
    puts [format "cts: %d delay cells ahead of the SRAMs' head" $added]
  }
  time_tree
  set sram_target [expr {max($sram_target, [lindex [spread $srams] 2])}]
  # Delay each SRAM's buffer, whose input is a light load for the delay cells, one cell a round
  for {set round 0} {$round < 6} {incr round} {
    time_tree
    set short 0
    foreach pin $srams input $sram_inputs {
      set need [expr {$sram_target - [latency $pin]}]
      if {$need <= $::env(DELAY_TOLERANCE)} {
        continue
      }
      set name core_clk_[string map {/ _} [get_full_name [get_cells -of_objects $pin]]]_delay$round
      lassign [pin_location $input] x y
      insert_buffer -buffer_cell [delay_cell $need] -net [get_nets -of_objects $input] -load_pins [list $input] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
      incr short
    }
    if {$short == 0} {
      break
    }
  }
  foreach pin $srams {
    puts [format "cts: %s at %.1f ps" [get_full_name $pin] [latency $pin]]
  }

  # Report every group, the partitions by the trunk's own wire
  time_tree
  puts [format "cts: window of the partitions' registers %.1f to %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$arrivals] + $inside_least}] [expr {[tcl::mathfunc::max {*}$arrivals] + $inside_most}]]
  lassign [spread [register_clock_pins]] least mean most
  puts [format "cts: window of the top's registers %.1f to %.1f ps, mean %.1f ps" $least $most $mean]
  lassign [spread $srams] least mean most
  puts [format "cts: window of the SRAMs %.1f to %.1f ps" $least $most]
  set select {}
  foreach pin [register_clock_pins] {
    if {[string match u_read_xbar/select_update_q* [get_full_name $pin]]} {
      lappend select $pin
    }
  }
  if {[llength $select]} {
    lassign [spread $select] least mean most
    puts [format "cts: window of the read crossbar's select registers %.1f to %.1f ps, mean %.1f ps" $least $most $mean]
  }
}

# Buffer long wires on the placement estimate, ahead of the tree stage's setup repair, so that global
# route's own repair finds few left (runs T10 and T11 spent over 45 minutes in its first pass); on the
# global routes, balance the clock again first (flow/rua_top/route_balance.tcl, read by that stage alone)
proc before_repair {} {
  if {![grt::have_routes]} {
    repair_design -slew_margin 25 -max_wire_length $::env(TREE_MAX_WIRE_LENGTH)
  } else {
    source flow/rua_top/route_balance.tcl
    balance_routed
  }
}
