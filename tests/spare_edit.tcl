# Copy of a layout database with one spare changed

set odb_path $::env(SPARES_ODB)
set copy $::env(SPARES_COPY)
set cell_name $::env(SPARES_CELL)
set edit $::env(SPARES_EDIT)
puts "spare edit: $edit $cell_name in a copy of $odb_path"
read_db $odb_path
set block [ord::get_db_block]

set inst [$block findInst $cell_name]
if {$inst eq "NULL"} {
  error "spare edit: no instance $cell_name"
}

# Lift the spare's dont_touch, the whole of the lift edit
$inst setDoNotTouch 0

# Take the spare into use as a metal-only change does: one input moves from its tie net to the
# nearest design cell's output net, and the output goes on a new net. The tie net's dont_touch is
# lifted for the move and set again, since the island's free spares stay on it.
if {$edit eq "use"} {
  set pin_name $::env(SPARES_PIN)
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare edit: $cell_name has no connected pin $pin_name"
  }

  # Find the nearest design cell that drives a plain signal net
  lassign [$inst getLocation] x y
  set best {}
  foreach other [$block getInsts] {
    if {[string match spare_* [$other getName]] || [[$other getMaster] getType] ne "CORE"} {
      continue
    }
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {![$other_iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net [$other getName]]
      }
    }
  }
  lassign $best distance design_net driver
  if {$best eq {}} {
    error "spare edit: no design net near $cell_name"
  }

  # Move the input off its tie net
  set tie_net [$iterm getNet]
  $tie_net setDoNotTouch 0
  $iterm disconnect
  $tie_net setDoNotTouch 1
  $iterm connect $design_net
  puts "spare edit: $cell_name/$pin_name moved from [$tie_net getName] to [$design_net getName], driven by $driver"

  # Put the output on a new net
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set net [odb::dbNet_create $block ${cell_name}_output]
      $output connect $net
      puts "spare edit: $cell_name/[[$output getMTerm] getName] on new net [$net getName]"
    }
  }
} elseif {$edit ne "lift"} {
  error "spare edit: unknown edit $edit, lift or use"
}

write_db $copy.odb
write_def $copy.def
puts "spare edit: $cell_name dont_touch [$inst isDoNotTouch], copy in $copy.odb and $copy.def"
