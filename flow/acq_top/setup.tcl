# Top setup

set level acq_top
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {util timing scan spares} {
  source $flow_dir/common/$file.tcl
}
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
file mkdir $results
set_thread_count $::env(FLOW_THREADS)

# Read the technology and cells in three thresholds
set thresholds {L R SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# Read the partition's LEF and its timing view at each corner
set partition_lef [lsearch -inline -glob $::env(FLOW_ABSTRACTS) *.lef]
read_lef $partition_lef
proc partition_library {corner} {
  return [lsearch -inline -glob $::env(FLOW_ABSTRACTS) *_$corner.lib]
}

# List the libraries of each corner, register files and partition last
# A session reads the slow corner, or the one that FLOW_CORNER names. The clock and later stages
# read the fast one as well.
proc corner_libraries {platform corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib
  lappend libraries $platform/lib/NLDM/fakeregfile_32x46.lib
  lappend libraries [partition_library $corner]
  return $libraries
}
set corner [expr {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne "" ? $::env(FLOW_CORNER) : "slow"}]
set slow_libraries [corner_libraries $platform slow]
set fast_libraries [corner_libraries $platform fast]
set corner_libraries [corner_libraries $platform $corner]
foreach library $corner_libraries {
  read_liberty $library
}

# Keep cells out of every step
# Flops without a scan twin, negative-edge scan flops and clock gates stay out, so that repair adds only
# gates and buffers. The smallest sizes crowd the pins, as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG*}

# Set the wire values
# Signals and clocks route on M2 to M7 (M1 holds the cell pins, M8 and M9 carry power), and each
# stage sets the range once its design is loaded.
source $platform/setRC.tcl
set routing_layers M2-M7

set modes {func bist scan}
set sdc $::env(FLOW_SDC)
# Scan chains hold at most 400 flops. A trial run may raise the bound by FLOW_SCAN_MAX_LENGTH,
# and its chain report then shows the chains that break the specification.
set scan_max_length 400
if {[info exists ::env(FLOW_SCAN_MAX_LENGTH)] && $::env(FLOW_SCAN_MAX_LENGTH) ne ""} {
  set scan_max_length $::env(FLOW_SCAN_MAX_LENGTH)
  flow_log "scan: trial bound of $scan_max_length flops a chain, over the specification's 400"
}

# Hold the top's side of the partitions' report outputs to their budget while the layout is
# built. The routed top took 68.6% of the period there against the 60% that the partition's
# budget leaves it, because the partitions' views give their true, shorter clock-to-output arcs
# and the top's repair then has slack to spend on the wire. This bound, on the path from a
# partition's clock pin through the pin to the capture register without clock latency, is the
# view's arc at SS (about 440 ps in run 9) plus 500 ps, about 55% of the period after setup.
# Sign-off's constraints do not hold it; make top-budgets-final checks the result.
set report_path_bound 940
proc flow_constraints {modes} {
  set pins [get_pins -quiet {u_accum_*/report_valid u_accum_*/report_data*}]
  if {![llength $pins]} {
    return
  }
  foreach mode $modes {
    if {$mode eq "scan"} {
      continue
    }
    set_mode $mode
    set_max_delay $::report_path_bound -ignore_clock_latency -through $pins -to [get_clocks clk]
  }
  set_mode [lindex $modes 0]
}
# Apply the bound each time the layout stages read the modes, and nowhere else: the budget
# measure, the views and flat timing take the constraints as sign-off does.
rename read_modes read_modes_of_sdc
rename reread_modes reread_modes_of_sdc
proc layout_stage_session {} {
  return [expr {[file rootname [file tail [info script]]] in {place clock route eco}}]
}
proc read_modes {sdc modes slow_libraries {fast_libraries {}}} {
  read_modes_of_sdc $sdc $modes $slow_libraries $fast_libraries
  if {[layout_stage_session]} {
    flow_constraints $modes
  }
}
proc reread_modes {sdc modes} {
  reread_modes_of_sdc $sdc $modes
  if {[layout_stage_session]} {
    flow_constraints $modes
  }
}
