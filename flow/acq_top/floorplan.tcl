# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $level

# Size the die from the placed partition and the spine
# Two partitions stand side by side above the spine (R0) and two below it (MX), with one channel
# between the partitions of a row. The spine runs the full length between the rows.
set partitions [macros_of acq_accum]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
# The spine is as high as an upright 64x64 register file (28 um) and its halos, and at least 27 um.
set channel 5.4
set margin 1.08
set row_height 0.27
set site_width 0.054
set halo_x 1.5
set halo_y 1.08
set tallest 0.0
foreach inst [concat [macros_of fakeregfile_64x64] [macros_of fakeregfile_32x46]] {
  set tallest [expr {max($tallest, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
}
set spine_height [expr {max(27.0, $tallest + 2 * $halo_y)}]
set core_width [snap [expr {2 * $partition_width + $channel}] [expr {4 * $site_width}]]
set core_height [expr {ceil((2 * $partition_height + $spine_height) / (2 * $row_height) - 1e-9) * 2 * $row_height}]
set spine_height [expr {$core_height - 2 * $partition_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
flow_log [format "partition %.2f x %.2f um, core %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $core_width $core_height $spine_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Place the partitions
# Partition numbers follow the report word: 0 north-west, 1 north-east, 2 south-west, 3 south-east.
# The south pair is mirrored, so every partition has its pins on the spine side.
set spine_bottom [expr {$margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
# The partition pins lie on its M5 tracks (pitch 0.048 um, offset 0.012 um), so each partition
# stands on a multiple of the pitch in x, or the router finds no access to its pins.
set m5_pitch 0.048
set west_x [expr {ceil($margin / $m5_pitch - 1e-9) * $m5_pitch}]
set east_x [snap_down [expr {$margin + $core_width - $partition_width}] $m5_pitch]
set places [list \
  nw [list $west_x $spine_top R0] \
  ne [list $east_x $spine_top R0] \
  sw [list $west_x $margin MX] \
  se [list $east_x $margin MX]]
set index 0
foreach {corner place} $places {
  set inst ""
  foreach candidate $partitions {
    if {[string match *_$corner* [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    set inst [lindex $partitions $index]
  }
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  flow_log [format "partition %s: %s at %.3f %.3f %s" $corner [$inst getName] $x $y $orient]
  incr index
}

# Place the spine register files at the west end
# They stand upright in two facing pairs, as the partition's banks do: the overlap buffer with the
# 128-point delay line, then the 64- and 32-point delay lines. The left macro of a pair is
# mirrored (MY), so both pin edges face the channel between them, where their logic sits. Turned
# on their sides the macros would put their M4 pins in a row along an M4 track, where the
# end-of-line rules leave the router no clean access.
set spine_macros [concat [macros_of fakeregfile_64x64] [macros_of fakeregfile_32x46]]
if {[llength $spine_macros] != 4} {
  error "floorplan: expected 4 spine register files, found [llength $spine_macros]"
}

# Take the overlap buffer first, then the delay lines in stage order (128, 64, 32)
set ordered {}
foreach inst $spine_macros {
  if {[string match *overlap* [$inst getName]]} {
    lappend ordered $inst
  }
}
foreach inst $spine_macros {
  if {$inst ni $ordered} {
    lappend ordered $inst
  }
}
set pair_channel 12.0
set pair_gap 4.0
set x [expr {$margin + 8.0}]
foreach inst $ordered orient {MY R0 MY R0} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [snap_down [expr {$spine_bottom + ($spine_height - $height) / 2}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set x [expr {$x + $width + ($orient eq "MY" ? $pair_channel : $pair_gap)}]

  # Move the macro so that its pins fall on M5 tracks across the edge and on M4 tracks along it
  # (both at a pitch of 0.048 um and an offset of 0.012 um). Pins off the M4 tracks leave the
  # router with off-grid stubs on M4 and end-of-line faults that it cannot clear.
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set pitch [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  set shift_x [expr {($offset - $centre_x) % $pitch}]
  set shift_y [expr {($offset - $centre_y) % $pitch}]
  lassign [$inst getLocation] inst_x inst_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$inst_x + $shift_x}] [expr {$inst_y + $shift_y}]
  $inst setPlacementStatus FIRM
  flow_log [format "spine macro %s at %.3f %.3f %s" [$inst getName] [ord::dbu_to_microns [expr {$inst_x + $shift_x}]] \
    [ord::dbu_to_microns [expr {$inst_y + $shift_y}]] $orient]
}

# Keep rows clear around the macros and partitions, and place taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Place every pin where release 1.0 placed it
# Release 1.0 took samples, the ring, clocks, resets and scan inputs to the west edge within the
# spine, and reports and scan outputs to the east edge; the long edges abut other blocks and carry
# no pins. pins.tcl holds those places, so that the chip's wires to the block stay as they are.
source [file join [file dirname [info script]] pins.tcl]

# Build the power grid
source [file join [file dirname [info script]] power_grid.tcl]

run_hook floorplan
save_stage floorplan
