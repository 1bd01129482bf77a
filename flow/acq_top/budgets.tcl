# Partition port budgets from the top

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Read the layout to measure, with its extracted wires where a SPEF lies beside it
set layout $::env(FLOW_NETLIST)
read_db $layout
set_routing_layers -signal $routing_layers -clock $routing_layers
set spef [file rootname $layout].spef
set ::clock_tree_built [expr {[file tail [file rootname $layout]] ni {floorplan place}}]
read_modes $sdc $modes $slow_libraries
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
flow_log "budgets: [file tail $layout] at the slow corner on $wires"

# Port groups of the partition and the mode and clock in which each is timed
# The groups follow the partition's constraints: the clk ports in func and bist, the ring ports in
# func, and the scan ports in scan, where both clocks run at 200 MHz.
set groups {
  bin_bus        input  {bin_*}                       {func}      clk
  config_accept  input  {config_accept}               {func}      clk
  reset          input  {rst_n}                       {func}      clk
  bist_control   input  {bist_enable bist_write bist_read bist_address* bist_background*} {bist} clk
  report_ready   input  {report_ready}                {func}      clk
  bist_fail      output {bist_fail}                   {bist}      clk
  report_data    output {report_valid report_data*}   {func}      clk
  ring_inputs    input  {ring_rst_n ring_in ring_shift ring_capture ring_update} {func} ring_clk
  ring_out       output {ring_out}                    {func}      ring_clk
  scan_inputs    input  {scan_en scan_in*}            {scan}      any
  scan_outputs   output {scan_out*}                   {scan}      any
}

# Return the mean clock arrival at a partition's registers: its clock pin's arrival on the top's
# tree plus its own insertion delay, or 0 with ideal clocks
proc partition_clock_mean {inst clock} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  set pin [get_pins $inst/$clock]
  lassign [partition_insertion [partition_library slow] $clock] early late
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival + ($early + $late) / 2}]
}

# Measure every port of every partition
# An input's delay is its latest arrival at the pin, counted from the partition's mean clock
# arrival. An output's is the period less its required time at the pin, counted the same way.
set rows {}
set detail [open $results/budgets.tsv w]
puts $detail "group\tport\tinstance\torientation\tmode\tclock\tperiod_ps\tdelay_ps\tpercent\tslack_ps"
foreach {group direction patterns group_modes group_clock} $groups {
  foreach inst [macros_of acq_accum] {
    set name [$inst getName]
    set orientation [$inst getOrient]
    foreach mode $group_modes {
      set scene ${mode}_slow
      set_mode $mode
      set worst ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          set path [lindex [find_timing_paths -through $pin -path_delay max -scenes $scene] 0]
          if {$path eq ""} {
            continue
          }
          if {$direction eq "input"} {
            set clock [get_name [get_property $path endpoint_clock]]
          } else {
            set clock [get_name [get_property $path startpoint_clock]]
          }
          if {$group_clock ne "any" && $clock ne $group_clock} {
            continue
          }
          set period [get_property [get_clocks $clock] period]
          set mean [partition_clock_mean $name $clock]
          set arrival ""
          foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
              set arrival [get_property $point arrival]
            }
          }
          set slack [get_property $path slack]
          if {$direction eq "input"} {
            set delay [expr {$arrival - $mean}]
          } else {
            set delay [expr {$period - ($arrival + $slack - $mean)}]
          }
          set percent [expr {100.0 * $delay / $period}]
          set port [lindex [split [get_full_name $pin] /] end]
          puts $detail [format "%s\t%s\t%s\t%s\t%s\t%s\t%.0f\t%.1f\t%.2f\t%.1f" $group $port $name $orientation $mode $clock $period $delay $percent $slack]
          if {$worst eq "" || $percent > [lindex $worst 0]} {
            set worst [list $percent $delay $port $mode $clock $period]
          }
        }
      }
      if {$worst ne ""} {
        lappend rows [list $group $direction $name $orientation {*}$worst]
      }
    }
  }
}
close $detail

# Propose each group's budget
# The budget is the worst delay of the four contexts plus a fifth of the period, rounded up to 5%
# of the period. The margin covers the growth from placement to the routed top with its trees,
# which was up to 18% of the period (bist_fail, with hold buffers at the spine and the partitions
# clocked 60 to 70 ps before the spine's registers).
set margin_share 0.2
set summary [open $results/budgets.txt w]
puts $summary "# Partition port budgets from [file tail $layout] on $wires"
puts $summary [format "%-14s %-6s %-12s %-4s %-6s %-8s %8s %7s" group dir instance or mode clock delay_ps percent]
foreach row $rows {
  lassign $row group direction name orientation percent delay port mode clock period
  puts $summary [format "%-14s %-6s %-12s %-4s %-6s %-8s %8.1f %6.2f%% # %s" $group $direction $name $orientation $mode $clock $delay $percent $port]
}
puts $summary ""
puts $summary [format "%-14s %-6s %-8s %9s %8s %8s %8s" group dir clock worst_ps worst_% budget_% margin_%]
foreach {group direction patterns group_modes group_clock} $groups {
  set worst ""
  foreach row [lsearch -all -inline -index 0 $rows $group] {
    if {$worst eq "" || [lindex $row 4] > [lindex $worst 4]} {
      set worst $row
    }
  }
  if {$worst eq ""} {
    puts $summary [format "%-14s %-6s no timed path" $group $direction]
    flow_log "budgets: $group has no timed path"
    continue
  }
  lassign $worst group direction name orientation percent delay port mode clock period
  set budget [expr {5 * int(ceil(100.0 * ($delay / $period + $margin_share) / 5 - 1e-9))}]
  set budget [expr {max(5, $budget)}]
  set line [format "%-14s %-6s %-8s %9.1f %7.2f%% %7d%% %7.2f%%" $group $direction $clock $delay $percent $budget [expr {$budget - $percent}]]
  puts $summary $line
  flow_log "budgets: $line"
}
close $summary
