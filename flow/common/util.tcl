# Shared flow procedures

proc flow_log {text} {
  puts "flow: $text"
}

# Run the tool's own hook of this name, where the hook file defines one
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  if {![info exists ::hooks_read]} {
    source $::env(FLOW_HOOKS)
    set ::hooks_read 1
  }
  if {[llength [info procs ::hook_$name]]} {
    flow_log "hook $name"
    ::hook_$name
  }
}

# Round a length in microns to a multiple of a step
proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# Round a length in microns down to a multiple of a step
proc snap_down {value step} {
  return [expr {floor(double($value) / $step + 1e-9) * $step}]
}

# Write the database and a DEF of a finished stage
proc save_stage {name} {
  flow_log "saving $name"
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# Return the instances of block masters whose names match a pattern, in natural order of names
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Return the ports whose names match a pattern
proc ports_of {pattern} {
  return [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
}

# Count the cells of each threshold, and stop the stage if SLVT passes the specification's 28%
proc check_thresholds {stage} {
  set counts [dict create L 0 R 0 SL 0]
  set spares [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr spares $tag
    } else {
      dict incr counts $tag
      incr total
    }
  }

  # Give the spares apart from the design's cells
  set file [open $::results/$stage.thresholds.txt w]
  dict for {tag count} $counts {
    set line [format "%-3s %7d cells %6.2f%%   spares %4d" $tag $count [expr {100.0 * $count / max(1, $total)}] [dict get $spares $tag]]
    flow_log "threshold $line"
    puts $file $line
  }
  close $file
  if {[dict get $counts SL] > 0.28 * $total} {
    error "$stage: SLVT cells are over 28% of $total"
  }
}

# Place a signal pin as one shape on a layer, in database units
proc place_pin_shape {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
