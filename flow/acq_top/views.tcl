# Top views for the chip, from the final layout

source [file join [file dirname [info script]] setup.tcl]
if {![info exists view_mode]} {
  set view_mode func
} elseif {$view_mode ni $modes} {
  error "views: unknown mode $view_mode"
}
set view [expr {$view_mode eq "func" ? "${level}_$corner" : "${level}_${view_mode}_$corner"}]
set once [expr {$view_mode eq "func" && $corner eq "slow"}]
read_db $results/final.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
set views $results/views
file mkdir $views

# Time the session's mode at its corner on extracted wires
# The port drivers are left out, because the chip counts its own. A test mode is timed on the
# partition's views of that mode. Every session extracts its own wires, since a view timed on the
# functional session's SPEF alone differed in the last digit of some capacitances and delays. The
# hand-off SPEF is the functional session's.
set ::env(SDC_PORT_DRIVERS) 0
set ::clock_tree_built 1
set ::SIGNOFF_MODE $view_mode
read_sdc $sdc
set spef [expr {$view_mode eq "func" ? "$views/${level}_$corner.spef" : "$results/views_${view_mode}_$corner.spef"}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
if {$view_mode ne "func"} {
  file delete $spef
}
report_checks -path_delay min_max -format end -group_path_count 5 > $views/$view.paths.txt
flow_log [format "views of %s at %s: setup %.1f ps, hold %.1f ps" $view_mode $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view of the mode and corner, and the LEF and netlist once
write_timing_model -library_name $view -cell_name $level $views/$view.lib
if {$once} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $views/$level.v
}
flow_log "views of $view_mode written at the $corner corner"

# Take the supply pin layer out of the LEF's obstruction
# The abstract blocks every layer in use over the whole die, which covers the M9 straps that are
# the supply pins, so a router or bump planner may find them unreachable. The M9 obstruction is
# dropped, once no wire, cell or block other than the supply straps is found on M9.
if {$once} {
  set block [ord::get_db_block]
  set pin_layer M9
  set pin_level [[[ord::get_db_tech] findLayer $pin_layer] getRoutingLevel]
  set others {}

  # Look for signal wires on or above the pin layer
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= $pin_level} {
        lappend others [$net getName]
        break
      }
    }
  }

  # Look for other special wires, and cell or block shapes, on the pin layer
  foreach net [$block getNets] {
    if {[$net getName] in {VDD VSS}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer} {
          lappend others [$net getName]
        }
      }
    }
  }
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set boxes [$master getObstructions]
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
      }
    }
    foreach box $boxes {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer} {
        lappend others [$master getName]
      }
    }
  }
  set others [lsort -unique $others]
  if {[llength $others]} {
    error "views: $pin_layer also carries [llength $others] nets or cells, [join [lrange $others 0 4] {, }] first"
  }

  # Rewrite the LEF without the pin layer's obstruction
  set file [open $views/$level.lef r]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set obstruction 0
  set skipping 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set skipping 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set skipping [expr {$name eq $pin_layer}]
      incr dropped $skipping
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  if {$dropped != 1} {
    error "views: $dropped $pin_layer obstructions in $views/$level.lef, where one was expected"
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  flow_log "views: $pin_layer obstruction left out of the LEF, since the layer holds the supply pins alone"
}

# Write the constraints of every mode, port drivers included
if {$once} {
  set ::env(SDC_PORT_DRIVERS) 1
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode handoff_$mode $sdc
    write_sdc -mode handoff_$mode $views/${level}_$mode.sdc
  }
  unset ::SIGNOFF_MODE
  flow_log "constraints of [join $modes {, }] written"
}
