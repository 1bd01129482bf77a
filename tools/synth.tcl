# Synthesis with gatesyn

# Settings from tools.mk
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT PLATFORM_DIR SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_LEFS} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
}
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {}}]
file mkdir $out
puts "synth: $top into $out with $threads threads"
set_thread_count $threads

# Libraries at the slow corner
# Standard cells first, since the first file sets the units, then the register files.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Cells that scan or layout can't use
# Every flop must have a scan twin (SDFH), so DFFHQx4 and the reset and latch cells are barred,
# and the scan flops themselves come in only at the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Registers
# Keep every register of the text under its own name and polarity, so that the equivalence
# check pairs them and the constant BIST and ring registers stay for the timing modes.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach module $keep_modules {
  set_keep_hierarchy $module
}

# Sources from the file list
set sources {}
set list [open $::env(SYNTH_FILES) r]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$sources

# Constraints of the functional mode
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort medium -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv

# Threshold shares
# The specification holds SLVT to 28% of the cells.
array set flavour {L 0 R 0 SL 0 other 0}
set cells [get_cells *]
foreach cell $cells {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    incr flavour($tag)
  } else {
    incr flavour(other)
  }
}
set total [llength $cells]
set shares [open $out/thresholds.txt w]
foreach tag {L R SL other} {
  set line [format "%-6s %7d %6.2f%%" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / max(1, $total)}]]
  puts $line
  puts $shares $line
}
close $shares
if {$flavour(SL) > 0.28 * $total} {
  error "synth: SLVT cells are [format %.1f [expr {100.0 * $flavour(SL) / $total}]]% of $total, over 28%"
}
