# Partition checks between stages

# Log the buffer tree behind an input port: buffers, levels and the largest fanout of its nets.
# Stop if a net of the tree drives more than the given number of loads.
proc check_buffer_tree {port_name most_loads} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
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
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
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

# Report the rising clock arrival at the clock pins of one macro master against the mean of the
# registers, so that a macro left on a tree of its own shows
proc report_macro_clocks {stage master} {
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    if {[get_property [get_property $pin instance] ref_name] ne $master} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / max(1, [llength $registers])}]
  set file [open $::results/$stage.macro_clocks.txt w]
  puts $file [format "%-48s %9s %9s" pin arrival "to mean"]
  puts $file [format "%-48s %9.1f" "register mean ([llength $registers])" $mean]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set worst [expr {max($worst, abs($arrival - $mean))}]
    puts $file [format "%-48s %9.1f %+9.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }
  close $file
  flow_log [format "%s clock pins within %.1f ps of the register mean %.1f ps" $master $worst $mean]
}

# Stop if any row has a gap of a site or more that no cell, tap, fill or macro covers
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site [[[lindex $rows 0] getSite] getWidth]
  set height [[[lindex $rows 0] getSite] getHeight]
  set covered {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend covered $y [list [$box xMin] [$box xMax]]
    }
  }
  set open_rows 0
  set open_sites 0
  foreach row $rows {
    set box [$row getBBox]
    set x [$box xMin]
    set spans {}
    if {[dict exists $covered [$box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $covered [$box yMin]]]
    }
    set gap 0
    foreach span $spans {
      lassign $span left right
      if {$right <= $x || $left >= [$box xMax]} {
        continue
      }
      if {$left > $x} {
        incr gap [expr {$left - $x}]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      incr gap [expr {[$box xMax] - $x}]
    }
    if {$gap >= $site} {
      incr open_rows
      incr open_sites [expr {$gap / $site}]
    }
  }
  flow_log "fill: [llength $rows] rows, $open_rows with gaps, $open_sites open sites"
  if {$open_rows} {
    error "fill: $open_rows rows are not filled"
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
# one (earliest), for the clock tree check. Port registers are those behind an input or ahead of
# an output, clock ports and the scan enable aside.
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
      if {![dict exists $cells [get_full_name $inst]] || [string match fakeregfile_* [get_property $inst ref_name]]} {
        continue
      }
      puts $file [format "%s %s %.1f %.1f" $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      incr count
    }
  }
  close $file
  flow_log "$stage: clock arrivals of $count port registers written"
}
