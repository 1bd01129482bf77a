# Partition power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, straps and the pins for the top
# M1 and M2 follow the rows. M5 straps run across the rows and over the register files, whose
# supply pins are M4 bars across their width. M6 straps run along the rows, and M7 straps across
# them are the block's supply pins, which the top's M8 straps cross and reach by vias. M6 and M7
# carry no signals here, since the partition routes on M2 to M5.
# The M5 pitch of 2.7 um puts three strap pairs over each 8.36 um register file and halves the
# run along the thin rails. At 5.4 um the drop estimated at 10% activity was 0.94%, over the
# 0.75% limit, and 0.36% at 2.7 um, where the straps take about one M5 track in eight.
# The top's sign-off draws the partition's whole current at the middle of each supply pin shape.
# With M6 pins that is ten points a net along the partition's middle, which read 6.7% of drop at
# the top; 47 M7 straps a net spread it over the partition's length, and the top read 0.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.078
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 stand too close at the default cut pitch (V6 spacing).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Join the register file supplies
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
