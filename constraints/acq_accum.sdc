# Accumulation partition constraints

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist scan}} {
  error "acq_accum.sdc: unknown mode $mode"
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

# The BIST enable pin register is left free in every mode, so that the banks' switch between the
# functional side and memory BIST is timed at speed (runs/13_bist_switch.rst).

# Drivers and loads
# Every input is driven across the spine edge by a repeater register of the top, modelled as a
# BUFx4, and every output sees a spine register a few microns away (about 4 fF of wire and pin).
# Views for the top are written without the driver, which would be counted twice there.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Budgets in the main clock
# Each share is the spine's worst placed delay to or from the pin in the four partition contexts,
# plus a fifth of the period for the routed top, so the partition keeps the rest for the wire
# between its pin and its pin register.
set clk_input_shares {
  bin_* 0.70
  config_accept 0.70
  rst_n 0.65
  {bist_enable bist_write bist_read bist_address* bist_background*} 0.75
  report_ready 0.70
}
set clk_output_shares {
  bist_fail 0.65
  {report_valid report_data*} 0.60
}
foreach {ports share} $clk_input_shares {
  set_input_delay {*}$clk_outside -max [expr {$share * $clk_period}] [get_ports $ports]
  set_input_delay {*}$clk_outside -min 0 [get_ports $ports]
}
foreach {ports share} $clk_output_shares {
  set_output_delay {*}$clk_outside -max [expr {$share * $clk_period}] [get_ports $ports]
  set_output_delay {*}$clk_outside -min 0 [get_ports $ports]
}

# Budgets in the ring clock
set ring_input_share 0.30
set ring_output_share 0.65
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_capture ring_update}]
set ring_outputs [get_ports ring_out]
set_input_delay {*}$ring_outside -max [expr {$ring_input_share * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$ring_output_share * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# Each chain holds registers of one clock, so its ports take that clock's budget.
set scan_share 0.60
foreach port [get_ports {scan_en scan_in*}] {
  set clock [port_clock $port clk]
  set outside [expr {$clock eq "clk" ? $clk_outside : $ring_outside}]
  set period [expr {$clock eq "clk" ? $clk_period : $ring_period}]
  set_input_delay {*}$outside -max [expr {$scan_share * $period}] $port
  set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports scan_out*] {
  set clock [port_clock $port clk]
  set outside [expr {$clock eq "clk" ? $clk_outside : $ring_outside}]
  set period [expr {$clock eq "clk" ? $clk_period : $ring_period}]
  set_output_delay {*}$outside -max [expr {$scan_share * $period}] $port
  set_output_delay {*}$outside -min 0 $port
}

# Clock domain crossings
# Ring shadows reach clk-domain registers only behind a synchronized toggle, and status words go
# back the same way. Bound every crossing to one period of the faster clock, with no clock latency,
# so that the data settle before the synchronized strobe that reads them.
set crossing_bound [expr {min($clk_period, $ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# ring_rst_n also enters a clk synchronizer straight from its pin. Its bound adds the crossing
# bound to the budget that the port already leaves outside.
set_max_delay [expr {$ring_input_share * $ring_period + $crossing_bound}] -ignore_clock_latency \
  -from [get_ports ring_rst_n] -to [get_clocks clk]

# Hold between the two clocks has no meaning, since they are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
