add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The supply pins of the partition are its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch: a row that ends beside a timestamp macro was fed from a strap 5 um
# away through its M1 and M2 rails alone, and the macro's clock buffer at its end dropped 0.87%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Bank and timestamp supplies are M4 bars across the whole macro. With only the core's M5 straps
# at 5.4 um, a timestamp macro (8.36 um wide) was fed at one or two points of each bar, and
# sign-off read 1.51% of static drop there (runs/10). Each macro gets M5 straps of its own over
# its width, joined to its bars below and to the core's M6 straps above: five pairs over a
# timestamp macro, and twice the core's pitch over a bank. The core's straps run on up to the
# macro's edge: with a halo, the rows that end beside a timestamp macro lost the strap that fed
# them, and the macro's clock buffer there dropped 0.9%.
define_pdn_grid -name stamps -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid stamps -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.6
add_pdn_connect -grid stamps -layers {M4 M5}
add_pdn_connect -grid stamps -layers {M5 M6}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# A supply net in pieces stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
