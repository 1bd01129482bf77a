# Partition views for the top, from the routed layout

source [file join [file dirname [info script]] setup.tcl]
read_db $results/final.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
set views $results/views
file mkdir $views

# Time the functional mode at this session's corner on extracted wires
# The port drivers are left out, since the top counts its own, and the clock port's driver
# would otherwise enter every arc.
set ::env(SDC_PORT_DRIVERS) 0
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef
report_checks -path_delay min_max -format end -group_path_count 5 > $views/${level}_$corner.paths.txt
flow_log [format "views at %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view of the corner, and the LEF and netlist once
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $views/$level.v
}
flow_log "views written at the $corner corner"

# Write the constraints of every mode for hand-off, port drivers included
if {$corner eq "slow"} {
  set ::env(SDC_PORT_DRIVERS) 1
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode handoff_$mode $sdc
    write_sdc -mode handoff_$mode $views/${level}_$mode.sdc
  }
  unset ::SIGNOFF_MODE
  flow_log "constraints of [join $modes {, }] written"
}
