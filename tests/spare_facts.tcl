# Spare cell facts of a layout database

set odb_path $::env(SPARES_ODB)
set facts_path $::env(SPARES_FACTS)
puts "spare facts: reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name of a net or an instance as the DEF reader of the check gives it
proc plain_name {object} {
  if {$object eq "NULL"} {
    return "-"
  }
  return [string map {\\ ""} [$object getName]]
}

proc flag {value} {
  return [expr {$value ? 1 : 0}]
}

# Level of the tie cell that drives a net: low, high or no
proc tie_level {net} {
  if {$net eq "NULL"} {
    return no
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    switch [[[$iterm getInst] getMaster] getType] {
      CORE_TIELOW { return low }
      CORE_TIEHIGH { return high }
    }
  }
  return no
}

# Pins on a net other than the given one, as INSTANCE/PIN, ports as PIN/NAME
proc net_loads {net self} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $self && ![$iterm isOutputSignal]} {
      lappend loads "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads "PIN/[$bterm getName]"
    }
  }
  return $loads
}

# Status, lower left corner in um and orientation, named as in DEF
proc placement {inst dbu} {
  set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  lassign [$inst getLocation] x y
  return [format "%s %.4f %.4f %s" [$inst getPlacementStatus] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [dict get $orients [$inst getOrient]]]
}

# Write one line per spare, spare pin and tie cell
set file [open $facts_path.tmp w]
puts $file "# Spare facts of $odb_path, written by tests/spare_facts.tcl"
puts $file "facts [$block getName] [llength [$block getInsts]]"
set spares 0
set ties 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^spare_i\d+_} $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_i\d+_tie} $name]} {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    set net_dont_touch [expr {$net eq "NULL" ? 0 : [flag [$net isDoNotTouch]]}]
    puts $file "tie $name $master [placement $inst $dbu] [flag [$inst isDoNotTouch]] [plain_name $net] $net_dont_touch\
      [llength [net_loads $net $output]]"
    incr ties
    continue
  }
  puts $file "spare $name $master [placement $inst $dbu] [flag [$inst isDoNotTouch]]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_dont_touch [expr {$net eq "NULL" ? 0 : [flag [$net isDoNotTouch]]}]
    if {[$iterm isOutputSignal]} {
      puts $file [string trimright "output $name $pin [plain_name $net] $net_dont_touch [join [net_loads $net $iterm]]"]
    } else {
      puts $file "input $name $pin [plain_name $net] [tie_level $net] $net_dont_touch"
    }
  }
  incr spares
}
puts $file "end $spares $ties"
close $file
file rename -force $facts_path.tmp $facts_path
puts "spare facts: $spares spares and $ties tie cells of [$block getName] in $facts_path"
