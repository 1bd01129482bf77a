# Scan replacement and stitching

# Plain flops and their scan twins; ASAP7's scan flops have only QN, like these plain ones
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Swap every rising-edge flop for its scan twin, with SE on the scan enable and SI left open.
# The twin has two pins more, which swapMaster refuses, so each flop is made anew under its name.
proc replace_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> kind suffix] && [dict exists $::scan_twins $kind]} {
      set twin [$db findMaster [dict get $::scan_twins $kind]_$suffix]
      set name [$inst getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          dict set nets [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $twin $name]
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
      dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
      }
      [$scan findITerm SE] connect $enable
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
  }
  global_connect
  flow_log "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# Return the number of the top's own chains: its scan inputs less those of the partitions, which
# take the upper indexes
proc spine_scan_chains {partition_master} {
  set master [[ord::get_db] findMaster $partition_master]
  set per_partition 0
  foreach mterm [$master getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
      incr per_partition
    }
  }
  set partitions [llength [macros_of $partition_master]]
  return [expr {[llength [get_ports scan_in*]] - $partitions * $per_partition}]
}

# Return the port that a net's clock comes from, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Return the net on an output pin, made for it if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order one chain's flops. A "u" chain starts and ends at the spine edge (lowest y): up the
# left half and back down the right half. An "across" chain runs west to east. Either way a
# synchronizer's first stage stays off the end.
proc order_chain {flops shape} {
  if {$shape eq "across"} {
    set chain [lsort -real -index 1 $flops]
  } else {
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set left {}
    set right {}
    foreach flop $flops {
      if {[lindex $flop 1] < $middle} {
        lappend left $flop
      } else {
        lappend right $flop
      }
    }
    set chain [concat [lsort -real -index 2 $left] [lsort -real -decreasing -index 2 $right]]
  }
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match *meta* [[lindex $last 0] getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# Stitch the scan flops into chains by place: one clock a chain, at most max_length flops, each
# chain between the scan_in and scan_out ports of one index. "u" chains take strips by x and are
# matched to port pairs by position along the edge; "across" chains take strips by y.
proc stitch_scan_chains {in_base out_base chain_count max_length buffer_master shape} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect scan flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Share the chains out among the clocks
  set total 0
  set counts {}
  dict for {clock flops} $domains {
    dict set counts $clock [expr {max(1, int(ceil(double([llength $flops]) / $max_length)))}]
    incr total [llength $flops]
  }
  set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $counts]]}]
  if {$spare < 0} {
    error "scan: $total flops need more than $chain_count chains of $max_length"
  }
  while {$spare > 0} {
    set longest ""
    set worst 0
    dict for {clock flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $counts $clock]}]
      if {$length > $worst} {
        set worst $length
        set longest $clock
      }
    }
    dict incr counts $longest
    incr spare -1
  }

  # Cut each clock's flops into strips
  set axis [expr {$shape eq "across" ? 2 : 1}]
  set groups {}
  dict for {clock flops} $domains {
    set flops [lsort -real -index $axis $flops]
    set parts [dict get $counts $clock]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $flops] / $parts}]
      set last [expr {($part + 1) * [llength $flops] / $parts - 1}]
      set strip [lrange $flops $first $last]
      set mean [expr {[tcl::mathop::+ {*}[lmap flop $strip {lindex $flop $axis}]] / [llength $strip]}]
      lappend groups [list $mean $clock [order_chain $strip $shape]]
    }
  }
  set groups [lsort -real -index 0 $groups]

  # Match chains to port pairs by position
  set pairs {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set in_term [$block findBTerm "$in_base\[$index\]"]
    set out_term [$block findBTerm "$out_base\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: port $in_base\[$index\] or $out_base\[$index\] is missing"
    }
    lassign [$in_term getFirstPinLocation] placed x y
    set position [expr {$shape eq "across" ? $y : $x}]
    lappend pairs [list [expr {double($position) / $dbu}] $in_term $out_term]
  }
  set pairs [lsort -real -index 0 $pairs]

  # Wire each chain
  set buffer [$db findMaster $buffer_master]
  set report {}
  foreach group $groups pair $pairs {
    lassign $group mean clock chain
    lassign $pair pin_x in_term out_term
    set source [$in_term getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $source
    }
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $source
      set source [output_net $inst QN]
    }

    # Drive the scan output from the last flop through a buffer, in place of the RTL's tie
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      if {[llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $old
        }
      }
    }
    set name [$out_term getName]
    set out_net [odb::dbNet_create $block "${name}_stitched"]
    $out_term connect $out_net
    set driver [odb::dbInst_create $block $buffer "${name}_driver"]
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $out_net
    lassign [[lindex $chain end 0] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set mark [expr {[llength $chain] > 400 ? ", over 400" : ""}]
    lappend report [format "chain%-3d %-14s %-15s %4d %-9s # strip at %6.1f um, pin at %6.1f um%s" \
      [llength $report] [$in_term getName] $name [llength $chain] $clock $mean $pin_x $mark]
  }
  set file [open $::results/scan_chains.txt w]
  puts $file "# name scan_in scan_out flops clock"
  foreach line $report {
    puts $file $line
  }
  close $file
  flow_log "scan: $total flops stitched into [llength $groups] chains"
}

# Return the top port that a pin reaches through buffers and inverters, or "" if none
proc port_of_pin {iterm} {
  set input [$iterm isInputSignal]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        continue
      }
      if {$input && [$other isOutputSignal]} {
        set next [[[$other getInst] findITerm A] getNet]
      } elseif {!$input && [$other isInputSignal]} {
        set next [[[$other getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Add the chains of the hardened partitions to the top's chain report, each under the top ports
# that its partition pins reach
proc list_partition_chains {partition_master chain_file} {
  set source [open $chain_file r]
  set lines [split [read $source] "\n"]
  close $source
  set report [open $::results/scan_chains.txt a]
  set listed 0
  foreach inst [macros_of $partition_master] {
    set name [$inst getName]
    foreach line $lines {
      set words [lsearch -all -inline -not [split [string trim [lindex [split $line #] 0]]] {}]
      if {[llength $words] != 5} {
        continue
      }
      lassign $words chain scan_in scan_out flops clock
      set in_port [port_of_pin [$inst findITerm $scan_in]]
      set out_port [port_of_pin [$inst findITerm $scan_out]]
      if {$in_port eq "" || $out_port eq ""} {
        error "scan: $name/$scan_in or $name/$scan_out reaches no top port"
      }
      puts $report [format "%-16s %-14s %-15s %4d %-9s # %s of %s" "$name.$chain" $in_port $out_port $flops $clock $chain $name]
      incr listed
    }
  }
  close $report
  flow_log "scan: $listed partition chains listed"
}
