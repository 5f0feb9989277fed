# Constraints of the narrowed ingress partition: the base partition's, and a hold minimum of 80 ps
# on scan_in[0] to scan_in[2].
#
# The top brings these three from their west-edge ports down the west margin, 330 to 350 um,
# which takes 106 to 136 ps at FF past the port's own budget. With the base's minimum of 0 the
# partition padded each with a hold cell of about 100 ps at SS (HB4xp67 on scan_in[2]), which
# the narrowed top then paid in setup: -2.8 ps at scan_in[2], while its own hold on these paths
# read +110 to +129 ps at FF. The minimum taken is three quarters of the least that the top
# gives. The base partition keeps its released budget: rebuilt on this one, the base top's
# layout moved and missed setup elsewhere, which this session could not close again (runs/22).
# Every tool reads this from the project's root; where a reader gives the file's own path, it
# is taken from there.
set ingress_base_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints ingress.sdc]
if {![file exists $ingress_base_sdc]} {
  set ingress_base_sdc constraints/ingress.sdc
}
source $ingress_base_sdc
set_input_delay {*}$core -min 80 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
