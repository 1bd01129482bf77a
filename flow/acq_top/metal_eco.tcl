# Top metal-only ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set start $::env(FLOW_START)
read_db $start/final.odb
set block [ord::get_db_block]
foreach library $fast_libraries {
  read_liberty $library
}

# Read the edit
set edit {}
set file [open $::env(FLOW_ECO_EDIT) r]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend edit $line
  }
}
close $file
set points {}
set new_nets {}
set start_nets {}
foreach line $edit {
  switch [lindex $line 0] {
    point {
      lappend points "[lindex $line 1]/[lindex $line 2]"
    }
    net {
      lappend new_nets [lindex $line 1]
    }
    connect - tie {
      lappend start_nets [lindex $line 3]
    }
  }
}
set joined {}
foreach net [lsort -unique $start_nets] {
  if {$net ni $new_nets} {
    lappend joined $net
  }
}
set start_nets $joined

# Report the slack at each changed point in every mode, setup at the slow corner and hold at the
# fast one
proc report_points {stage points} {
  set file [open $::results/metal_eco.$stage.points.txt w]
  foreach point $points {
    set pin [get_pins [string map {[ \\[ ] \\]} $point]]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      set kind [expr {[string match *_slow $scene] ? "max" : "min"}]
      set slack [get_property [lindex [find_timing_paths -to $pin -scenes $scene -path_delay $kind] 0] slack]
      set line [format "%-48s %-10s %s %8.1f ps" $point $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
      puts $file $line
      flow_log "eco $stage: $line"
    }
    report_checks -to $pin -scenes func_slow -path_delay max -fields {slew capacitance fanout} -digits 1 >> $::results/metal_eco.$stage.paths.txt
    report_checks -to $pin -scenes func_fast -path_delay min -fields {slew capacitance fanout} -digits 1 >> $::results/metal_eco.$stage.paths.txt
  }
  close $file
}

# Report the worst slack through each start net that the change joins, since its new loads and
# wire slow every path that it carries
proc report_nets {stage nets} {
  set file [open $::results/metal_eco.$stage.nets_slack.txt w]
  foreach name $nets {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
      continue
    }
    foreach scene {func_slow func_fast} {
      set kind [expr {$scene eq "func_slow" ? "max" : "min"}]
      set path [lindex [find_timing_paths -through $net -scenes $scene -path_delay $kind] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      set line [format "%-32s %-10s %s %8s ps" $name $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
      puts $file $line
      flow_log "eco $stage: through $line"
    }
  }
  close $file
}

# Time the points on the start's extraction
set ::clock_tree_built 1
read_modes $sdc $modes $slow_libraries $fast_libraries
read_spef $start/final.spef
reread_modes $sdc $modes
report_points before $points
report_nets before $start_nets

# Make the new nets
set changed {}
set lifted {}
foreach line $edit {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set changed $name 1
  }
}

# Move a pin to a net, lifting the dont_touch of a tie net that it leaves or joins
proc move_pin {inst_name pin_name net_name} {
  upvar changed changed lifted lifted
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no cell $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set lifted [$old getName] 1
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set lifted $net_name 1
  }
  $iterm connect $net
  dict set changed $net_name 1
}

# Take the spares, join the points and tie the gates that the change leaves without loads
set used {}
foreach line $edit {
  lassign $line kind first second third
  switch $kind {
    net {}
    use {
      set inst [$block findInst $first]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $second} {
        error "eco: no spare $first of $second"
      }
      $inst setDoNotTouch 0
      lappend used $first
    }
    connect - point - tie {
      move_pin $first $second $third
    }
    drop {
      set net [$block findNet $first]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      dict unset changed $first
      odb::dbNet_destroy $net
    }
    default {
      error "eco: unread edit line: $line"
    }
  }
}
flow_log "eco: [llength $used] spares taken, [dict size $changed] nets to route, [dict size $lifted] tie nets lifted"

# Free the wires of the changed nets
set before 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set before [expr {$before + [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    odb::dbWire_destroy $wire
  }
}

# Hold every other wire
# The router moves neighbouring wires of the nets that it routes, so each other routed net becomes
# a special net for the routing, with its shapes as special wires. Its own wire is kept aside and
# put back afterwards, so that its layers stay as they were.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  set length [$wire getLength]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire $length]
}
flow_log "eco: [llength $held] nets held"

# Route the changed nets on the lowest layers that serve
# M1 holds the pins, and the route climbs no higher than it must.
set eco_top_layer [expr {[info exists ::env(FLOW_ECO_TOP_LAYER)] && $::env(FLOW_ECO_TOP_LAYER) ne "" ? $::env(FLOW_ECO_TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$eco_top_layer -clock M2-$eco_top_layer
global_route -congestion_report_file $results/metal_eco.congestion.rpt -verbose
detailed_route -output_drc $results/metal_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $eco_top_layer \
  -droute_end_iter 64 -verbose 1
set violations [count_route_violations $results/metal_eco.drc.rpt]
flow_log "eco detailed route: $violations violations"

# Put the held wires back, and see that each net has its own wire again
set differing 0
foreach item $held {
  lassign $item net wire swire length
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != $length || [llength [$net getSWires]]} {
    incr differing
  }
}
flow_log "eco: [llength $held] held nets have their wires back, $differing differ"
if {$differing} {
  error "eco: $differing held nets did not get their own wires back"
}

# Set dont_touch again on the tie nets, which still tie free spares
foreach name [dict keys $lifted] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Report the wires of the changed nets
set file [open $results/metal_eco.nets.txt w]
set total 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set layers {}
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        dict set layers [$via getName] 1
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  set total [expr {$total + $length}]
  puts $file [format "%-40s %8.2f um  %s" $name $length [lsort [dict keys $layers]]]
}
puts $file [format "total %.2f um on %d nets, %.2f um before, %+.2f um added" $total [dict size $changed] $before [expr {$total - $before}]]
close $file
flow_log [format "eco: %d nets routed, %.2f um of wire against %.2f um before (%+.2f um)" [dict size $changed] $total $before [expr {$total - $before}]]
save_stage final

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
reread_modes $sdc $modes
report_modes final $modes
report_points after $points
report_nets after $start_nets
write_port_clocks final
foreach mode $modes {
  write_sdc -mode $mode $results/final_$mode.sdc
}
file copy -force $start/power_sources.toml $results/power_sources.toml
if {$violations > 0} {
  error "eco: $violations detailed route violations are left"
}
