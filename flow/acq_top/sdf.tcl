# Delays of the final top and its partitions for simulation

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/util.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set corner $::env(FLOW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $results
set_thread_count $::env(FLOW_THREADS)

# Check the netlists and extracted wires
set top_netlist $::env(FLOW_NETLIST)
set top_spef $::env(FLOW_TOP_SPEF)
set partition_netlist $::env(FLOW_PARTITION_NETLIST)
set partition_spef $::env(FLOW_PARTITION_SPEF)
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
  if {![file exists $file]} {
    error "sdf: $file is missing"
  }
}

# Read the technology, the cells and the register files
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach size {64x64 32x46} {
  read_lef $platform/lef/fakeregfile_$size.lef
}

# Read the cell libraries of this corner in all three thresholds, register files last
# The first library sets the time unit of the SDF, so a cell library comes first.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib*]
  }
}
foreach size {64x64 32x46} {
  lappend libraries $platform/lib/NLDM/fakeregfile_$size.lib
}
foreach library $libraries {
  read_liberty $library
}

# Link the top with the partition's netlist in each of its instances
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier acq_top
# The linked hierarchy gives each partition instance a module of its own (acq_accum_u_accum_nw).
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0 && [string match acq_accum* [get_property $cell ref_name]]} {
    lappend partitions $name
  }
}
if {[llength $partitions] != 4} {
  error "sdf: [llength $partitions] partition instances, expected 4"
}
read_spef $top_spef
foreach inst $partitions {
  read_spef -path $inst $partition_spef
}
flow_log "sdf at $tag: [llength [get_cells -hierarchical *]] instances, partitions [join [lsort $partitions] {, }]"

# Propagate both clocks through their trees
# Ports keep ideal drivers and no load, since the testbench drives them directly.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Write the delays, with each partition's divider plain
# The linked hierarchy keeps a partition's cells as names such as u_accum_nw/_29719_, which the SDF
# escapes into one name (u_accum_nw\/_29719_). Unescape the divider, so that simulation finds the
# cells inside each partition instance.
set sdf $results/acq_top_$corner.sdf
write_sdf -divider / -digits 3 $sdf
set file [open $sdf r]
set text [read $file]
close $file
set file [open $sdf w]
puts -nonewline $file [string map {\\/ /} $text]
close $file
unset text
flow_log "sdf: $sdf"

# Write the mean clock arrival at the port registers, where the testbench drives and samples
# the ports. Clock, reset and scan ports are left out.
set inputs [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]
set inputs [lsearch -all -inline -not -regexp $inputs {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*)$}]
set outputs [lsearch -all -inline -not -glob [lmap port [get_ports -filter "direction == output"] {get_full_name $port}] scan_out*]
set registers {}
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
  dict set registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set registers [get_full_name [get_property $pin instance]] 1
  }
}
set file [open $results/acq_top_$corner.latency w]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if {[dict exists $registers [get_full_name [get_property $pin instance]]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "sdf: no port register of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%s %.4f" $clock [expr {$mean / 1000.0}]]
  flow_log [format "sdf: %s reaches %d port registers at %.1f ps on average" $clock [llength $arrivals] $mean]
}
close $file
