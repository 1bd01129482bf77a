# Top power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
# The spine cells get the partition's grid (M1 and M2 rails, M5 and M6 straps). M7 straps join
# the spine's M6 to M8 and stop at the partitions, whose supply pins are M7 straps across their
# length. M8 and M9 carry the supply over the whole die, M9 being its pins, where the bump pads
# land. M8 and M9 are as wide as the long-wire spacing rule allows at a 5.4 um pair pitch (1.7 um
# wide, 1.0 um apart), because M9 has 0.4 ohm a square and feeds 330 mW from pads 35 um apart.
set m7_pitch 10.8
set m7_width 0.544
set top_pitch 5.4
set top_offset 2.0
set top_width 1.7
set top_spacing 1.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$top_width + $top_spacing - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$top_offset + ($top_width - $m7_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset

# Join the layers
# Vias between M6 and M7 stand too close at the default cut pitch (V6 spacing), and the large
# arrays between M8 and M9 break the stream-out, so both take a wider cut pitch.
set m6_cut_pitch 0.078
set m9_cut_pitch 0.114
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# Join the partition supplies
# The halo keeps the spine's M7 straps 0.27 um off the partitions' M7 obstruction. Trimmed at the
# obstruction itself, they ended 0.07 um from it, under the 0.072 um spacing of wide M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acq_accum -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid partitions -layers {M7 M8}

# Join the register file supplies
# Sign-off draws a register file's current at the middle of each of its M4 supply bars. A VDD
# and a VSS strap on M5 (0.6 um) and on M7 (0.544 um) therefore run beside the middle of each
# file, in either orientation, and join through the spine's M6 straps to M8. With the spine's
# straps alone, the run along the bars and along M6 read 4.4% of drop at the 32 x 46 file, and
# 1.9% with these straps, on the routed top with the func power of its last sign-off run.
foreach {master middle} {fakeregfile_64x64 4.18 fakeregfile_32x46 3.04} {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $master -layer M5 -width 0.6 -spacing 0.12 -pitch 20.0 -offset [expr {$middle - 0.66}]
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.16 -pitch 20.0 -offset [expr {$middle - 0.624}]
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch $m6_cut_pitch
  add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen
