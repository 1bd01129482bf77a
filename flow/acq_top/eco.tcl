# Top timing ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $results/route.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach library $fast_libraries {
  read_liberty $library
}

# Time the routed layout on the routing stage's extraction
# Extracting here would drop the router's patches from the database that this stage saves.
set ::clock_tree_built 1
read_modes $sdc $modes $slow_libraries $fast_libraries
read_spef $results/route.spef
# The budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so they are read again on each new estimate of the wires.
reread_modes $sdc $modes
report_modes eco_start $modes

# Find the scenes that miss
# Setup needs no margin on extracted wires. Hold keeps 5 ps, as in the partition, for paths that
# flat timing reads a little worse than the partition's timing view. A trial run may raise the
# hold margin by FLOW_ECO_HOLD_MARGIN, to exercise the repair on a layout that meets timing.
set setup_margin 0
set hold_margin 5
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] && $::env(FLOW_ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
  flow_log "eco: trial hold margin of $hold_margin ps"
}
set misses [scenes_missing $setup_margin $hold_margin]
set violations 0
if {![llength $misses]} {
  flow_log "eco: every scene meets setup by $setup_margin ps and hold by $hold_margin ps, so the routed layout stands"
} else {
  flow_log "eco: repairing [join $misses {, }]"

  # Repair by sizing and hold buffers on the standing routes
  set cells_before [cell_places]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap}
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # Free the wires of every net whose pins changed or moved, and route them again
  set touched [nets_changed_since $cells_before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  flow_log "eco: [llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $results/eco.congestion.rpt

  # Fill the rows again and route in detail
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $results/eco.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
  set violations [count_route_violations $results/eco.drc.rpt]
  flow_log "eco detailed route: $violations violations"
}

# Rename the cells and nets that scan stitching named after a port bit
# A name such as scan_out[16]_driver reads back from SPEF as a bit of the scan_out bus, so
# sign-off lost the parasitics of those nets. Renaming leaves the wires as they are.
set renamed 0
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^(\w+)\[(\d+)\]_(\w+)$} [$object getName] -> base index rest]} {
    $object rename ${base}_${index}_$rest
    incr renamed
  }
}
flow_log "eco: $renamed cells and nets renamed"
save_stage final

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
reread_modes $sdc $modes
report_modes final $modes
write_port_clocks final

# Write the constraints of every mode for hand-off
foreach mode $modes {
  write_sdc -mode $mode $results/final_$mode.sdc
}
if {$violations > 0} {
  error "eco: $violations detailed route violations are left"
}

# Write the feed points of the bump plan for the IR drop analysis
# Bumps of 16 um stand 35 um apart, so each net's nearest bumps lie 49.5 um apart on the diagonal.
source [file join [file dirname [info script]] bumps.tcl]
set bump_pitch 35.0
set bump_pad 16.0
write_bump_sources $results/power_sources.toml $bump_pitch $bump_pad
