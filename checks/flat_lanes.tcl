# Lanes of the flat hierarchy

# Index the registers and their clock pins
set lane_registers [dict create]
foreach instance [all_registers -cells] {
  dict set lane_registers [get_full_name $instance] 1
}
set lane_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set lane_clock_pins [get_full_name $pin] 1
}
set lane_top [sta::top_instance]

# Leaf pins on the flat net of a pin, loads or drivers
proc lane_leaf_pins {pin kind} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_leaf] && [$other is_$kind]} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc lane_instance_pins {instance kind} {
  set found {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_$kind] && ![$pin is_pwr_gnd]} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

# Follow a pin through buffers and inverters to a register, forward to its input or back to
# its output, as the partition's own lane check does
proc lane_follow {start direction} {
  set pin $start
  set path {}
  set name [get_full_name $start]
  while {[llength $path] < 16} {
    if {$direction eq "forward"} {
      set next [lane_leaf_pins $pin load]
      if {[llength $next] != 1} {
        error "$name fans out to [llength $next] pins ahead of its capture flop"
      }
    } else {
      set next [lane_leaf_pins $pin driver]
      if {[llength $next] != 1} {
        error "$name has [llength $next] drivers"
      }
    }
    set next [lindex $next 0]
    set instance [$next instance]
    if {[dict exists $::lane_registers [get_full_name $instance]]} {
      return [list $next $path]
    }
    set cell [get_property $instance ref_name]
    if {![regexp $::lanes(pass_through) $cell]} {
      error "$name passes through logic ($cell [get_full_name $instance])"
    }
    lappend path $instance
    set pins [lane_instance_pins $instance [expr {$direction eq "forward" ? "driver" : "load"}]]
    set pin [lindex $pins 0]
  }
  error "$name reaches no flop within 16 cells"
}

# Register clock pins on the net of a register's clock pin
proc lane_clock_fanout {instance} {
  foreach pin [lane_instance_pins $instance load] {
    if {[dict exists $::lane_clock_pins [get_full_name $pin]]} {
      set count 1
      foreach other [lane_leaf_pins $pin load] {
        if {[dict exists $::lane_clock_pins [get_full_name $other]]} {
          incr count
        }
      }
      return [list $pin $count]
    }
  }
  error "[get_full_name $instance] has no clock pin"
}

proc lane_arrivals {pin} {
  set values {}
  foreach key {min_rise min_fall max_rise max_fall} {
    lappend values [get_property $pin arrival_$key]
  }
  return $values
}

# Parent of a leaf instance, empty for the top
proc lane_level {instance} {
  set parent [$instance parent]
  if {$parent eq $::lane_top} {
    return ""
  }
  return [get_full_name $parent]
}

proc lane_buffers {path} {
  set top 0
  foreach instance $path {
    if {[lane_level $instance] eq ""} {
      incr top
    }
  }
  return [list $top [expr {[llength $path] - $top}]]
}

# One bit's register, its pin, its level, the buffers on the way, its clock fanout and the arrivals
proc lane_bit {kind lane bit} {
  set port [get_ports -quiet "$lane\[$bit\]"]
  if {$port eq ""} {
    error "no port $lane\[$bit\]"
  }
  set start [sta::get_port_pin $port]
  lassign [lane_follow $start [expr {$kind eq "rx" ? "forward" : "backward"}]] register_pin path
  set register [$register_pin instance]
  lassign [lane_clock_fanout $register] clock_pin fanout
  set fields [list $kind $lane $bit [get_full_name $register] [get_property $register ref_name] \
    [get_name [$register_pin port]] [lane_level $register] {*}[lane_buffers $path] $fanout]
  if {$kind eq "rx"} {
    lappend fields {*}[lane_arrivals $register_pin] {*}[lane_arrivals $clock_pin]
  } else {
    lappend fields {*}[lane_arrivals $start]
  }
  return $fields
}

# Write a row for each bit and each forwarded clock, and an error row for what cannot be followed
set lane_rows [open $lanes(rows) w]
foreach lane $lanes(rx) {
  for {set bit 0} {$bit < $lanes(bits)} {incr bit} {
    if {[catch {lane_bit rx $lane $bit} fields]} {
      set fields [list error $lane $fields]
    }
    puts $lane_rows [join $fields \t]
  }
}
foreach lane $lanes(tx) {
  for {set bit 0} {$bit < $lanes(bits)} {incr bit} {
    if {[catch {lane_bit tx $lane $bit} fields]} {
      set fields [list error $lane $fields]
    }
    puts $lane_rows [join $fields \t]
  }
}
foreach clock $lanes(tx_clocks) {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    puts $lane_rows [join [list error $clock "no port $clock"] \t]
  } else {
    puts $lane_rows [join [list clock $clock {*}[lane_arrivals [sta::get_port_pin $port]]] \t]
  }
}
close $lane_rows
puts "LANES done"
