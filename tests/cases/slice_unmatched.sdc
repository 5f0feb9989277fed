# PORT THAT THE SLICE LACKS
# expect: constraint: get_ports egr_spare* matches nothing
source constraints/slice.sdc
set_false_path -to [get_ports egr_spare*]
