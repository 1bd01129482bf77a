# Top-level constraints

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist scan}} {
  error "acq_top.sdc: unknown mode $mode"
}
source [file join [file dirname [info script]] registers.tcl]

# Clocks
if {$mode eq "scan"} {
  set clk_period 5000
  set ring_period 5000
} else {
  set clk_period 1000
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry 10% each way.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

# Test modes
# Hold scan_en at 0 outside scan. In scan it stays free, so that both shift and capture are timed at 200 MHz.
if {$mode ne "scan"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The BIST enable chain (controller register, pair repeaters, partition pin registers) is left
# free in every mode. The register files change hands between the functional side and memory BIST
# on its edges, so the switch into and out of BIST is timed at speed, like both sides of every
# collar. Held at a constant, those paths went untimed, and the register files of a layout saw
# address and enable changes inside their setup and hold windows at the switch
# (runs/13_bist_switch.rst).

# Drivers and loads
# The neighbouring blocks drive every input with a mid-size buffer (BUFx4) and load every output
# with an input buffer and a few microns of wire (4 fF). Views for a higher level are written
# without the driver, which would be counted twice there.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Samples on the west edge
set_input_delay {*}$clk_outside -max 400 [get_ports sample_*]
set_input_delay {*}$clk_outside -min 0 [get_ports sample_*]

# Reports on the east edge
set_input_delay {*}$clk_outside -max 500 [get_ports report_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports report_ready]
set_output_delay {*}$clk_outside -max 500 [get_ports {report_valid report_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {report_valid report_data*}]

# Ring on the west edge
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Scan ports
# Each chain holds registers of one clock, so its ports take that clock. The west and east edges
# lie up to 500 um from the partitions' chain ends, so the tester keeps only 20% of the period.
# A partition's chain ends on a pin of its timing view, behind which port_clock finds no register,
# so the clock of such a port is read from the check or the arc at that pin. Without this, the
# ports of ring_clk chains took clk and became crossings.
proc scan_port_clock {port} {
  set clocks {}
  if {[get_property $port direction] eq "input"} {
    foreach end [get_fanout -from $port -endpoints_only] {
      if {[get_property [get_cells -of_objects $end] ref_name] ne "acq_accum"} {
        continue
      }
      foreach edge [get_timing_edges -to $end] {
        if {[get_full_name [get_property $edge to_pin]] eq [get_full_name $end]} {
          foreach clock [get_property [get_property $edge from_pin] clocks] {
            lappend clocks [get_name $clock]
          }
        }
      }
    }
  } else {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {![get_property $start is_port] && [get_property [get_cells -of_objects $start] ref_name] eq "acq_accum"} {
        foreach clock [get_property $start clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 1} {
    return [lindex $clocks 0]
  }
  return [port_clock $port clk]
}

set scan_share 0.2
foreach port [get_ports {scan_en scan_in*}] {
  set clock [scan_port_clock $port]
  set outside [expr {$clock eq "clk" ? $clk_outside : $ring_outside}]
  set period [expr {$clock eq "clk" ? $clk_period : $ring_period}]
  set_input_delay {*}$outside -max [expr {$scan_share * $period}] $port
  set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports scan_out*] {
  set clock [scan_port_clock $port]
  set outside [expr {$clock eq "clk" ? $clk_outside : $ring_outside}]
  set period [expr {$clock eq "clk" ? $clk_period : $ring_period}]
  set_output_delay {*}$outside -max [expr {$scan_share * $period}] $port
  set_output_delay {*}$outside -min 0 $port
}

# Scan chains carry nothing outside scan, where scan_en is held at 0. The partitions' timing views
# keep the checks of their scan pins, which that case analysis cannot reach, so setup from and to
# the scan ports is not timed in func and bist. Their hold checks stay.
if {$mode ne "scan"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Asynchronous resets
# rst_n and ring_rst_n enter two-flop synchronizers of their own clocks. Each pin is timed from
# its own clock with no outside delay, keeps its hold check, and has its setup bound to one main
# clock period with no clock latency, so that the synchronizers see an edge within a cycle.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Ring shadows reach clk-domain registers only behind a synchronized toggle, and status words go
# back the same way. Bound every crossing to one period of the faster clock, with no clock latency,
# so that the data settle before the synchronized strobe that reads them.
set crossing_bound [expr {min($clk_period, $ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Each partition's ring_rst_n pin also enters a clk synchronizer inside the partition, and the
# partition's constraints bound that path by the ring input share of the period outside the pin
# (0.30, as in constraints/acq_accum.sdc) plus one crossing bound inside. Flat timing takes the
# same bound through the pin, so that the two levels agree on it.
set partition_ring_input_share 0.30
set partition_ring_resets [get_pins -quiet */ring_rst_n]
if {[llength $partition_ring_resets]} {
  set_max_delay [expr {$partition_ring_input_share * $ring_period + $crossing_bound}] -ignore_clock_latency \
    -through $partition_ring_resets -to [get_clocks clk]
}

# Hold between the two clocks has no meaning, since they are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
