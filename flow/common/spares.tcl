# Spare cells

# Cells of an island, in the order in which they are taken. An island of n cells takes the first n;
# flops are scan flops, so that stitching puts them on a chain of their clock. Each flop comes with
# an AO22, which holds it when it is taken into use as a register with an enable.
set spare_kinds {
  NAND2x1 NOR2x1 INVx1 SDFHx1 AO22x1 AND2x2 OR2x2 AOI21x1 OAI21x1 INVx1 NAND2x1 SDFHx1
  AO22x1 NOR2x1 XNOR2x1 BUFx2 NAND3x1 AOI22x1 NOR3x1 OAI22x1 SDFHx1
}
set spare_threshold R
set spare_tie_loads 12

# Return the standard cells of the block, without taps and fillers, and without spares
proc spare_design_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Return the centre of an instance in microns
proc spare_centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place cells side by side on the rows nearest a point, on sites that no fixed cell or blockage
# holds, and make them firm, so that placement and legalization move the design's cells around
# them and the island stays together
proc spare_pack {insts centre_x centre_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half_width [expr {round(4.0 * $dbu)}]
  set x0 [expr {round($centre_x * $dbu) - $half_width}]
  set x1 [expr {round($centre_x * $dbu) + $half_width}]

  # Find what holds sites near the point
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} && ![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 - $half_width && [$box xMin] < $x1 + $half_width} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Take the rows in order of distance from the point
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1} {
      continue
    }
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y * $dbu)}] $row]
  }
  set rows [lmap pair [lsort -real -index 0 $rows] {lindex $pair 1}]

  set queue $insts
  foreach row $rows {
    if {$queue eq {}} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_top [$box yMax]
    set row_end [$box xMax]
    set x [expr {$row_x + max(0, int(ceil(double($x0 - $row_x) / $site))) * $site}]
    while {$queue ne {} && $x < $x1} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $row_end} {
        break
      }
      set clash ""
      foreach area $taken {
        lassign $area left bottom right top
        if {$left < $x + $width && $right > $x && $bottom < $row_top && $top > $row_y} {
          set clash $right
          break
        }
      }
      if {$clash ne ""} {
        set x [expr {$row_x + int(ceil(double($clash - $row_x) / $site)) * $site}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend taken [list $x $row_y [expr {$x + $width}] $row_top]
      set queue [lrange $queue 1 end]
      set x [expr {$x + $width}]
    }
  }
  if {$queue ne {}} {
    error "spares: no room for [llength $queue] cells near ($centre_x, $centre_y)"
  }
}

# Sow the spare islands: place them from the placed cells, fill each with its share of the level's
# spare count, tie every input low, and keep the gates and ties from the repair steps. An island
# with no flop within reach clocks its flops from the default clock. Where every_clock lists
# clocks, each island's flops take them in turn, wherever the registers stand.
proc sow_spares {enable_port default_clock reach share {every_clock {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [spare_design_cells]

  # Write the core, the macros and the cells for the island placer
  set core [$block getCoreArea]
  set file [open $::results/spare_cells.txt w]
  puts $file [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $file [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  foreach inst $cells {
    puts $file [format "cell %.3f %.3f" {*}[spare_centre $inst $dbu]]
  }
  close $file

  # Place the islands where a row can take the widest spare cell between the taps at its ends
  set min_width [expr {2 * [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]}]
  set widest 0
  foreach kind $::spare_kinds {
    set widest [expr {max($widest, [[$db findMaster ${kind}_ASAP7_75t_$::spare_threshold] getWidth])}]
  }
  set min_width [expr {($min_width + $widest) / double($dbu)}]
  if {[catch {exec python3 $::flow_dir/common/spare_islands.py --cells $::results/spare_cells.txt --reach $reach \
      --min-width $min_width --output $::results/spare_islands.txt 2>@1} output]} {
    error "spares: island placer failed: $output"
  }
  flow_log "spares: [lindex [split [string trim $output] \n] end]"
  set islands {}
  set file [open $::results/spare_islands.txt]
  while {[gets $file line] >= 0} {
    lappend islands $line
  }
  close $file

  # Find the clock port and the unit of every design cell near each island
  set flops {}
  set clock_of {}
  foreach inst $cells {
    set clock_pin [$inst findITerm CLK]
    if {![string match SDFH* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $clock_of $net]} {
      dict set clock_of $net [clock_source $net]
    }
    lappend flops [concat [spare_centre $inst $dbu] [dict get $clock_of $net]]
  }

  # Share the count among the islands
  set count [expr {max([llength $::spare_kinds] / 2, round($share * [llength $cells] / [llength $islands]))}]
  set enable [[$block findBTerm $enable_port] getNet]
  set low [$db findMaster TIELOx1_ASAP7_75t_$::spare_threshold]
  set report {}
  set gates {}
  set ties {}
  set tie_nets {}
  set number 0
  foreach island $islands {
    lassign $island island_x island_y
    set prefix [format "spare_i%02d" $number]

    # Take the clocks of the flops near the island, the most common first
    # The registers move after this first placement, so the island looks half as far again as its
    # reach, and a clock whose registers end up at its edge still finds a spare flop here.
    set clocks {}
    foreach flop $flops {
      lassign $flop x y clock
      if {hypot($x - $island_x, $y - $island_y) <= 1.5 * $reach} {
        dict incr clocks $clock
      }
    }
    set clocks [lmap pair [lsort -integer -decreasing -index 1 [lmap {clock n} $clocks {list $clock $n}]] {lindex $pair 0}]
    if {$clocks eq {}} {
      set clocks [list $default_clock]
    }
    if {[llength $every_clock]} {
      set clocks $every_clock
    }

    # Make the island's cells in a block of four columns around its centre
    set made {}
    set flop_count 0
    for {set index 0} {$index < $count} {incr index} {
      set kind [lindex $::spare_kinds [expr {$index % [llength $::spare_kinds]}]]
      set master [$db findMaster ${kind}_ASAP7_75t_$::spare_threshold]
      if {[string match SDFH* $kind]} {
        set name ${prefix}_f$flop_count
      } else {
        set name [format "%s_g%02d" $prefix $index]
      }
      set inst [odb::dbInst_create $block $master $name]
      if {[string match SDFH* $kind]} {
        set clock [lindex $clocks [expr {$flop_count % [llength $clocks]}]]
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $enable
        incr flop_count
      } else {
        lappend gates $name
      }
      lappend made $inst
    }

    # Tie the inputs low, a tie cell for every few inputs
    set inputs {}
    foreach inst $made {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
          lappend inputs $iterm
        }
      }
    }
    set tie_count [expr {int(ceil([llength $inputs] / double($::spare_tie_loads)))}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      set inst [odb::dbInst_create $block $low ${prefix}_tie_lo$tie]
      lappend made $inst
      set net [odb::dbNet_create $block ${prefix}_low$tie]
      [$inst findITerm L] connect $net
      lappend ties [$inst getName]
      lappend tie_nets ${prefix}_low$tie
      foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_loads}] [expr {($tie + 1) * $::spare_tie_loads - 1}]] {
        $iterm connect $net
      }
    }

    # Pack the island on free sites around its centre, and fix it there
    spare_pack $made $island_x $island_y
    set made [lrange $made 0 end-$tie_count]

    # Note the island and the units it lies among
    set units {}
    foreach inst $cells {
      lassign [spare_centre $inst $dbu] x y
      if {abs($x - $island_x) <= $reach && hypot($x - $island_x, $y - $island_y) <= $reach} {
        set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
        regsub {\[\d+\]} $unit {} unit
        if {![string match _* $unit]} {
          dict incr units $unit
        }
      }
    }
    set units [lrange [lmap pair [lsort -integer -decreasing -index 1 [lmap {unit n} $units {list $unit $n}]] {lindex $pair 0}] 0 2]
    lappend report [format "%-10s %8.2f %8.2f %3d cells %2d ties  clocks %-16s near %s" $prefix $island_x $island_y \
      [llength $made] $tie_count [join $clocks ,] [join $units ,]]
    incr number
  }

  # Keep the gates, the ties and their nets; the flops stay free for the clock tree and scan
  global_connect
  set_dont_touch [concat $gates $ties]
  set_dont_touch $tie_nets
  set file [open $::results/spares.txt w]
  puts $file "# island x_um y_um cells ties clocks units"
  foreach line $report {
    puts $file $line
  }
  close $file
  flow_log "spares: [expr {$number * $count}] cells in $number islands of $count, [llength $ties] tie cells, reach $reach um"
}
