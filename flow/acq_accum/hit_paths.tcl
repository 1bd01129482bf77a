# The hit compare paths of a final partition: the worst setup paths from registers into the hit and
# drop registers, through at_or_above(old_sum, threshold), at the slow corner in func mode, on the
# layout's extracted wires. The release 1.1 record compares release 1.0's and the ECO's.

source [file join [file dirname [info script]] setup.tcl]
read_db $results/final.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc
read_spef $results/final.spef
set ends [get_pins -hierarchical {g_bank*.u_bank.hit_full*/D g_bank*.u_bank.drop*/D}]
set starts [all_registers -clock_pins]
set report $results/hit_paths.txt
report_checks -path_delay max -from $starts -to $ends -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -from $starts -to $ends -format end -group_path_count 32 >> $report
set worst 1e9
foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
flow_log [format "hit compare paths from registers: setup %.1f ps" $worst]
