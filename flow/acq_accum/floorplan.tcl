# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $level
set scan_chains [llength [get_ports scan_in*]]

# Size the core from the synthesized cells and the register files
# The partition starts at 54% utilization. Its core is shaped at 5.35:1, which gives a die of
# about 5.15:1, so that four partitions, the spine and the channel make a 4:1 top. Rows are
# 0.27 um high and sites 0.054 um wide, and the margin keeps a ring of tracks between core and
# die for the pins. The height is a whole number of row pairs and the width is rounded up to
# four sites, so the utilization stays at or below 54%.
set utilization 0.54
set aspect 5.35
set margin 1.08
set row_height 0.27
set site_width 0.054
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] [expr {2 * $row_height}]]
set core_width [expr {ceil($core_area / $core_height / (4 * $site_width) - 1e-9) * 4 * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
flow_log [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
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

# Place every pin on the spine edge
# The bin bus, BIST, report, ring, clock and reset pins sit at the middle of the south edge,
# where the pair repeater and report stage of the spine stand. The scan pairs are spread over
# the rest of the edge, so that each chain starts and ends near its strip of the partition.
set middle [expr {$margin + $core_width / 2}]
set middle_half 20.0
set middle_pins [concat \
  [ports_of bin_*] [ports_of config_accept] [ports_of bist_*] [ports_of report_*] \
  [ports_of ring_*] [ports_of clk] [ports_of rst_n] [ports_of scan_en]]
set_io_pin_constraint -pin_names $middle_pins \
  -region bottom:[expr {$middle - $middle_half}]-[expr {$middle + $middle_half}]
set left_pairs [expr {$scan_chains / 2}]
set right_pairs [expr {$scan_chains - $left_pairs}]
set side_width [expr {$core_width / 2 - $middle_half - 2.0}]
for {set index 0} {$index < $scan_chains} {incr index} {
  if {$index < $left_pairs} {
    set pitch [expr {$side_width / $left_pairs}]
    set centre [expr {$margin + 1.0 + $pitch * ($index + 0.5)}]
  } else {
    set pitch [expr {$side_width / $right_pairs}]
    set centre [expr {$middle + $middle_half + 1.0 + $pitch * ($index - $left_pairs + 0.5)}]
  }
  set_io_pin_constraint -pin_names [list "scan_in\[$index\]" "scan_out\[$index\]"] \
    -region bottom:[expr {$centre - $pitch / 3}]-[expr {$centre + $pitch / 3}]
}
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude left:* -exclude right:*

# Build the power grid
source [file join [file dirname [info script]] power_grid.tcl]

run_hook floorplan
save_stage floorplan
