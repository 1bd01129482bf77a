# Timing modes and reports

# Port budgets count from the mean clock arrival once this is set (the constraints read it).
set ::clock_tree_built 0

# Read the constraints once for each mode, and time each mode at the slow corner and, where
# its libraries are given, at the fast one
proc read_modes {sdc modes slow_libraries {fast_libraries {}}} {
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    if {[llength $fast_libraries]} {
      define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
    }
  }
  set_mode [lindex $modes 0]
  unset ::SIGNOFF_MODE
}

# Read the constraints of every mode again, once ports have new registers behind them
proc reread_modes {sdc modes} {
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
  }
  set_mode [lindex $modes 0]
  unset ::SIGNOFF_MODE
}

# Report slack of every mode into the stage's reports
proc report_modes {stage modes} {
  set summary [open $::results/$stage.slack.txt w]
  foreach mode $modes {
    set scene ${mode}_slow
    set report $::results/$stage.$mode.paths.txt
    report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
    report_checks -scenes $scene -path_delay max -format end -group_path_count 40 >> $report
    set line [format "%-5s slow setup wns %8.1f ps tns %10.1f ps" $mode [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max]]
    flow_log $line
    puts $summary $line
    if {$::clock_tree_built} {
      foreach scene [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] ${mode}_*] {
        set line [format "%-5s %s hold wns %8.1f ps tns %10.1f ps" $mode [lindex [split $scene _] end] [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
        flow_log $line
        puts $summary $line
      }
    }
  }
  close $summary
}
