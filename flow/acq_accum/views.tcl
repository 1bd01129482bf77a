# Partition views for the top, from the routed layout

source [file join [file dirname [info script]] setup.tcl]
if {![info exists view_mode]} {
  set view_mode func
} elseif {$view_mode ni $modes} {
  error "views: unknown mode $view_mode"
}
set view [expr {$view_mode eq "func" ? "${level}_$corner" : "${level}_${view_mode}_$corner"}]
set once [expr {$view_mode eq "func" && $corner eq "slow"}]
read_db $results/final.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
set views $results/views
file mkdir $views

# Time the session's mode at its corner on extracted wires
# The port drivers are left out, since the top counts its own, and the clock port's driver
# would otherwise enter every arc. Every session extracts its own wires, since a view timed on the
# functional session's SPEF alone differed in the last digit of some capacitances and delays. The
# hand-off SPEF is the functional session's.
set ::env(SDC_PORT_DRIVERS) 0
set ::clock_tree_built 1
set ::SIGNOFF_MODE $view_mode
read_sdc $sdc
set spef [expr {$view_mode eq "func" ? "$views/${level}_$corner.spef" : "$results/views_${view_mode}_$corner.spef"}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
if {$view_mode ne "func"} {
  file delete $spef
}
report_checks -path_delay min_max -format end -group_path_count 5 > $views/$view.paths.txt
flow_log [format "views of %s at %s: setup %.1f ps, hold %.1f ps" $view_mode $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view of the mode and corner, and the LEF and netlist once
write_timing_model -library_name $view -cell_name $level $views/$view.lib
if {$once} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $views/$level.v
}
flow_log "views of $view_mode written at the $corner corner"

# Write the constraints of every mode for hand-off, port drivers included
if {$once} {
  set ::env(SDC_PORT_DRIVERS) 1
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode handoff_$mode $sdc
    write_sdc -mode handoff_$mode $views/${level}_$mode.sdc
  }
  unset ::SIGNOFF_MODE
  flow_log "constraints of [join $modes {, }] written"
}
