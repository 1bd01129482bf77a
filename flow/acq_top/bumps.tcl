# Bump plan of the top

# Write the feed points of the supply bumps for the IR drop analysis
# The bumps stand on a square grid centred on the die, VDD and VSS alternating in both directions.
# Each pad feeds its own net's M9 straps where they lie wholly under it, at points 2 um apart
# along each strap, as the pad touches the strap along its whole width.
proc write_bump_sources {file pitch pad} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
  set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
  set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

  # Collect the M9 straps of each net
  set straps {}
  foreach name {VDD VSS} {
    dict set straps $name {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        dict lappend straps $name [list \
          [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box getDX]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }

  # Place the bumps and find the straps under each pad
  set points {VDD {} VSS {}}
  set bumps {VDD 0 VSS 0}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      dict incr bumps $net
      foreach strap [dict get $straps $net] {
        lassign $strap centre strap_width bottom top
        if {abs($centre - $x) > ($pad - $strap_width) / 2} {
          continue
        }
        for {set offset [expr {1.0 - $pad / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + 2.0}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $bottom && $point_y < $top} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
  }

  set out [open $file w]
  puts $out [format "# Bumps at a pitch of %.1f um on %d columns and %d rows, pads of %.1f um" $pitch $columns $rows $pad]
  foreach net {VDD VSS} {
    puts $out "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
    flow_log [format "bumps: %d %s pads feed %d points on M9" [dict get $bumps $net] $net [llength [dict get $points $net]]]
  }
  close $out
}
