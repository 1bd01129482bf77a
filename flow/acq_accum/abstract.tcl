# Partition abstract for the top

source [file join [file dirname [info script]] setup.tcl]
read_db $results/place.odb
set_routing_layers -signal $routing_layers -clock $routing_layers

# Time the functional mode at this session's corner, without port drivers, which the top would
# count twice
set ::env(SDC_PORT_DRIVERS) 0
set ::SIGNOFF_MODE func
read_sdc $sdc
estimate_parasitics -placement

# Write the timing view of the corner, and the LEF once
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
flow_log "abstract written at the $corner corner"
