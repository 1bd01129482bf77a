# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]
read_db $results/place.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach library $fast_libraries {
  read_liberty $library
}
read_modes $sdc $modes $slow_libraries $fast_libraries

# Build the tree
# Clock wires are estimated on M5 (19 ohm/um) rather than the kit's 51 ohm/um mean, which
# overstates the tree's latency.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R
set ::clock_tree_built 1
reread_modes $sdc $modes
estimate_parasitics -placement
report_clock_skew

# Repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
report_modes clock $modes
report_design_area

run_hook clock
save_stage clock
check_thresholds clock
