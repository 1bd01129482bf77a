# Partition functional ECO (release 1.1) on release 1.0's final database
#
# The patch (from flow/eco/eco_cones.py) names the new cells and nets, the pins of the new
# cells, and the pins of the changed registers that move to new nets. This stage applies it,
# removes the gates that no longer drive anything, places the new cells with every start cell
# locked where it stands, repairs timing with new buffers and sizes alone, routes the touched
# nets again, fills the gaps that the new cells left, and saves the final database.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
foreach name {FLOW_START FLOW_ECO_PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "functional eco: $name is not set"
  }
}
set start $::env(FLOW_START)
read_db $start/final.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach library $fast_libraries {
  read_liberty $library
}
set block [ord::get_db_block]
set db [ord::get_db]

# Time the start on its own extraction, and report the hit compare paths
set ::clock_tree_built 1
read_modes $sdc $modes $slow_libraries $fast_libraries
read_spef $start/final.spef
reread_modes $sdc $modes
report_modes eco_start $modes
set start_setup 1e9
set start_hold 1e9
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set start_setup [expr {min($start_setup, [worst_slack -scene $scene -max])}]
  set start_hold [expr {min($start_hold, [worst_slack -scene $scene -min])}]
}
flow_log [format "eco: the start has %.1f ps of setup and %.1f ps of hold at worst" $start_setup $start_hold]
proc worst_slack_to {ends scene} {
  set worst 1e9
  foreach path [find_timing_paths -to $ends -scenes $scene -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set hit_ends [get_pins -hierarchical {g_bank*.u_bank.hit_full*/D g_bank*.u_bank.drop*/D}]
set hit_before [worst_slack_to $hit_ends func_slow]
report_checks -scenes func_slow -path_delay max -to $hit_ends -group_path_count 2 -fields {slew capacitance fanout} -digits 1 > $results/eco_hit_paths_before.txt
flow_log [format "eco: hit compare paths before the patch: setup %.1f ps" $hit_before]

# Start state: every cell's master and place, and the fillers
set start_places [cell_places]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match {DECAP*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]]} {
    if {[string match FILLER_* [$inst getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
}
flow_log "eco: [llength $fillers] fillers in the start"
remove_fillers
global_route -start_incremental

# Names without escapes, as the patch gives them
proc plain {name} {
  return [string map {\\ {}} $name]
}
set inst_of {}
foreach inst [$block getInsts] {
  dict set inst_of [plain [$inst getName]] $inst
}
set net_of {}
foreach net [$block getNets] {
  dict set net_of [plain [$net getName]] $net
}

# Apply the patch
set new_insts {}
set moved_points 0
set touched {}
set left_nets {}
set file [open $::env(FLOW_ECO_PATCH) r]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        error "functional eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      dict set inst_of $name $inst
      lappend new_insts $inst
    }
    net {
      set name [lindex $fields 1]
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set net_of $name $net
    }
    pin {
      lassign $fields - inst_name pin_name net_name
      set inst [dict get $inst_of $inst_name]
      set net [dict get $net_of $net_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "functional eco: $inst_name has no pin $pin_name"
      }
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    point {
      lassign $fields - inst_name pin_name net_name
      if {![dict exists $inst_of $inst_name]} {
        error "functional eco: no instance $inst_name in the start"
      }
      set inst [dict get $inst_of $inst_name]
      set iterm [$inst findITerm $pin_name]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL" && $old_net ne ""} {
        $iterm disconnect
        dict set left_nets [$old_net getName] $old_net
      }
      set net [dict get $net_of $net_name]
      $iterm connect $net
      dict set touched [$net getName] $net
      incr moved_points
    }
    default {
      error "functional eco: unread line in the patch: $line"
    }
  }
}
close $file
flow_log "eco: [llength $new_insts] cells added, $moved_points register pins moved to new nets"

# Sweep: remove every gate that drives nothing, from the nets that lost a load, until none is left
# Only combinational cells and buffers go; registers, clock gates, macros and tie cells stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept {}
set queue [dict keys $left_nets]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[has_loads $net]} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match {ICG*} [$master getName]] || [string match {TIE*} [$master getName]]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend queue $input
    }
  }
  if {![has_loads $net] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[dict exists $touched [$net getName]]} {
      dict unset touched [$net getName]
    }
    odb::dbNet_destroy $net
  }
}
# nets that lost a load but still have others keep their driver; their wires are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    dict unset touched $name
  } else {
    dict set touched $name $net
  }
}
flow_log "eco: [llength $swept] dead cells removed"
set out [open $results/eco_swept.txt w]
puts $out "# cells removed by the sweep: name master"
foreach item $swept {
  puts $out [join $item " "]
}
close $out

# Place the new cells at the weighted mean of the cells they connect to, in rounds, so that a new
# cell between new cells finds its neighbours' places. A net of n pins weighs 1/(n-1) for each
# neighbour, clock nets and nets of over 64 pins not at all, and a register goes by its inputs
# alone, since its output is buffered to its loads and its inputs carry the paths to meet.
proc place_at_neighbours {insts rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set places {}
    foreach inst $insts {
      set sequential [[$inst getMaster] isSequential]
      set weight_sum 0.0
      set x_sum 0.0
      set y_sum 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        if {$sequential && ![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {CLK GCLK} } {
          continue
        }
        set pins [$net getITerms]
        set count [llength $pins]
        if {$count < 2 || $count > 64} {
          continue
        }
        set weight [expr {1.0 / ($count - 1)}]
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$neighbour getLocation] x y
          set x_sum [expr {$x_sum + $weight * $x}]
          set y_sum [expr {$y_sum + $weight * $y}]
          set weight_sum [expr {$weight_sum + $weight}]
        }
      }
      if {$weight_sum > 0} {
        lappend places $inst [expr {int($x_sum / $weight_sum)}] [expr {int($y_sum / $weight_sum)}]
      }
    }
    foreach {inst x y} $places {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
place_at_neighbours $new_insts 8
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "functional eco: [$inst getName] has no placed neighbour"
  }
}

# Lock every start cell, legalize, and unlock
proc lock_start_cells {start_places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $start_places $name] ne $now} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set locked [lock_start_cells $start_places]
detailed_placement
unlock_cells $locked
global_connect

# Time the patched layout: the start's nets keep their extracted wires, and nets that are new or
# have new pins are estimated from the placement. Buffer the new nets against the slew and load
# limits first; the start's nets met them at sign-off.
set places_before_repair [cell_places]
repair_design
reread_modes $sdc $modes
report_modes eco_patch $modes
set hit_patch [worst_slack_to $hit_ends func_slow]
flow_log [format "eco: hit compare paths after the patch, wires of the new pins estimated: setup %.1f ps" $hit_patch]

# Repair by sizing and buffers, without moving a start cell
# The margins are those of release 1.0's timing ECO stage (15 ps setup, 8 ps hold), or the start's
# own worst slack where that is less, so that the repair mends what the patch cost and leaves
# the rest of the start as it is.
set setup_margin [expr {min(15.0, $start_setup)}]
set hold_margin [expr {min(8.0, $start_hold)}]
flow_log [format "eco: repair margins %.1f ps setup, %.1f ps hold" $setup_margin $hold_margin]
# Each repair runs only where its check misses, and hold repair pads no end that meets its margin.
set misses [scenes_missing $setup_margin $hold_margin]
if {[llength $misses]} {
  flow_log "eco: repairing [join $misses {, }]"
}
if {[lsearch -glob $misses "* setup *"] >= 0} {
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} -skip_placing_again
}
if {[lsearch -glob [scenes_missing $setup_margin $hold_margin] "* hold *"] >= 0} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}
if {![llength $misses]} {
  flow_log [format "eco: every scene meets setup by %.1f ps and hold by %.1f ps" $setup_margin $hold_margin]
}
# resized cells and new cells may move, the rest stay
set locked [lock_start_cells $start_places]
detailed_placement
unlock_cells $locked
global_connect

# Route the changed nets on the grid: those of the patch and the sweep, and those of each cell that
# is new, resized or moved since
foreach net [nets_changed_since $places_before_repair] {
  dict set touched [$net getName] $net
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/eco.congestion.rpt

# Put back each start filler that the new cells leave free, and fill the rest of the gaps
proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
set grid 2700
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [expr {[$box yMin] / $grid}]
  dict lappend occupied $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set boxes {}
  foreach key [list [expr {$y / $grid - 1}] [expr {$y / $grid}] [expr {$y / $grid + 1}]] {
    if {[dict exists $occupied $key]} {
      lappend boxes {*}[dict get $occupied $key]
    }
  }
  if {[overlaps_any $x $y $x1 $y1 $boxes]} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
flow_log "eco: $restored start fillers put back, [llength $dropped] left out where new cells stand"
filler_placement -prefix ECO_FILLER_ {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
global_connect
check_placement
check_rows_filled

# Route in detail
flow_log "eco: [dict size $touched] nets routed again"
detailed_route -output_drc $results/eco.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M5 \
  -droute_end_iter 64 -verbose 1
set violations [count_route_violations $results/eco.drc.rpt]
flow_log "eco detailed route: $violations violations"

# Record what changed against the start
set added 0
set moved {}
set resized {}
set now [cell_places]
foreach {name place} $now {
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  set was [dict get $start_places $name]
  if {[lrange $was 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
  if {[lindex $was 0] ne [lindex $place 0]} {
    lappend resized $name
  }
}
set removed {}
foreach name [dict keys $start_places] {
  if {![dict exists $now $name]} {
    lappend removed $name
  }
}
set out [open $results/eco_changes.txt w]
puts $out "added $added"
puts $out "removed [llength $removed]"
puts $out "moved [llength $moved]"
puts $out "resized [llength $resized]"
puts $out "rerouted [dict size $touched]"
foreach name $removed {
  puts $out "removed_cell $name"
}
foreach name $moved {
  puts $out "moved_cell $name"
}
foreach name $resized {
  puts $out "resized_cell $name"
}
close $out
flow_log "eco: $added cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
save_stage final

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
reread_modes $sdc $modes
report_modes final $modes
set hit_after [worst_slack_to $hit_ends func_slow]
report_checks -scenes func_slow -path_delay max -to $hit_ends -group_path_count 2 -fields {slew capacitance fanout} -digits 1 > $results/eco_hit_paths_after.txt
flow_log [format "eco: hit compare paths: setup %.1f ps before, %.1f ps after" $hit_before $hit_after]
write_port_clocks final
if {$violations > 0} {
  error "functional eco: $violations detailed route violations are left"
}
set moved_unsized [lmap name $moved {expr {$name in $resized ? [continue] : $name}}]
if {[llength $moved_unsized]} {
  error "functional eco: [llength $moved_unsized] start cells moved that were not resized"
}
