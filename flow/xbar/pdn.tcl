add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M7 straps are the via columns from the M8 and M9 mesh down to the partitions' M6 pins,
# and feed the rails of the channels on their way.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 25.0 -offset 5.0
# No signal runs above M7, so M8 and M9 can be dense. At pitches of 25 um on M8 and 50 um on
# M9 the mesh dropped 3.6% on VDD and 4.3% on VSS, against its share of 2.5%.
# The first M8 supply strap lies about 10 um from the south edge, so thirteen rows of supply
# bumps 50 um apart, each centred on one of its straps, fit on the die.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 7.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' V6 cuts stood 34 nm apart, where the rules want 45 (7,524 markers at sign-off).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {xbar_slice xbar_ingress}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# A supply net in pieces stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
