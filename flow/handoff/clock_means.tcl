# Clock arrival means of a hand-off level

set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]

# Read the technology, the cells and the register files
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# Read the partition's views at the top
if {$level eq "acq_top"} {
  read_lef $handoff/acq_accum/acq_accum.lef
  read_liberty $handoff/acq_accum/acq_accum_$corner.lib
}

# Read the level's netlist, wires and functional constraints
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $handoff/$level/${level}_func.sdc
source /opt/signoff/sdc.tcl

# Report the mean arrival of each clock at its registers
foreach clock {clk ring_clk} {
  puts [format "clock_mean %s %s %s %.1f" $level $tag $clock [mean_clock_arrival $clock]]
}
