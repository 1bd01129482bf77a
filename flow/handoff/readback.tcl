# Hand-off read-back

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/util.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
# The stage's input is the hand-off folder to read
set handoff $::env(FLOW_NETLIST)
file mkdir $results
set_thread_count $::env(FLOW_THREADS)

set levels {acq_accum acq_top}
set corners {slow typical fast}
# Each session reads the timing views of one mode
set mode $::env(HANDOFF_MODE)
if {$mode ni {func scan bist}} {
  error "readback: unknown mode $mode"
}
set pin_edges {acq_accum {south} acq_top {west east}}
set supply_layers {acq_accum M7 acq_top M9}
set faults 0
set level_pins {}

proc fault {text} {
  incr ::faults
  flow_log "readback fault: $text"
}

# Run a read and count every warning and error that it prints
proc read_clean {args} {
  set ::read_output {}
  set failed [catch {tee -quiet -variable ::read_output $args} message]
  set reported 0
  foreach line [split $::read_output \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      fault "[file tail [lindex $args end]]: $line"
      incr reported
    }
  }
  if {$failed && !$reported} {
    fault "[file tail [lindex $args end]]: $message"
  }
  return [expr {!$failed}]
}

# Name the timing view of a level at a corner in this session's mode
proc library_name {level corner} {
  if {$::mode eq "func"} {
    return ${level}_$corner
  }
  return ${level}_${::mode}_$corner
}

# Read the technology and one scene a corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
define_corners {*}$corners

foreach level $levels {
  set folder $handoff/$level

  # Read the LEF and the Liberty view of each corner
  set lef $folder/$level.lef
  if {![file exists $lef]} {
    fault "$lef is missing"
  } else {
    read_clean read_lef $lef
  }
  foreach corner $corners {
    set liberty $folder/[library_name $level $corner].lib
    if {![file exists $liberty]} {
      fault "$liberty is missing"
    } else {
      read_clean read_liberty -corner $corner $liberty
    }
  }

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || $master eq ""} {
    fault "$level: no LEF macro"
    continue
  }

  # Check that every signal pin lies on the level's own edges
  set width [$master getWidth]
  set height [$master getHeight]
  set edges [dict get $pin_edges $level]
  set lef_pins {}
  set off_edge {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    set on_edge 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set touched [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
          south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
        foreach edge $edges {
          if {[dict get $touched $edge]} {
            set on_edge 1
          }
        }
      }
    }
    if {!$on_edge} {
      lappend off_edge [$term getName]
    }
  }
  dict set level_pins $level $lef_pins
  if {[llength $off_edge]} {
    fault "$level: [llength $off_edge] pins off the [join $edges { and }] edges, first [lindex $off_edge 0]"
  }
  flow_log "readback: $level is [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [dict size $lef_pins] signal pins, each on the [join $edges { or }] edge"

  # Check the supply pins, their use and their layer
  set layer [dict get $supply_layers $level]
  foreach {net use} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $net]
    if {$term eq "NULL" || $term eq ""} {
      fault "$level: no $net pin"
      continue
    }
    if {[$term getSigType] ne $use} {
      fault "$level: $net is [$term getSigType], not $use"
    }
    set shapes 0
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne $layer} {
      fault "$level: $net on [join $layers {, }], not on $layer alone"
    }
    flow_log "readback: $level $net [$term getSigType] on [join $layers {, }], $shapes shapes"
  }

  # Compare the pins of each timing view with those of the LEF
  foreach corner $corners {
    set library [library_name $level $corner]
    if {![llength [get_lib_cells -quiet $library/$level]]} {
      fault "$level: no cell $level in library $library"
      continue
    }
    set lib_pins {}
    foreach port [get_lib_pins -quiet $library/$level/*] {
      dict set lib_pins [get_name $port] [get_property $port direction]
    }
    set mismatched {}
    dict for {name direction} $lef_pins {
      if {![dict exists $lib_pins $name]} {
        lappend mismatched "$name (LEF only)"
      } elseif {[dict get $lib_pins $name] ne $direction} {
        lappend mismatched "$name ($direction in LEF, [dict get $lib_pins $name] in Liberty)"
      }
    }
    dict for {name direction} $lib_pins {
      if {![dict exists $lef_pins $name]} {
        lappend mismatched "$name (Liberty only)"
      }
    }
    if {[llength $mismatched]} {
      fault "$library: [llength $mismatched] pins differ from the LEF, first [lindex $mismatched 0]"
    }

    # Check that the view was timed in its mode: scan_en has setup and hold checks in scan alone,
    # since the other modes hold it at 0
    set scan_checks 0
    foreach arcs [[get_lib_cells $library/$level] timing_arc_sets] {
      if {[[$arcs to] name] eq "scan_en" && [$arcs role] in {setup hold}} {
        incr scan_checks
      }
    }
    if {$mode eq "scan" && !$scan_checks} {
      fault "$library: no timing check on scan_en, which scan leaves free"
    } elseif {$mode ne "scan" && $scan_checks} {
      fault "$library: $scan_checks timing checks on scan_en, which $mode holds at 0"
    }
    flow_log "readback: $library has [dict size $lib_pins] pins and $scan_checks timing checks on scan_en"
  }
}

# Link one instance of each level, every pin on a port of its own
set names {}
set declarations {}
set instances {}
dict for {level pins} $level_pins {
  set directions {}
  set tops {}
  dict for {name direction} $pins {
    set index -1
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set base $name
    }
    dict set directions $base $direction
    if {![dict exists $tops $base] || $index > [dict get $tops $base]} {
      dict set tops $base $index
    }
  }
  set links {}
  dict for {base direction} $directions {
    set top [dict get $tops $base]
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    lappend names ${level}_$base
    lappend declarations "  $direction $range${level}_$base;"
    lappend links ".$base (${level}_$base)"
  }
  lappend instances "  $level u_$level ([join $links {, }]);"
}
set wrapper $results/readback.v
set file [open $wrapper w]
puts $file "module handoff_readback ([join $names {, }]);"
puts $file [join [concat $declarations $instances] \n]
puts $file "endmodule"
close $file
if {[read_clean read_verilog $wrapper] && [read_clean link_design handoff_readback]} {
  set block [ord::get_db_block]
  foreach level $levels {
    set inst [$block findInst u_$level]
    if {$inst eq "NULL" || $inst eq "" || ![[$inst getMaster] isBlock]} {
      fault "link: u_$level is not a placed block"
    } elseif {![llength [get_lib_cells -quiet -of_objects [get_cells u_$level]]]} {
      fault "link: u_$level has no timing view"
    } else {
      flow_log "readback: u_$level links to [[$inst getMaster] getName]"
    }
  }
}

if {$faults} {
  error "readback: $faults faults in $handoff, mode $mode"
}
flow_log "readback: every LEF and Liberty view of mode $mode in $handoff reads back cleanly"
