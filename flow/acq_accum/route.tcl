# Partition routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $results/clock.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach library $fast_libraries {
  read_liberty $library
}

# Read every mode with the tree in place
set ::clock_tree_built 1
read_modes $sdc $modes $slow_libraries $fast_libraries
set_wire_rc -clock -layer M5

# Route globally
# A quarter of each layer is left to the detailed router, as in the kit's own flow. The route
# stops with an error only where an edge has no free track left, and reports overflow of the
# derated capacity alone (GRT-9010) for the congestion report to show.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $results/route.congestion.rpt -verbose
estimate_parasitics -global_routing
# The budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so they are read again on each new estimate of the wires.
reread_modes $sdc $modes
report_modes groute $modes

# Repair what the global routes changed, then legalize and route the touched nets again
# Setup keeps 10 ps for detailed routing, and hold the 8 ps of the clock stage.
set setup_margin 10
set hold_margin 8
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/route.congestion_repaired.rpt
estimate_parasitics -global_routing
reread_modes $sdc $modes
report_modes repaired $modes
check_buffer_tree scan_en 64

# Fill every row ahead of the detailed route, so that the router sees the fill
# Each threshold has its own implant, so fill comes in all three. The decaps are laid now
# because decaps added after routing can break spacing to wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
global_connect
check_placement
check_rows_filled

# Route in detail on M2 to M5, with M1 only inside the cells' pins
detailed_route -output_drc $results/route.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M5 \
  -droute_end_iter 64 -verbose 1
set violations [count_route_violations $results/route.drc.rpt]
flow_log "detailed route: $violations violations"

run_hook route
save_stage route
check_thresholds route

# Time the routed layout on extracted wires
# The database and DEF are saved first, since extraction drops the router's patches. The SPEF
# serves the ECO stage, which must not extract before its own edits.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
reread_modes $sdc $modes
report_modes route $modes
report_design_area
if {$violations > 0} {
  error "route: $violations detailed route violations are left"
}
