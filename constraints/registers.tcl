# Register queries for the constraints

# Return the registers whose data pins the given pins or ports reach
proc registers_behind {from} {
  set ends [get_fanout -from $from -endpoints_only]
  if {![llength $ends]} {
    return {}
  }
  return [get_cells -of_objects $ends]
}

# Return the registers that drive the data pins of the given registers
proc registers_ahead {registers} {
  set data [get_pins -quiet -of_objects $registers -filter "direction == input"]
  set starts [get_fanin -to $data -startpoints_only]
  set found {}
  foreach start $starts {
    if {![get_property $start is_port]} {
      lappend found [get_cells -of_objects $start]
    }
  }
  return $found
}

# Return the registers named like a pattern among those ahead of the given pins
proc registers_ahead_named {pins pattern} {
  if {![llength $pins]} {
    return {}
  }
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only] {
    if {![get_property $start is_port]} {
      set register [get_cells -of_objects $start]
      if {[string match $pattern [get_full_name $register]]} {
        lappend found $register
      }
    }
  }
  return $found
}

# Return the registers named like a pattern among those behind the given registers
proc registers_behind_named {registers pattern} {
  if {![llength $registers]} {
    return {}
  }
  set found {}
  foreach register [registers_behind [get_pins -of_objects $registers -filter "direction == output"]] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

# Set a register's output to the value it stores; an inverted output (QN) takes the complement.
proc set_register_case {registers value} {
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      if {[string match *QN [get_full_name $pin]]} {
        set_case_analysis [expr {1 - $value}] $pin
      } else {
        set_case_analysis $value $pin
      }
    }
  }
}

# Return the clock of the registers that a port reads or writes, or the default where there are
# none or several
proc port_clock {port default} {
  if {[get_property $port direction] eq "input"} {
    set registers [registers_behind $port]
  } else {
    set registers {}
    foreach start [get_fanin -to $port -startpoints_only] {
      if {![get_property $start is_port]} {
        lappend registers [get_cells -of_objects $start]
      }
    }
  }
  set clocks {}
  foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock"] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 1} {
    return [lindex $clocks 0]
  }
  return $default
}
