# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $level

# Keep the outline of release 1.0
# The core was sized at the RTL freeze for 54% starting utilization from the synthesized cells and
# the register files, shaped at 5.35:1 in whole row pairs (doc/plan.rst, Floorplan). Release 2.0
# keeps that outline, so that the top's slots, the pins and the die area stay as they are, and the
# utilization follows the cells.
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_width [expr {4812 * $site_width}]
set core_height [expr {180 * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
flow_log [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Place the banks in four facing pairs along the north edge
# Pair p holds banks 2p and 2p+1 (one hypothesis pair). The macro pins are on one long edge on
# M4, so the left bank is mirrored (MY) and both pin edges face the bank logic between them.
# The bottom edge sits on the M4 track pitch (0.048 um) so that every pin lies on a track.
set banks [macros_of fakeregfile_64x64]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 register files, found [llength $banks]"
}
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set core_left $margin
set core_top [expr {$margin + $core_height}]
set quarter [expr {$core_width / 4}]
set pair_gap [snap [expr {0.4 * $quarter}] $site_width]
set bank_y [snap_down [expr {$core_top - $bank_height}] 0.048]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$core_left + $quarter * ($pair + 0.5)}]
  set left_x [snap_down [expr {$centre - $pair_gap / 2 - $bank_width}] $site_width]
  set right_x [snap [expr {$centre + $pair_gap / 2}] $site_width]
  set left [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list $left_x $bank_y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $bank_y] -orientation R0 -exact
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
  flow_log [format "pair %d: %s at %.3f, %s at %.3f, y %.3f" $pair [$left getName] $left_x [$right getName] $right_x $bank_y]
}

# Keep rows clear around the banks and place taps
# The pin side needs room for the repeaters that hold repair puts on macro inputs.
set halo_x 1.5
set halo_y 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Place every pin where release 1.0 placed it
# Release 1.0 took the bin bus, BIST, report, ring, clock and reset pins to the middle of the south
# edge, where the pair repeater and report stage of the spine stand, and spread the scan pairs over
# the rest of the edge, each near its strip. pins.tcl holds those places, so that the top's wires
# and the chip's view of the partition stay as they are.
source [file join [file dirname [info script]] pins.tcl]

# Build the power grid
source [file join [file dirname [info script]] power_grid.tcl]

run_hook floorplan
save_stage floorplan
