# Partition setup

set level acq_accum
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

# List the libraries of each corner, register files last
# A session reads one corner (slow unless FLOW_CORNER names another), so that a timing view
# written in it carries that corner's delays alone. The clock stage reads the fast one as well.
proc corner_libraries {platform corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib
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
# Signals and clocks route on M2 to M5 (M1 holds the cell pins), and each stage sets the range
# once its design is loaded.
source $platform/setRC.tcl
set routing_layers M2-M5

set modes {func bist scan}
set sdc $::env(FLOW_SDC)
# Scan chains hold at most 400 flops. A trial run may raise the bound by FLOW_SCAN_MAX_LENGTH,
# and its chain report then shows the chains that break the specification.
set scan_max_length 400
if {[info exists ::env(FLOW_SCAN_MAX_LENGTH)] && $::env(FLOW_SCAN_MAX_LENGTH) ne ""} {
  set scan_max_length $::env(FLOW_SCAN_MAX_LENGTH)
  flow_log "scan: trial bound of $scan_max_length flops a chain, over the specification's 400"
}
