# Top power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
# The spine cells get the partition's grid (M1 and M2 rails, M5 and M6 straps). M7, M8 and M9
# carry the supply over the whole die, M9 being its pins, where the bump pads land. The M7 straps
# lie under the M9 ones and cross the partitions' M6 straps, which are their supply pins.
set strap_pitch 10.8
set top_offset 2.0
set top_width 1.6
set m7_width 0.544
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $top_width - $m7_width}] \
  -pitch $strap_pitch -offset [expr {$top_offset + ($top_width - $m7_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_width -pitch $strap_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_width -pitch $strap_pitch -offset $top_offset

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
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acq_accum
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_cut_pitch

# Join the register file supplies
# Their M4 supply bars run across their width, and the spine's M5 straps cross them.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen
