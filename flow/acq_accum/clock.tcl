# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $results/place.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach library $fast_libraries {
  read_liberty $library
}
read_modes $sdc $modes $slow_libraries $fast_libraries

# Build the trees of clk and ring_clk
# Clock wires are estimated on M5 (19 ohm/um) rather than the kit's 51 ohm/um mean, which
# overstates the tree's latency. Without a skew bound the builder spends skew on timing.
# The register files hang behind the bank clock gates, which are sinks of the register tree.
# Sign-off holds register clock pins to 60 ps of slew at TT. Aimed at that at SS, where edges are
# slower, the builder keeps leaf nets short enough; left to the libraries' limit, a leaf of 38
# registers in bank 3 reached 85 ps at TT once the BIST enable chain was timed. With a bound of
# 40 ps, the report queue's and bin bus registers at the pin edge of release 2.0's partition
# came 50 ps after the port registers' mean once routed, over the plan's 30 ps; 30 ps keeps them
# within 17 ps.
set_wire_rc -clock -layer M5
set max_skew 30
set max_sink_slew 60
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -max_skew $max_skew -max_sink_slew $max_sink_slew

# Count port budgets from the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
# The budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so they are read again on each new estimate of the wires.
reread_modes $sdc $modes
report_clock_skew
report_macro_clocks clock fakeregfile_64x64
write_port_clocks clock
check_buffer_tree scan_en 64

# Repair setup at the slow corner and hold at both
# The hold margin covers the 4 to 6 ps that hold inside the partition loses in flat timing.
set hold_margin 8
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
reread_modes $sdc $modes
report_modes clock $modes
report_design_area

run_hook clock
save_stage clock
check_thresholds clock
