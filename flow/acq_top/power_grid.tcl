# Top power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
# The spine cells get the partition's grid (M1 and M2 rails, M5 and M6 straps). M8 and M9
# carry the supply over the whole die and are its pins. M9 crosses the partitions' M6 straps,
# their supply pins, and the spine's M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partition supplies
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acq_accum
add_pdn_connect -grid partitions -layers {M6 M9}

# Join the register file supplies
# The spine's register files lie rotated, so their M4 supply bars run upright and M6 crosses them.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M6}

pdngen
