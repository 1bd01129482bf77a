# Top placement

source [file join [file dirname [info script]] setup.tcl]
read_db $results/floorplan.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
set scan_chains [spine_scan_chains acq_accum]

# Swap in the spine's scan flops
replace_scan_flops scan_en

# Read the constraints of every mode
read_modes $sdc $modes $slow_libraries
run_hook timing

# Place once to find where the spine flops stand
set density 0.65
global_placement -density $density
flow_log "first placement done"

# Sow the spare cells among the placed logic, before stitching, so that the spare flops join the chains
# The islands reach 4 um short of the plan's 25 um, which leaves room for the cells that later
# steps add. The final layout holds 1.48 times the cells counted here, so the spares take
# 1.48% of them to come to about 1% at the end.
set spare_reach 21
set spare_share 0.0148
# The spine's ring registers stand at the west pins, along the ring segment and in the repeaters,
# and the first placement, which times nothing, does not put them where they end, so every island
# takes a flop of each clock.
sow_spares scan_en clk $spare_reach $spare_share {clk ring_clk}

# Stitch the spine's scan chains by place, west to east
stitch_scan_chains scan_in scan_out $scan_chains $scan_max_length BUFx2_ASAP7_75t_R across
list_partition_chains acq_accum $::env(FLOW_PARTITION_CHAINS)
reread_modes $sdc $modes

# Place again with timing, the chains and a buffer at every port
buffer_ports
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
report_modes global $modes

# Repair slew, load and fanout, then setup at the slow corner in every mode
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_modes place $modes
report_design_area

run_hook place
save_stage place
check_thresholds place
