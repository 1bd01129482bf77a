# Flat timing of the top and its partitions

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file {util timing} {
  source $flow_dir/common/$file.tcl
}
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
file mkdir $results
set_thread_count $::env(FLOW_THREADS)
lassign [split $::env(FLOW_CORNER) _] corner mode
set tag [dict get {slow SS typical TT fast FF} $corner]
if {$mode ni {func scan bist}} {
  error "flat timing: unknown mode '$mode' in $::env(FLOW_CORNER)"
}

# Read the technology and cells, without the partition's LEF
# The partition enters as its netlist, so no view of it may stand beside that.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# Read this corner's libraries, register files last
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib
foreach library $libraries {
  read_liberty $library
}

# Read both final netlists and link the top with its hierarchy
# The partition's netlist and SPEF lie beside the LEF of its views.
set partition_dir [file dirname [lsearch -inline -glob $::env(FLOW_ABSTRACTS) *.lef]]
set top_spef [file rootname $::env(FLOW_NETLIST)].spef
set partition_netlist $partition_dir/acq_accum.v
set partition_spef $partition_dir/acq_accum_$corner.spef
foreach file [list $::env(FLOW_NETLIST) $top_spef $partition_netlist $partition_spef] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}
read_verilog $::env(FLOW_NETLIST)
read_verilog $partition_netlist
link_design -hier acq_top
set file [open $::env(FLOW_NETLIST) r]
set partitions [lsort [lmap {match name} [regexp -all -line -inline {^\s*acq_accum\s+\\?(\S+)\s*\(} [read $file]] {set name}]]
close $file
flow_log "flat timing at $tag: [llength [get_cells -hierarchical *]] instances, partitions [join $partitions {, }]"

# Read the extracted wires of the top and of each partition instance
read_spef $top_spef
foreach inst $partitions {
  read_spef -path $inst $partition_spef
}

# Read the constraints of one mode at this corner
# Each mode has a session of its own. With all three loaded as scenes of one session, the scan
# scene took clock latencies inside the partitions 100 ps shorter than the same scene alone,
# which showed hold misses of up to 87 ps that the scene alone does not have.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc -mode $mode $::env(FLOW_SDC)
define_scene ${mode}_$corner -mode $mode -liberty $libraries
unset ::SIGNOFF_MODE
set modes [list $mode]

# The BIST enable chain is left free in every mode, as in the constraints
set enable_chain [get_cells -quiet {u_bist_controller.bist_enable* u_repeater_*.out_bist_enable* u_accum_*/bist_enable_pin*}]
flow_log "flat timing: [llength $enable_chain] registers in the BIST enable chain, timed in every mode"
if {$mode ne "scan"} {
  set_mode $mode
}
read_spef $top_spef

# Report each mode, the worst paths of the whole and the worst per partition instance
# A partition's paths are those inside it, those entering it through its pins and those leaving it.
set summary [open $results/${corner}_$mode.summary.txt w]
puts $summary [format "%-5s %-3s %-6s %-12s %-9s %10s %12s" mode at check part paths wns_ps tns_ps]
foreach mode $modes {
  set scene ${mode}_$corner
  set report $results/$corner.$mode.paths.txt
  report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  foreach {check side} {setup max hold min} {
    set line [format "%-5s %-3s %-6s %-12s %-9s %10.1f %12.1f" $mode $tag $check all all \
      [worst_slack -scene $scene -$side] [total_negative_slack -scene $scene -$side]]
    puts $summary $line
    flow_log $line
  }
  foreach inst $partitions {
    set cells [get_cells $inst/*]
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    foreach {paths selection} [list inside [list -from $cells -to $cells] entering [list -through $inputs] leaving [list -through $outputs]] {
      foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths {*}$selection -path_delay $side -scenes $scene] 0]
        if {$path eq ""} {
          set line [format "%-5s %-3s %-6s %-12s %-9s %10s" $mode $tag $check $inst $paths none]
        } else {
          set line [format "%-5s %-3s %-6s %-12s %-9s %10.1f # %s to %s" $mode $tag $check $inst $paths \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          set file [open $report a]
          puts $file "\n# $inst $paths, worst $check"
          close $file
          report_checks {*}$selection -path_delay $side -scenes $scene -digits 1 >> $report
        }
        puts $summary $line
        flow_log $line
      }
    }
  }
}
close $summary
