# Top checks between stages

# Return the mean rising arrival at the register clock pins of one clock, blocks and macros aside
proc register_clock_mean {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeregfile_* $master] || $master eq "acq_accum"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}] [llength $arrivals]]
}

# Return the partition's clock insertion delays {min max} for a clock pin, from its slow view at
# the sharpest input slew
proc partition_insertion {library pin} {
  set file [open $library r]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin in $library"
  }
  set section [string range $text $start [expr {$start + 4000}]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $section -> value]} {
      error "clock: no $type for $pin in $library"
    }
    lappend delays $value
  }
  return $delays
}

# Report the clock arrival at every macro and partition clock pin against the mean of the spine's
# registers. A partition's registers see its pin arrival plus its own insertion delay.
proc report_macro_clocks {stage partition_library} {
  set file [open $::results/$stage.macro_clocks.txt w]
  puts $file [format "%-52s %9s %9s %9s" pin arrival insertion "to mean"]
  foreach clock {clk ring_clk} {
    lassign [register_clock_mean $clock] mean count
    puts $file [format "%-52s %9.1f" "$clock register mean ($count)" $mean]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "is_clock"] {
      if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set worst [expr {max($worst, abs($arrival - $mean))}]
      puts $file [format "%-52s %9.1f %9s %+9.1f" [get_full_name $pin] $arrival - [expr {$arrival - $mean}]]
    }
    flow_log [format "%s: register files within %.1f ps of the register mean %.1f ps" $clock $worst $mean]
    set worst 0.0
    foreach inst [macros_of acq_accum] {
      set pin [get_pins [$inst getName]/$clock]
      set arrival [get_property $pin arrival_max_rise]
      lassign [partition_insertion $partition_library $clock] early late
      set inside [expr {($early + $late) / 2}]
      set offset [expr {$arrival + $inside - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      puts $file [format "%-52s %9.1f %9.1f %+9.1f" [get_full_name $pin] $arrival $inside $offset]
    }
    flow_log [format "%s: partition registers within %.1f ps of the register mean" $clock $worst]
  }
  close $file
}

# Log the buffer tree behind an input port: buffers, levels and the largest fanout of its nets.
# Stop if a net of the tree drives more than the given number of loads.
proc check_buffer_tree {port_name most_loads} {
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set buffers 0
  set levels 0
  set widest 0
  set sinks 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  flow_log "$port_name: $buffers buffers in $levels levels, $sinks sinks, at most $widest loads a net"
  if {$widest > $most_loads} {
    error "$port_name: a net of its tree drives $widest loads, over $most_loads"
  }
}

# Return the number of violations in a detailed route report
proc count_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Return the scenes whose setup or hold slack is under its margin, with the slack
proc scenes_missing {setup_margin hold_margin} {
  set misses {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [worst_slack -scene $scene -max]
    set hold [worst_slack -scene $scene -min]
    if {$setup < $setup_margin} {
      lappend misses [format "%s setup %.1f ps" $scene $setup]
    }
    if {$hold < $hold_margin} {
      lappend misses [format "%s hold %.1f ps" $scene $hold]
    }
  }
  return $misses
}

# Summarize a global route congestion report: how many gcells it lists, how many of them are
# over capacity, and where the five worst lie
proc report_congestion {report} {
  set entries {}
  if {[file exists $report]} {
    set file [open $report r]
    set text [read $file]
    close $file
    foreach {match kind capacity usage excess box} [regexp -all -inline \
      {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)\s+bbox = ([^\n]*) on} $text] {
      lappend entries [list $excess $kind $capacity $usage $box]
    }
  }
  set entries [lsort -integer -decreasing -index 0 $entries]
  set over [llength [lsearch -all -inline -regexp $entries {^[1-9]}]]
  set file [open [file rootname $report].summary.txt w]
  puts $file "[llength $entries] hot gcells, $over over capacity"
  foreach entry [lrange $entries 0 4] {
    lassign $entry excess kind capacity usage box
    puts $file [format "%-10s capacity %3d usage %3d excess %3d at %s" $kind $capacity $usage $excess $box]
  }
  close $file
  flow_log "congestion: [llength $entries] hot gcells, $over over capacity"
  foreach entry [lrange $entries 0 2] {
    lassign $entry excess kind capacity usage box
    flow_log "congestion: $kind $usage of $capacity at $box"
  }
}

# Return each instance's master and place, by name
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Return the signal nets of every instance that is new, resized or moved since the given places
proc nets_changed_since {places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Write the rising clock arrival of every port register, at the slow corner (latest) and the fast
# one (earliest), for the clock tree check. Port registers are the spine's registers behind an
# input or ahead of an output, clock ports and the scan enable aside.
proc write_port_clocks {stage} {
  set inputs [get_ports -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|ring_clk|scan_en)$}]
  set outputs [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]
  set cells {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set cells [get_full_name [get_property $pin instance]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set cells [get_full_name [get_property $pin instance]] 1
    }
  }
  set file [open $::results/$stage.port_clocks.txt w]
  puts $file "# clock register_clock_pin latest_ps earliest_ps"
  set count 0
  foreach clock {clk ring_clk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
      set inst [get_property $pin instance]
      set master [get_property $inst ref_name]
      if {![dict exists $cells [get_full_name $inst]] || [string match fakeregfile_* $master] || $master eq "acq_accum"} {
        continue
      }
      puts $file [format "%s %s %.1f %.1f" $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      incr count
    }
  }
  close $file
  flow_log "$stage: clock arrivals of $count port registers written"
}
